module sram_subsystem (
  input  logic        clk,
  input  logic        rst,
  input  logic        counter_rst,
  input  logic [35:0] capture_data,
  input  logic        capture_empty,
  output logic        capture_read,
  output logic [35:0] replay_a_data,
  output logic        replay_a_write,
  input  logic [9:0]  replay_a_level,
  input  logic        replay_a_in_reset,
  output logic [35:0] replay_b_data,
  output logic        replay_b_write,
  input  logic [9:0]  replay_b_level,
  input  logic        replay_b_in_reset,
  input  logic        capture_start,
  input  logic [22:0] capture_words,
  input  logic        replay_start,
  input  logic [22:0] replay_words,
  input  logic        stop,
  output logic [22:0] capture_count,
  output logic        capture_complete,
  output logic        replay_busy,
  output logic [15:0] ecc_a_corrected,
  output logic [15:0] ecc_a_uncorrectable,
  output logic [15:0] ecc_b_corrected,
  output logic [15:0] ecc_b_uncorrectable,
  output logic        sram_a_clk,
  output logic [20:0] sram_a_addr,
  inout  wire  [35:0] sram_a_dq,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_adv_ld_n,
  output logic        sram_a_oe_n,
  output logic [3:0]  sram_a_bw_n,
  output logic        sram_b_clk,
  output logic [20:0] sram_b_addr,
  inout  wire  [35:0] sram_b_dq,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_adv_ld_n,
  output logic        sram_b_oe_n,
  output logic [3:0]  sram_b_bw_n
);

  localparam int FIFO_DEPTH = 512;
  localparam int CREDIT_LEVEL = FIFO_DEPTH - 12;

  // controller ports, index 0 for sram a (even words)
  logic        write_request [2];
  logic [20:0] write_address [2];
  logic [35:0] write_data [2];
  logic        write_grant [2];
  logic        read_request [2];
  logic [20:0] read_address [2];
  logic        read_grant [2];
  logic        read_cancel;
  logic        read_valid [2];
  logic [35:0] read_data [2];
  logic        write_pending [2];

  // capture state, triplicated
  logic        capturing, capturing_next;
  logic        first_seen, first_seen_next;
  logic [22:0] next_word, next_word_next;
  logic [22:0] written, written_next;
  logic        complete_next;
  logic [2:0]  fetch, fetch_next;

  voted_register #(.WIDTH(1)) capturing_register (.clk, .rst, .d(capturing_next), .q(capturing));
  voted_register #(.WIDTH(1)) first_seen_register (.clk, .rst, .d(first_seen_next), .q(first_seen));
  voted_register #(.WIDTH(23)) next_word_register (.clk, .rst, .d(next_word_next), .q(next_word));
  voted_register #(.WIDTH(23)) written_register (.clk, .rst, .d(written_next), .q(written));
  voted_register #(.WIDTH(1)) complete_register (.clk, .rst, .d(complete_next), .q(capture_complete));
  voted_register #(.WIDTH(3)) fetch_register (.clk, .rst, .d(fetch_next), .q(fetch));

  // commands are registered first and wait while the other engine is busy
  logic capture_begin, capture_held, replay_held;
  logic starting;
  logic replaying;

  voted_register #(.WIDTH(1)) capture_held_register (
    .clk, .rst, .d(!stop && !capture_begin && (capture_held || capture_start)), .q(capture_held)
  );
  voted_register #(.WIDTH(1)) replay_held_register (
    .clk, .rst, .d(!stop && !starting && !replay_a_in_reset && !replay_b_in_reset && (replay_held || replay_start)),
    .q(replay_held)
  );

  assign capture_begin = capture_held && !replaying;

  logic [22:0] capture_limit;

  voted_register #(.WIDTH(23)) capture_limit_register (
    .clk, .rst, .d(capture_begin ? capture_words : capture_limit), .q(capture_limit)
  );

  assign capture_count = written;

  // capture fifo reads, one word every five cycles
  // words ahead of the first-word flag are left from an earlier capture and
  // are dropped
  logic words_left;

  always_ff @(posedge clk)
    words_left <= next_word != capture_limit && !capture_begin;

  logic        slot_valid [2];
  logic [20:0] slot_address [2];
  logic [35:0] slot_data [2];
  logic [35:0] fetched;
  logic [28:0] fetched_bits;
  logic        fetch_flag;
  logic        target;

  assign target = next_word[0];
  assign capture_read = capturing && fetch == 3'd0 && !capture_empty && !slot_valid[target] && words_left;

  always_ff @(posedge clk)
    if (fetch == 3'd1)
      fetched <= capture_data;

  secded_decode #(.DATA_BITS(29)) fetch_check (.code(fetched), .data(fetched_bits), .corrected(), .uncorrectable());

  always_ff @(posedge clk)
    fetch_flag <= fetched_bits[28];

  logic take_fetched;

  assign take_fetched = fetch == 3'd3 && (first_seen || fetch_flag);

  for (genvar side = 0; side < 2; side++) begin : slot
    always_ff @(posedge clk)
      if (rst || !capturing)
        slot_valid[side] <= 1'b0;
      else if (take_fetched && target == side)
        slot_valid[side] <= 1'b1;
      else if (write_grant[side])
        slot_valid[side] <= 1'b0;

    always_ff @(posedge clk)
      if (take_fetched && target == side) begin
        slot_data[side] <= fetched;
        slot_address[side] <= next_word[21:1];
      end

    assign write_request[side] = slot_valid[side];
    assign write_address[side] = slot_address[side];
    assign write_data[side] = slot_data[side];
  end

  // end of capture
  logic at_limit, drained;

  always_ff @(posedge clk) begin
    at_limit <= written == capture_limit && !capture_begin;
    drained <= !slot_valid[0] && !slot_valid[1] && !write_pending[0] && !write_pending[1];
  end

  // word count
  logic [22:0] written_plus_one, written_plus_two;

  assign written_plus_one = written + 1'b1;
  assign written_plus_two = written + 23'd2;

  always_comb begin
    capturing_next = capturing;
    first_seen_next = first_seen;
    next_word_next = next_word;
    case ({write_grant[1], write_grant[0]})
      2'b00: written_next = written;
      2'b11: written_next = written_plus_two;
      default: written_next = written_plus_one;
    endcase
    complete_next = capture_complete;
    fetch_next = fetch;

    case (fetch)
      3'd0: if (capture_read) fetch_next = 3'd1;
      3'd4: fetch_next = 3'd0;
      default: fetch_next = fetch + 1'b1;
    endcase

    if (take_fetched) begin
      first_seen_next = 1'b1;
      next_word_next = next_word + 1'b1;
    end

    // complete once the write stages are empty
    if (capturing && at_limit && drained) begin
      capturing_next = 1'b0;
      complete_next = 1'b1;
    end

    if (stop) begin
      capturing_next = 1'b0;
      fetch_next = 3'd0;
    end

    if (capture_start)
      complete_next = 1'b0;

    if (capture_begin) begin
      capturing_next = 1'b1;
      first_seen_next = 1'b0;
      next_word_next = '0;
      written_next = '0;
      complete_next = 1'b0;
      fetch_next = 3'd0;
    end
  end

  // replay state, triplicated
  logic        replaying_next;
  logic        abort;
  logic        replay_write [2];
  logic [35:0] replay_data [2];
  logic        reads_done [2];

  voted_register #(.WIDTH(1)) replaying_register (.clk, .rst, .d(replaying_next), .q(replaying));

  assign replay_busy = replaying;
  assign starting = replay_held && !replaying && !capturing && !capture_held
                    && !replay_a_in_reset && !replay_b_in_reset;
  assign abort = replaying & (replay_a_in_reset | replay_b_in_reset);

  // a stop or fifo reset cancels the reads in flight a cycle later, together
  // with a read granted in that cycle
  always_ff @(posedge clk)
    if (rst)
      read_cancel <= 1'b0;
    else
      read_cancel <= stop | abort;

  for (genvar side = 0; side < 2; side++) begin : replay
    logic [21:0] address, address_next;
    logic [21:0] remaining, remaining_next;
    logic        more, more_next;
    logic [3:0]  in_flight, in_flight_next;
    logic        credit_next;

    voted_register #(.WIDTH(22)) address_register (.clk, .rst, .d(address_next), .q(address));
    voted_register #(.WIDTH(22)) remaining_register (.clk, .rst, .d(remaining_next), .q(remaining));
    voted_register #(.WIDTH(1)) more_register (.clk, .rst, .d(more_next), .q(more));
    voted_register #(.WIDTH(4)) in_flight_register (.clk, .rst, .d(in_flight_next), .q(in_flight));

    // the request is a register, its next value formed for both outcomes of
    // this cycle's grant
    logic request_next;

    voted_register #(.WIDTH(1)) request_register (.clk, .rst, .d(request_next), .q(read_request[side]));

    assign request_next = replaying_next && more_next && credit_next && !stop && !abort;
    assign read_address[side] = address[20:0];
    assign reads_done[side] = !more && in_flight == '0;

    // a read is granted nine cycles before its word reaches the fifo, so at
    // most nine are in flight, and with a level one cycle old the fifo never
    // holds more than CREDIT_LEVEL + 10 words
    assign credit_next = (side == 0 ? replay_a_level : replay_b_level) <= 10'(CREDIT_LEVEL);

    logic [21:0] address_step, remaining_step;
    logic [3:0]  in_flight_up, in_flight_down;

    assign address_step = address + 1'b1;
    assign remaining_step = remaining - 1'b1;
    assign in_flight_up = replay_write[side] ? in_flight : in_flight + 1'b1;
    assign in_flight_down = replay_write[side] ? in_flight - 1'b1 : in_flight;

    always_comb begin
      address_next = read_grant[side] ? address_step : address;
      remaining_next = read_grant[side] ? remaining_step : remaining;
      more_next = read_grant[side] ? remaining[21:1] != '0 : remaining != '0;
      in_flight_next = read_grant[side] ? in_flight_up : in_flight_down;
      if (read_cancel)
        in_flight_next = '0;
      if (starting) begin
        address_next = '0;
        remaining_next = 22'((replay_words + 23'(side == 0)) >> 1);
        more_next = (side == 0) ? replay_words != '0 : replay_words[22:1] != '0;
      end
    end

    // ecc check for the counters, the word itself goes on with its check bits
    logic [5:0] syndrome;
    logic       parity, checked;
    logic       corrected_seen, uncorrectable_seen;

    always_ff @(posedge clk) begin
      logic [5:0] sum;
      sum = '0;
      for (int p = 1; p < 36; p++)
        if (read_data[side][p])
          sum ^= 6'(p);
      syndrome <= sum;
      parity <= ^read_data[side];
    end

    always_ff @(posedge clk)
      if (rst || read_cancel) begin
        replay_write[side] <= 1'b0;
        checked <= 1'b0;
        corrected_seen <= 1'b0;
        uncorrectable_seen <= 1'b0;
      end else begin
        replay_write[side] <= read_valid[side];
        checked <= read_valid[side];
        corrected_seen <= checked & parity & (syndrome < 6'd36);
        uncorrectable_seen <= checked & (parity ? syndrome >= 6'd36 : syndrome != '0);
      end

    always_ff @(posedge clk)
      replay_data[side] <= read_data[side];

    logic [15:0] corrected_count, uncorrectable_count;

    always_ff @(posedge clk)
      if (counter_rst) begin
        corrected_count <= '0;
        uncorrectable_count <= '0;
      end else begin
        if (corrected_seen && corrected_count != '1)
          corrected_count <= corrected_count + 1'b1;
        if (uncorrectable_seen && uncorrectable_count != '1)
          uncorrectable_count <= uncorrectable_count + 1'b1;
      end

    if (side == 0) begin : counters_a
      assign ecc_a_corrected = corrected_count;
      assign ecc_a_uncorrectable = uncorrectable_count;
    end else begin : counters_b
      assign ecc_b_corrected = corrected_count;
      assign ecc_b_uncorrectable = uncorrectable_count;
    end
  end

  assign replay_a_write = replay_write[0] & ~stop & ~read_cancel;
  assign replay_a_data = replay_data[0];
  assign replay_b_write = replay_write[1] & ~stop & ~read_cancel;
  assign replay_b_data = replay_data[1];

  always_comb begin
    replaying_next = replaying;
    if (replaying && reads_done[0] && reads_done[1])
      replaying_next = 1'b0;
    if (stop || abort)
      replaying_next = 1'b0;
    if (starting)
      replaying_next = 1'b1;
  end

  // controllers, scrub ports tied off
  sram_controller controller_a (
    .clk, .rst,
    .write_request(write_request[0]), .write_address(write_address[0]), .write_data(write_data[0]),
    .write_grant(write_grant[0]),
    .read_request(read_request[0]), .read_address(read_address[0]), .read_grant(read_grant[0]),
    .read_cancel,
    .scrub_request(1'b0), .scrub_write(1'b0), .scrub_address('0), .scrub_data('0), .scrub_grant(),
    .read_valid(read_valid[0]), .read_scrub(), .read_data(read_data[0]),
    .write_pending(write_pending[0]),
    .sram_clk(sram_a_clk), .sram_addr(sram_a_addr), .sram_dq(sram_a_dq), .sram_ce_n(sram_a_ce_n),
    .sram_we_n(sram_a_we_n), .sram_adv_ld_n(sram_a_adv_ld_n), .sram_oe_n(sram_a_oe_n), .sram_bw_n(sram_a_bw_n)
  );

  sram_controller controller_b (
    .clk, .rst,
    .write_request(write_request[1]), .write_address(write_address[1]), .write_data(write_data[1]),
    .write_grant(write_grant[1]),
    .read_request(read_request[1]), .read_address(read_address[1]), .read_grant(read_grant[1]),
    .read_cancel,
    .scrub_request(1'b0), .scrub_write(1'b0), .scrub_address('0), .scrub_data('0), .scrub_grant(),
    .read_valid(read_valid[1]), .read_scrub(), .read_data(read_data[1]),
    .write_pending(write_pending[1]),
    .sram_clk(sram_b_clk), .sram_addr(sram_b_addr), .sram_dq(sram_b_dq), .sram_ce_n(sram_b_ce_n),
    .sram_we_n(sram_b_we_n), .sram_adv_ld_n(sram_b_adv_ld_n), .sram_oe_n(sram_b_oe_n), .sram_bw_n(sram_b_bw_n)
  );

endmodule
