`timescale 1ns / 1fs

module tb_fourstate;

  import tb_pkg::*;

  localparam real MICROSECOND = 1000.0;
  localparam real RESET_RELEASE_US = 1.0;
  localparam real CHECK_START_US = 11.0;
  localparam real RUN_US = 500.0;
  localparam int CAPTURE_LENGTH = 200;
  localparam logic [31:0] ENGINE_ID = 32'hB31A0001;

  // board
  logic        osc_clk = 0;
  logic        fe_clk = 0;
  logic        reset_n = 0;
  logic        pps = 0;
  logic [2:0]  fe_i;
  logic [2:0]  fe_q;
  wire         sram_a_clk;
  wire  [20:0] sram_a_addr;
  wire  [35:0] sram_a_dq;
  wire         sram_a_ce_n;
  wire         sram_a_we_n;
  wire         sram_a_adv_ld_n;
  wire         sram_a_oe_n;
  wire  [3:0]  sram_a_bw_n;
  wire         sram_b_clk;
  wire  [20:0] sram_b_addr;
  wire  [35:0] sram_b_dq;
  wire         sram_b_ce_n;
  wire         sram_b_we_n;
  wire         sram_b_adv_ld_n;
  wire         sram_b_oe_n;
  wire  [3:0]  sram_b_bw_n;
  logic [1:0]  spi_sck = '0;
  logic [1:0]  spi_cs_n = '1;
  logic [1:0]  spi_mosi = '0;
  wire  [1:0]  spi_miso;
  wire         irq_a;
  wire         irq_b;

  always #20.0 osc_clk = ~osc_clk;
  always #(500.0 / 40.92) fe_clk = ~fe_clk;

  // front-end codes from a shift register, changed on the rising edge and sampled on the falling edge
  logic [15:0] noise = 16'hACE1;

  always @(posedge fe_clk)
    noise <= {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};

  assign {fe_i, fe_q} = noise[5:0];

  acq_top dut (
    .fe_clk         (fe_clk),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .pps            (pps),
    .osc_clk        (osc_clk),
    .sram_a_clk     (sram_a_clk),
    .sram_a_addr    (sram_a_addr),
    .sram_a_dq      (sram_a_dq),
    .sram_a_ce_n    (sram_a_ce_n),
    .sram_a_we_n    (sram_a_we_n),
    .sram_a_adv_ld_n(sram_a_adv_ld_n),
    .sram_a_oe_n    (sram_a_oe_n),
    .sram_a_bw_n    (sram_a_bw_n),
    .sram_b_clk     (sram_b_clk),
    .sram_b_addr    (sram_b_addr),
    .sram_b_dq      (sram_b_dq),
    .sram_b_ce_n    (sram_b_ce_n),
    .sram_b_we_n    (sram_b_we_n),
    .sram_b_adv_ld_n(sram_b_adv_ld_n),
    .sram_b_oe_n    (sram_b_oe_n),
    .sram_b_bw_n    (sram_b_bw_n),
    .spi_a_sck      (spi_sck[0]),
    .spi_a_cs_n     (spi_cs_n[0]),
    .spi_a_mosi     (spi_mosi[0]),
    .spi_a_miso     (spi_miso[0]),
    .spi_b_sck      (spi_sck[1]),
    .spi_b_cs_n     (spi_cs_n[1]),
    .spi_b_mosi     (spi_mosi[1]),
    .spi_b_miso     (spi_miso[1]),
    .irq_a          (irq_a),
    .irq_b          (irq_b),
    .reset_n        (reset_n)
  );

  sram_model sram_a (
    .clk     (sram_a_clk),
    .addr    (sram_a_addr),
    .dq      (sram_a_dq),
    .ce_n    (sram_a_ce_n),
    .we_n    (sram_a_we_n),
    .adv_ld_n(sram_a_adv_ld_n),
    .oe_n    (sram_a_oe_n),
    .bw_n    (sram_a_bw_n)
  );

  sram_model sram_b (
    .clk     (sram_b_clk),
    .addr    (sram_b_addr),
    .dq      (sram_b_dq),
    .ce_n    (sram_b_ce_n),
    .we_n    (sram_b_we_n),
    .adv_ld_n(sram_b_adv_ld_n),
    .oe_n    (sram_b_oe_n),
    .bw_n    (sram_b_bw_n)
  );

  // the data pins are checked only where the output cell drives them
  wire [35:0] drive_a = dut.core.sram.side_a.controller.data_io.drive;
  wire [35:0] drive_b = dut.core.sram.side_b.controller.data_io.drive;
  wire [35:0] driven_a = sram_a_dq & drive_a;
  wire [35:0] driven_b = sram_b_dq & drive_b;

  // unknown values, counted from the check start and looked at 1 fs after a change so that
  // a pin whose enable and data change on one edge is seen settled
  bit checking = 0;
  int unknown_count = 0;
  int check_count = 0;
  realtime last_unknown = 0;

  function automatic int unknown(string name, logic [35:0] value);
    if (!$isunknown(value))
      return 0;
    last_unknown = $realtime;
    if (checking && unknown_count < 20)
      $display("fourstate: [%0.3f us] %s is %0b", $realtime / MICROSECOND, name, value);
    return 1;
  endfunction

  function automatic void check_outputs();
    int found;
    found = unknown("irq_a", irq_a) + unknown("irq_b", irq_b)
          + unknown("spi_a_miso", spi_miso[0]) + unknown("spi_b_miso", spi_miso[1])
          + unknown("sram_a_clk", sram_a_clk) + unknown("sram_a_addr", sram_a_addr)
          + unknown("sram_a_ce_n", sram_a_ce_n) + unknown("sram_a_we_n", sram_a_we_n)
          + unknown("sram_a_adv_ld_n", sram_a_adv_ld_n) + unknown("sram_a_oe_n", sram_a_oe_n)
          + unknown("sram_a_bw_n", sram_a_bw_n) + unknown("sram_a_dq drive", drive_a)
          + unknown("sram_a_dq driven", driven_a)
          + unknown("sram_b_clk", sram_b_clk) + unknown("sram_b_addr", sram_b_addr)
          + unknown("sram_b_ce_n", sram_b_ce_n) + unknown("sram_b_we_n", sram_b_we_n)
          + unknown("sram_b_adv_ld_n", sram_b_adv_ld_n) + unknown("sram_b_oe_n", sram_b_oe_n)
          + unknown("sram_b_bw_n", sram_b_bw_n) + unknown("sram_b_dq drive", drive_b)
          + unknown("sram_b_dq driven", driven_b);
    if (checking) begin
      unknown_count += found;
      check_count++;
    end
  endfunction

  always @(irq_a or irq_b or spi_miso or sram_a_clk or sram_a_addr or sram_a_ce_n or sram_a_we_n or
           sram_a_adv_ld_n or sram_a_oe_n or sram_a_bw_n or drive_a or driven_a or sram_b_clk or
           sram_b_addr or sram_b_ce_n or sram_b_we_n or sram_b_adv_ld_n or sram_b_oe_n or sram_b_bw_n or
           drive_b or driven_b) begin
    #0.000001;
    check_outputs();
  end

  // spi frames, mode 0 at 5 MHz
  int frame_errors = 0;

  function automatic logic [7:0] crc8(logic [7:0] crc, logic [7:0] value);
    crc ^= value;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    return crc;
  endfunction

  task automatic frame(input int port, input logic [7:0] command, input int address, input logic [31:0] data,
                       output logic [7:0] status, output logic [31:0] read_data);
    logic [111:0] sent;
    logic [111:0] received;
    logic [7:0] crc;
    sent = {command, 16'(address), data, 8'h00, 48'h0};
    crc = 8'hFF;
    for (int index = 0; index < 7; index++)
      crc = crc8(crc, sent[111 - 8 * index -: 8]);
    sent[55:48] = crc;

    spi_cs_n[port] = 0;
    #100.0;
    for (int index = 111; index >= 0; index--) begin
      spi_mosi[port] = sent[index];
      #100.0;
      spi_sck[port] = 1;
      received[index] = spi_miso[port];
      #100.0;
      spi_sck[port] = 0;
    end
    #100.0;
    spi_cs_n[port] = 1;
    spi_mosi[port] = 0;
    #400.0;

    crc = 8'hFF;
    for (int index = 8; index < 13; index++)
      crc = crc8(crc, received[111 - 8 * index -: 8]);
    status = received[47:40];
    read_data = received[39:8];
    if (crc !== received[7:0]) begin
      frame_errors++;
      $display("fourstate: [%0.3f us] port %0d frame to 0x%04h: response crc 0x%02h, expected 0x%02h",
               $realtime / MICROSECOND, port, address, received[7:0], crc);
    end
  endtask

  task automatic read_register(input int port, input int address, output logic [7:0] status,
                               output logic [31:0] data);
    frame(port, 8'h52, address, '0, status, data);
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] ignored;
    frame(0, 8'h57, address, data, status, ignored);
    if (status !== 8'h02) begin
      frame_errors++;
      $display("fourstate: [%0.3f us] write to 0x%04h: status 0x%02h", $realtime / MICROSECOND, address,
               status);
    end
  endtask

  task automatic expect_register(input int port, input int address, input logic [7:0] expected_status,
                                 input logic [31:0] expected);
    logic [7:0] status;
    logic [31:0] data;
    read_register(port, address, status, data);
    if (status !== expected_status || data !== expected) begin
      frame_errors++;
      $display("fourstate: [%0.3f us] port %0d read of 0x%04h: status 0x%02h data 0x%08h, expected 0x%02h 0x%08h",
               $realtime / MICROSECOND, port, address, status, data, expected_status, expected);
    end
  endtask

  task automatic wait_capture_status(input logic [1:0] state, input real timeout_us);
    logic [7:0] status;
    logic [31:0] data;
    realtime deadline;
    deadline = $realtime + timeout_us * MICROSECOND;
    do
      read_register(0, CAPTURE_STATUS, status, data);
    while (data[1:0] !== state && $realtime < deadline);
    if (data[1:0] !== state) begin
      frame_errors++;
      $display("fourstate: [%0.3f us] CAPTURE_STATUS 0x%0h, waited for state %0d",
               $realtime / MICROSECOND, data, state);
    end
  endtask

  function automatic void note(string what);
    $display("fourstate: [%0.3f us] %s", $realtime / MICROSECOND, what);
  endfunction

  // reset, a short capture, the start of a search and an abort
  bit sequence_done = 0;

  initial begin
    #(RESET_RELEASE_US * MICROSECOND);
    reset_n = 1;
    #4000.0;

    expect_register(0, ID, 8'h02, ENGINE_ID);
    expect_register(1, ID, 8'h04, 32'h0);
    write_register(CAPTURE_WORDS, CAPTURE_LENGTH);

    note("capture");
    write_register(COMMAND, COMMAND_CAPTURE);
    wait_capture_status(2'd1, 50.0);
    repeat (64) @(negedge fe_clk);
    pps = 1;
    repeat (400) @(negedge fe_clk);
    pps = 0;
    wait_capture_status(2'd3, 200.0);
    expect_register(0, CAPTURE_COUNT, 8'h02, CAPTURE_LENGTH);
    if (!irq_a) begin
      frame_errors++;
      $display("fourstate: [%0.3f us] irq_a low after the capture", $realtime / MICROSECOND);
    end
    write_register(IRQ_STATUS, 32'hF);

    note("search");
    write_register(COMMAND, COMMAND_SEARCH);
    #(60.0 * MICROSECOND);
    note("abort");
    write_register(COMMAND, COMMAND_ABORT);
    #(10.0 * MICROSECOND);
    expect_register(0, IRQ_STATUS, 8'h02, 32'h0);
    sequence_done = 1;
  end

  initial begin
    #(CHECK_START_US * MICROSECOND);
    $display("fourstate: last unknown output before the check at %0.3f us", last_unknown / MICROSECOND);
    checking = 1;
    check_outputs();
    #((RUN_US - CHECK_START_US) * MICROSECOND);
    check_outputs();
    $display("fourstate: outputs checked from %0.1f us to %0.1f us at %0d changes", CHECK_START_US, RUN_US,
             check_count);
    if (!sequence_done) begin
      frame_errors++;
      $display("fourstate: the register sequence did not finish");
    end
    if (unknown_count == 0 && frame_errors == 0)
      $display("fourstate: passed, no unknown output");
    else
      $display("fourstate: FAILED, %0d unknown outputs, %0d frame errors", unknown_count, frame_errors);
    $finish;
  end

endmodule
