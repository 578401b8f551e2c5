module sram_controller (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_request,
  input  logic [20:0] write_address,
  input  logic [35:0] write_data,
  output logic        write_grant,
  output logic        can_write,
  input  logic        read_request,
  input  logic [20:0] read_address,
  output logic        read_grant,
  input  logic        read_cancel,
  input  logic [6:0]  write_select,
  input  logic [2:0]  read_select,
  input  logic        scrub_read_request,
  input  logic        scrub_write_request,
  input  logic        scrub_hold,
  input  logic [20:0] scrub_address,
  input  logic [35:0] scrub_data,
  output logic        scrub_grant,
  output logic        read_valid,
  output logic        read_scrub,
  output logic [35:0] read_data,
  output logic        write_pending,
  output logic        sram_clk,
  output logic [20:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic [3:0]  sram_bw_n
);

  // a write is issued at least three cycles after a read and a read at least
  // two cycles after a write, so that the two drivers never share the bus
  logic [1:0] since_read;
  logic       can_read;

  assign can_write = since_read >= 2'd2;

  // arbitration in priority order, a cancel withholding the replay read of its cycle
  // the hold withdraws a write-back in the cycle in which a capture write to its word becomes known
  logic scrub_read_grant, scrub_write_grant;

  assign write_grant = write_request & can_write;
  assign read_grant = read_request & can_read & ~write_request & ~read_cancel;
  assign scrub_read_grant = scrub_read_request & can_read & ~write_request & ~read_request;
  assign scrub_write_grant = scrub_write_request & ~scrub_hold & can_write & ~write_request & ~read_request;
  assign scrub_grant = scrub_read_grant | scrub_write_grant;

  logic issue_write_now, issue_read_now;

  assign issue_write_now = write_grant | scrub_write_grant;
  assign issue_read_now = read_grant | scrub_read_grant;

  voted_register #(.WIDTH(2)) since_read_register (
    .clk, .rst, .d(issue_read_now ? 2'd0 : (since_read == 2'd3 ? 2'd3 : since_read + 1'b1)), .q(since_read)
  );
  voted_register #(.WIDTH(1)) can_read_register (.clk, .rst, .d(!issue_write_now), .q(can_read));

  logic issue_valid, issue_write, issue_scrub;

  voted_register #(.WIDTH(1)) issue_valid_register (
    .clk, .rst, .d(issue_write_now | issue_read_now), .q(issue_valid)
  );
  voted_register #(.WIDTH(1)) issue_write_register (.clk, .rst, .d(issue_write_now), .q(issue_write));
  voted_register #(.WIDTH(1)) issue_scrub_register (.clk, .rst, .d(scrub_read_grant), .q(issue_scrub));

  // control pin levels and address, each output cell fed straight from its own flip-flop
  // these registers stay single copies beside the logic that loads them: with votes in front of
  // the output cells the placer pulled the copies to the pins, far from that logic
  // a write needs both the write enable and the byte writes, which are
  // registered separately, so that no single flip-flop can turn a read or an
  // idle cycle into a write
  logic       issue_ce_n, issue_we_n;
  logic [3:0] issue_bw_n;

  (* keep *) always_ff @(posedge clk)
    if (rst) begin
      issue_ce_n <= 1'b1;
      issue_we_n <= 1'b1;
      issue_bw_n <= '1;
    end else begin
      issue_ce_n <= ~(issue_write_now | issue_read_now);
      issue_we_n <= ~issue_write_now;
      issue_bw_n <= {4{~issue_write_now}};
    end

  // address and data follow the requests and matter only with a grant
  // each group of pins has its own copy of the selects, so that no select
  // spans the whole row of pins
  logic [20:0] issue_address;
  logic [35:0] issue_data;

  always_ff @(posedge clk)
    for (int i = 0; i < 21; i++)
      issue_address[i] <= write_select[i / 7] ? write_address[i] :
                          (read_select[i / 7] ? read_address[i] : scrub_address[i]);

  always_ff @(posedge clk)
    for (int i = 0; i < 36; i++)
      issue_data[i] <= write_select[3 + i / 9] ? write_data[i] : scrub_data[i];

  // output cells
  io_out_reg #(.WIDTH(28)) control_out (
    .clk,
    .d({issue_address, issue_ce_n, issue_we_n, 1'b0, issue_bw_n}),
    .pin({sram_addr, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_bw_n})
  );

  io_clock_out clock_out (.clk, .pin(sram_clk));

  // write data, two cycles after the address
  // these stages have no reset, so a write whose address has left the issue
  // register always completes
  // the first stage has one voted copy for each byte lane of pins
  logic [3:0]  write_stage_1;
  logic        write_stage_2;
  logic [35:0] data_stage_1, data_stage_2;
  logic [35:0] release_stage_2;

  for (genvar lane = 0; lane < 4; lane++) begin : write_copy
    voted_register #(.WIDTH(1)) write_stage_1_register (
      .clk, .rst(1'b0), .d(issue_valid & issue_write), .q(write_stage_1[lane])
    );
  end

  voted_register #(.WIDTH(1)) write_stage_2_register (.clk, .rst(1'b0), .d(write_stage_1[0]), .q(write_stage_2));

  always_ff @(posedge clk) begin
    data_stage_1 <= issue_data;
    data_stage_2 <= data_stage_1;
  end

  // one voted enable per data pin
  for (genvar i = 0; i < 36; i++) begin : release_copy
    voted_register #(.WIDTH(1)) release_stage_2_register (
      .clk, .rst(1'b0), .d(~write_stage_1[i / 9]), .q(release_stage_2[i])
    );
  end

  // one cycle short of the landing, for a register that follows
  assign write_pending = (issue_valid & issue_write) | write_stage_1[0] | write_stage_2;

  // read data reach the input cells four cycles after the address leaves,
  // one cycle later than an in-phase clock would allow
  // a cancel clears only the replay reads, because a scrub entry waits for
  // its data and is never emptied otherwise
  logic [5:1] read_stage;
  logic [5:1] scrub_stage;
  logic [35:0] dq_in;

  voted_register #(.WIDTH(5)) read_stage_register (
    .clk, .rst(rst || read_cancel), .d({read_stage[4:1], issue_valid & ~issue_write & ~issue_scrub}), .q(read_stage)
  );
  voted_register #(.WIDTH(5)) scrub_stage_register (
    .clk, .rst, .d({scrub_stage[4:1], issue_scrub}), .q(scrub_stage)
  );

  io_bidir #(.WIDTH(36)) data_io (
    .clk,
    .out_data(data_stage_2),
    .out_enable_n(release_stage_2),
    .in_data(dq_in),
    .pin(sram_dq)
  );

  // the output enable is formed a clock ahead from the next read and scrub stages and loads the
  // output cell from a plain register, so that the route to the pin starts at a flip-flop and not at
  // the votes of the stage registers, which stay beside the controller
  logic output_enable_n;

  (* keep *) always_ff @(posedge clk)
    output_enable_n <= ~((!(rst || read_cancel) && (read_stage[1] | read_stage[2]))
                         | (!rst && (scrub_stage[1] | scrub_stage[2])));

  io_out_reg #(.WIDTH(1)) output_enable_out (.clk, .d(output_enable_n), .pin(sram_oe_n));

  always_ff @(posedge clk)
    read_data <= dq_in;

  voted_register #(.WIDTH(1)) read_valid_register (
    .clk, .rst, .d(read_stage[5] & ~read_cancel), .q(read_valid)
  );
  voted_register #(.WIDTH(1)) read_scrub_register (.clk, .rst, .d(scrub_stage[5]), .q(read_scrub));

endmodule
