module sram_side (
  input  logic        clk,
  input  logic        rst,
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

  always_ff @(posedge clk)
    if (rst)
      slot_valid <= 1'b0;
    else
      slot_valid <= slot_valid_next;

  always_ff @(posedge clk)
    if (slot_load) begin
      slot_address <= load_address;
      slot_data <= load_data;
    end

  // busy is registered, so the controller's pending flag leaves out the last
  // write stage
  always_ff @(posedge clk)
    if (rst) begin
      granted <= 1'b0;
      busy <= 1'b0;
    end else begin
      granted <= write_grant;
      busy <= slot_valid | write_pending;
    end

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

  voted_register #(.WIDTH(21)) address_register (.clk, .rst, .d(address_next), .q(address));
  voted_register #(.WIDTH(23)) count_register (.clk, .rst, .d(count_next), .q(count));
  voted_register #(.WIDTH(1)) more_register (.clk, .rst, .d(more_next), .q(more));
  voted_register #(.WIDTH(1)) issued_register (.clk, .rst, .d(read_grant), .q(issued));
  voted_register #(.WIDTH(1)) request_register (.clk, .rst, .d(request_next), .q(read_request));
  voted_register #(.WIDTH(4)) in_flight_register (.clk, .rst, .d(in_flight_next), .q(in_flight));

  voted_register #(.WIDTH(21)) address_step_register (.clk, .rst(1'b0), .d(address + 1'b1), .q(address_step));
  voted_register #(.WIDTH(23)) count_step_register (.clk, .rst(1'b0), .d(count - 1'b1), .q(count_step));

  // the start and the grant are registered again for each half of the address
  // and of the count, which keeps the load on each vote small
  for (genvar part = 0; part < 4; part++) begin : select
    voted_register #(.WIDTH(1)) start_part_register (.clk, .rst(1'b0), .d(start), .q(start_part[part]));
    voted_register #(.WIDTH(1)) issued_part_register (.clk, .rst, .d(read_grant), .q(issued_part[part]));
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

  (* keep *) always_ff @(posedge clk)
    if (rst) begin
      write_select <= '0;
      read_select <= '0;
    end else begin
      write_select <= {7{slot_valid_next}};
      read_select <= {3{request_next}};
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
    .clk, .rst, .d(!start_seen && !more && in_flight == '0), .q(done)
  );

  // ecc check for the counters, the word itself goes on with its check bits
  logic [5:0] syndrome;
  logic       parity, checked;

  always_ff @(posedge clk) begin
    logic [5:0] sum;
    sum = '0;
    for (int p = 1; p < 36; p++)
      if (read_data[p])
        sum ^= 6'(p);
    syndrome <= sum;
    parity <= ^read_data;
  end

  always_ff @(posedge clk)
    if (rst || halt_seen) begin
      checked <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      checked <= read_valid;
      corrected <= checked & parity & (syndrome < 6'd36);
      uncorrectable <= checked & (parity ? syndrome >= 6'd36 : syndrome != '0);
    end

  // controller, scrub port tied off
  sram_controller controller (
    .clk, .rst,
    .write_request(slot_valid), .write_address(slot_address), .write_data(slot_data), .write_grant,
    .can_write,
    .read_request, .read_address, .read_grant,
    .read_cancel(halt_seen),
    .write_select, .read_select,
    .scrub_request(1'b0), .scrub_write(1'b0), .scrub_address('0), .scrub_data('0), .scrub_grant(),
    .read_valid, .read_scrub(), .read_data,
    .write_pending,
    .sram_clk, .sram_addr, .sram_dq, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_bw_n
  );

endmodule
