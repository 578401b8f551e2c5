module sram_side (
  input  logic        clk,
  input  logic        rst,
  input  logic        replay_rst,
  input  logic        scrub_rst,
  input  logic        slot_enable,
  input  logic        slot_load,
  input  logic [20:0] load_address,
  input  logic [35:0] load_data,
  output logic        granted,
  output logic        busy,
  input  logic        start,
  input  logic        halt,
  input  logic        credit,
  input  logic [22:0] last,
  output logic        done,
  input  logic        scrub_arm,
  input  logic        scrub_restart,
  input  logic [22:0] scrub_last,
  output logic        read_valid,
  output logic [35:0] read_data,
  output logic        corrected,
  output logic        uncorrectable,
  output logic        sram_clk,
  output logic [20:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic [3:0]  sram_bw_n
);

  logic        write_grant, write_pending, can_write;
  logic        read_request, read_grant;
  logic [20:0] read_address;

  // commands from the shared logic, registered on this side
  // these copies follow reset registers of the shared logic and need no reset
  // of their own, which keeps the reset out of their one level of logic
  logic        start_seen, halt_seen, credit_seen;
  logic [22:0] last_seen;

  voted_register #(.WIDTH(1)) start_register (.clk, .rst(1'b0), .d(start), .q(start_seen));
  voted_register #(.WIDTH(1)) halt_register (.clk, .rst(1'b0), .d(halt), .q(halt_seen));
  voted_register #(.WIDTH(1)) credit_register (.clk, .rst(1'b0), .d(credit), .q(credit_seen));
  voted_register #(.WIDTH(23)) last_register (.clk, .rst(1'b0), .d(last), .q(last_seen));

  // capture slot
  logic        slot_valid;
  logic [20:0] slot_address;
  logic [35:0] slot_data;

  logic        slot_valid_next;

  assign slot_valid_next = slot_enable & (slot_load | (slot_valid & ~can_write));

  voted_register #(.WIDTH(1)) slot_valid_register (.clk, .rst, .d(slot_valid_next), .q(slot_valid));

  logic [20:0] slot_address_next;

  assign slot_address_next = slot_load ? load_address : slot_address;

  voted_register #(.WIDTH(21)) slot_address_register (
    .clk, .rst(1'b0), .d(slot_address_next), .q(slot_address)
  );

  always_ff @(posedge clk)
    if (slot_load)
      slot_data <= load_data;

  // busy is registered, so the controller's pending flag leaves out the last
  // write stage
  voted_register #(.WIDTH(1)) granted_register (.clk, .rst, .d(write_grant), .q(granted));
  voted_register #(.WIDTH(1)) busy_register (.clk, .rst, .d(slot_valid | write_pending), .q(busy));

  // replay reads, at most every other cycle, so that the address and count
  // step on the registered grant to values formed a cycle earlier
  // the count runs from the pass length less one down to -1, so that its sign
  // ends the reads without a wide comparison
  logic [20:0] address, address_next, address_step;
  logic [22:0] count, count_next, count_step;
  logic        more, more_next;
  logic        issued;
  logic [3:0]  start_part, issued_part;
  logic        request_next;
  logic [3:0]  in_flight, in_flight_next;

  voted_register #(.WIDTH(21)) address_register (.clk, .rst(replay_rst), .d(address_next), .q(address));
  voted_register #(.WIDTH(23)) count_register (.clk, .rst(replay_rst), .d(count_next), .q(count));
  voted_register #(.WIDTH(1)) more_register (.clk, .rst(replay_rst), .d(more_next), .q(more));
  voted_register #(.WIDTH(1)) issued_register (.clk, .rst(replay_rst), .d(read_grant), .q(issued));
  voted_register #(.WIDTH(1)) request_register (.clk, .rst(replay_rst), .d(request_next), .q(read_request));
  voted_register #(.WIDTH(4)) in_flight_register (.clk, .rst(replay_rst), .d(in_flight_next), .q(in_flight));

  voted_register #(.WIDTH(21)) address_step_register (.clk, .rst(1'b0), .d(address + 1'b1), .q(address_step));
  voted_register #(.WIDTH(23)) count_step_register (.clk, .rst(1'b0), .d(count - 1'b1), .q(count_step));

  // the start and the grant are registered again for each half of the address
  // and of the count, which keeps the load on each vote small
  for (genvar part = 0; part < 4; part++) begin : select
    voted_register #(.WIDTH(1)) start_part_register (.clk, .rst(1'b0), .d(start), .q(start_part[part]));
    voted_register #(.WIDTH(1)) issued_part_register (.clk, .rst(replay_rst), .d(read_grant), .q(issued_part[part]));
  end

  always_comb begin
    address_next[10:0] = issued_part[0] ? address_step[10:0] : address[10:0];
    address_next[20:11] = issued_part[1] ? address_step[20:11] : address[20:11];
    count_next[11:0] = issued_part[2] ? count_step[11:0] : count[11:0];
    count_next[22:12] = issued_part[3] ? count_step[22:12] : count[22:12];
    if (start_part[0])
      address_next[10:0] = '0;
    if (start_part[1])
      address_next[20:11] = '0;
    if (start_part[2])
      count_next[11:0] = last_seen[11:0];
    if (start_part[3])
      count_next[22:12] = last_seen[22:12];
  end

  always_comb begin
    more_next = issued ? !count_step[22] : more;
    if (start_seen)
      more_next = !last_seen[22];
    if (halt_seen)
      more_next = 1'b0;
  end

  // a request is never raised in the cycle after a request, granted or not
  assign request_next = more_next & credit_seen & ~halt_seen & ~read_request;

  // copies of the requests and of the address for the controller's issue
  // multiplexers, one for each group of pins, so that the voted registers stay
  // together and only plain copies are drawn towards the pins
  // a copy that is upset is written again on the next clock
  logic [6:0]  write_select;
  logic [2:0]  read_select;

  // one block per copy, because keep on a vector does not stop the copies merging
  for (genvar i = 0; i < 7; i++) begin : write_copy
    (* keep *) always_ff @(posedge clk)
      write_select[i] <= !rst && slot_valid_next;
  end

  for (genvar i = 0; i < 3; i++) begin : read_copy
    (* keep *) always_ff @(posedge clk)
      read_select[i] <= !rst && request_next;
  end

  for (genvar i = 0; i < 21; i++) begin : address_copy
    (* keep *) always_ff @(posedge clk)
      read_address[i] <= address_next[i];
  end

  // reads from the cycle after the grant to the read outputs, which the shared
  // logic takes into the fifo write register in the next cycle
  always_comb begin
    in_flight_next = in_flight;
    if (issued && !read_valid)
      in_flight_next = in_flight + 1'b1;
    else if (!issued && read_valid)
      in_flight_next = in_flight - 1'b1;
    if (halt_seen)
      in_flight_next = '0;
  end

  voted_register #(.WIDTH(1)) done_register (
    .clk, .rst(replay_rst), .d(!start_seen && !more && in_flight == '0), .q(done)
  );

  // ecc check of replay and scrub reads, counted alike
  // a replay word goes on with its check bits, a scrub word is corrected here
  logic [5:0] syndrome;
  logic       parity, syndrome_high, syndrome_zero, replay_checked, scrub_checked, checked, single;
  logic       read_scrub;

  // a syndrome of 36 or more names no bit, and it and a zero syndrome are
  // registered as flags so that the decisions after them take one level
  always_ff @(posedge clk) begin
    logic [5:0] sum;
    sum = '0;
    for (int p = 1; p < 36; p++)
      if (read_data[p])
        sum ^= 6'(p);
    syndrome <= sum;
    parity <= ^read_data;
    syndrome_high <= sum[5] & (sum[4] | sum[3] | sum[2]);
    syndrome_zero <= sum == '0;
  end

  assign single = parity & ~syndrome_high;

  assign checked = (replay_checked & ~halt_seen) | scrub_checked;

  always_ff @(posedge clk)
    if (rst) begin
      replay_checked <= 1'b0;
      scrub_checked <= 1'b0;
    end else begin
      replay_checked <= read_valid & ~halt_seen;
      scrub_checked <= read_scrub;
    end

  voted_register #(.WIDTH(1)) corrected_register (.clk, .rst, .d(checked & single), .q(corrected));
  voted_register #(.WIDTH(1)) uncorrectable_register (
    .clk, .rst, .d(checked & (parity ? syndrome_high : !syndrome_zero)), .q(uncorrectable)
  );

  // background scrub
  // the walk covers the words of the last complete capture or of the last
  // pass, one read every SCRUB_INTERVAL cycles while no capture runs, and the
  // entry in use is the walk address itself
  localparam int SCRUB_INTERVAL = 64;
  localparam logic [1:0] SCRUB_IDLE = 2'd0;
  localparam logic [1:0] SCRUB_READING = 2'd1;
  localparam logic [1:0] SCRUB_WRITING = 2'd2;

  logic        arm_seen, restart_seen, capture_seen;
  logic [22:0] scrub_last_seen;

  voted_register #(.WIDTH(1)) arm_register (.clk, .rst(1'b0), .d(scrub_arm), .q(arm_seen));
  voted_register #(.WIDTH(1)) restart_register (.clk, .rst(1'b0), .d(scrub_restart), .q(restart_seen));
  voted_register #(.WIDTH(23)) scrub_last_register (.clk, .rst(1'b0), .d(scrub_last), .q(scrub_last_seen));
  voted_register #(.WIDTH(1)) capture_register (.clk, .rst(1'b0), .d(slot_enable), .q(capture_seen));

  logic [1:0]  scrub_state, scrub_state_next;
  logic [20:0] walk, walk_next, walk_step;
  logic [$clog2(SCRUB_INTERVAL)-1:0] pace;
  logic        tick, scrub_active, restart_pending, restart_pending_next, due, due_next;
  logic        written_since, written_next, hit, hit_next, at_end, advance, advanced;
  logic        scrub_read_request, scrub_write_request, scrub_grant;
  logic        scrub_read_next, scrub_write_next, active_next;
  logic [2:0]  match, match_next;

  voted_register #(.WIDTH(2)) scrub_state_register (.clk, .rst(scrub_rst), .d(scrub_state_next), .q(scrub_state));
  voted_register #(.WIDTH(21)) walk_register (.clk, .rst(scrub_rst), .d(walk_next), .q(walk));
  voted_register #(.WIDTH(21)) walk_step_register (.clk, .rst(1'b0), .d(walk + 1'b1), .q(walk_step));
  voted_register #(.WIDTH($clog2(SCRUB_INTERVAL))) pace_register (.clk, .rst(scrub_rst), .d(pace + 1'b1), .q(pace));
  voted_register #(.WIDTH(1)) tick_register (.clk, .rst(scrub_rst), .d(pace == '1), .q(tick));
  voted_register #(.WIDTH(1)) due_register (.clk, .rst(scrub_rst), .d(due_next), .q(due));

  // the walk moves two cycles after the advance, from controls registered for
  // each part of it, and no scrub is requested in the cycle between
  logic [2:0] walk_move, walk_zero;

  voted_register #(.WIDTH(1)) advanced_register (.clk, .rst(scrub_rst), .d(advance), .q(advanced));

  for (genvar part = 0; part < 3; part++) begin : move
    voted_register #(.WIDTH(1)) walk_move_register (
      .clk, .rst(scrub_rst), .d(advanced || (scrub_state == SCRUB_IDLE && restart_pending)), .q(walk_move[part])
    );
    voted_register #(.WIDTH(1)) walk_zero_register (
      .clk, .rst(1'b0), .d(restart_pending || at_end), .q(walk_zero[part])
    );
  end
  voted_register #(.WIDTH(1)) active_register (.clk, .rst(scrub_rst), .d(active_next), .q(scrub_active));
  voted_register #(.WIDTH(1)) restart_pending_register (
    .clk, .rst(scrub_rst), .d(restart_pending_next), .q(restart_pending)
  );
  voted_register #(.WIDTH(1)) at_end_register (
    .clk, .rst(1'b0), .d(walk >= scrub_last_seen[20:0]), .q(at_end)
  );

  // the slot address is compared with the walk a cycle ahead, in three parts
  // the walk holds from the cycle before a scrub read's grant until its entry
  // is finished, so the match is exact whenever an entry is in use
  for (genvar part = 0; part < 3; part++) begin : compare
    assign match_next[part] = slot_address_next[part * 7 +: 7] == walk[part * 7 +: 7];
  end

  voted_register #(.WIDTH(3)) match_register (.clk, .rst(1'b0), .d(match_next), .q(match));

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && scrub_state != SCRUB_IDLE)
      assert (&match == (slot_address == walk)) else $error("walk match stale while an entry is in use");
`endif

  // a capture write to the entry's word is seen a cycle after its grant, and
  // holds back a write-back granted in that cycle
  assign hit_next = write_grant && &match;

  voted_register #(.WIDTH(1)) hit_register (.clk, .rst(scrub_rst), .d(hit_next), .q(hit));
  voted_register #(.WIDTH(1)) written_register (.clk, .rst(scrub_rst), .d(written_next), .q(written_since));

  // the requests are registered from this cycle's state and drop after a grant
  assign active_next = arm_seen ? !scrub_last_seen[22] : scrub_active;
  assign scrub_read_next = scrub_state == SCRUB_IDLE && !scrub_grant && due && active_next && !slot_enable &&
                           !restart_pending && !restart_seen && !advanced;
  assign scrub_write_next = scrub_state == SCRUB_WRITING && !scrub_grant && !written_since && !hit;

  voted_register #(.WIDTH(1)) scrub_read_register (.clk, .rst(scrub_rst), .d(scrub_read_next), .q(scrub_read_request));
  voted_register #(.WIDTH(1)) scrub_write_register (.clk, .rst(scrub_rst), .d(scrub_write_next), .q(scrub_write_request));

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && scrub_grant)
      assert (scrub_state == SCRUB_WRITING ? !written_since && !hit
                                           : scrub_state == SCRUB_IDLE && scrub_active && !capture_seen)
        else $error("scrub granted outside its entry's conditions");
`endif

  always_comb begin
    scrub_state_next = scrub_state;
    advance = 1'b0;
    case (scrub_state)
      SCRUB_IDLE:
        if (scrub_grant)
          scrub_state_next = SCRUB_READING;
      SCRUB_READING:
        if (scrub_checked) begin
          scrub_state_next = single ? SCRUB_WRITING : SCRUB_IDLE;
          advance = !single;
        end
      default:
        if (written_since || hit || scrub_grant) begin
          scrub_state_next = SCRUB_IDLE;
          advance = 1'b1;
        end
    endcase

    for (int part = 0; part < 3; part++) begin
      walk_next[part * 7 +: 7] = walk[part * 7 +: 7];
      if (walk_move[part])
        walk_next[part * 7 +: 7] = walk_zero[part] ? 7'd0 : walk_step[part * 7 +: 7];
    end

    restart_pending_next = restart_seen || (restart_pending && !advanced && scrub_state != SCRUB_IDLE);
    written_next = (scrub_state == SCRUB_IDLE ? 1'b0 : written_since) | hit;
    due_next = (due || tick) && !(scrub_state == SCRUB_IDLE && scrub_grant);
  end

  // the corrected word, written back only after a single flipped bit
  logic [35:0] scrub_word, scrub_data;
  logic [20:0] scrub_address;

  always_ff @(posedge clk)
    scrub_word <= read_data;

  always_ff @(posedge clk)
    if (scrub_checked)
      for (int i = 0; i < 36; i++)
        scrub_data[i] <= scrub_word[i] ^ (syndrome == 6'(i));

  for (genvar i = 0; i < 21; i++) begin : scrub_address_copy
    (* keep *) always_ff @(posedge clk)
      scrub_address[i] <= walk_next[i];
  end

  sram_controller controller (
    .clk, .rst,
    .write_request(slot_valid), .write_address(slot_address), .write_data(slot_data), .write_grant,
    .can_write,
    .read_request, .read_address, .read_grant,
    .read_cancel(halt_seen),
    .write_select, .read_select,
    .scrub_read_request, .scrub_write_request, .scrub_hold(hit), .scrub_address, .scrub_data, .scrub_grant,
    .read_valid, .read_scrub, .read_data,
    .write_pending,
    .sram_clk, .sram_addr, .sram_dq, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_bw_n
  );

endmodule
