module acq_core
  import acq_pkg::*;
  import control_pkg::*;
#(
  parameter int WATCHDOG_TICK = 50000,
  parameter int PASS_TIME_LIMIT = 5500000
) (
  input  logic fe_clk,
  input  logic [2:0] fe_reset_source,
  input  logic sram_clk,
  input  logic [2:0] sram_reset_source,
  input  logic [2:0] sram_counter_source,
  input  logic corr_clk,
  input  logic [2:0] corr_reset_source,
  input  logic [2:0] corr_counter_source,
  input  logic ctrl_clk,
  input  logic ctrl_rst,
  input  logic pll_locked,
  input  logic [2:0] domain_in_reset,
  output logic [2:0][2:0] domain_reset_copies,
  output logic fe_clock_lost,

  input  logic [2:0] fe_i,
  input  logic [2:0] fe_q,
  input  logic pps,

  output logic sram_a_clk,
  output logic [20:0] sram_a_addr,
  inout  wire  [35:0] sram_a_dq,
  output logic sram_a_ce_n,
  output logic sram_a_we_n,
  output logic sram_a_adv_ld_n,
  output logic sram_a_oe_n,
  output logic [3:0] sram_a_bw_n,
  output logic sram_b_clk,
  output logic [20:0] sram_b_addr,
  inout  wire  [35:0] sram_b_dq,
  output logic sram_b_ce_n,
  output logic sram_b_we_n,
  output logic sram_b_adv_ld_n,
  output logic sram_b_oe_n,
  output logic [3:0] sram_b_bw_n,

  input  logic spi_a_sck,
  input  logic spi_a_cs_n,
  input  logic spi_a_mosi,
  output logic spi_a_miso,
  input  logic spi_b_sck,
  input  logic spi_b_cs_n,
  input  logic spi_b_mosi,
  output logic spi_b_miso,
  output logic irq_a,
  output logic irq_b
);

  // domain resets, registered in three copies beside each unit that they reset, so that the route
  // from the synchronizers ends at flip-flops; all leave the source on the same edge
  logic fe_rst, sram_rst, corr_rst, sram_rst_next, corr_rst_next;
  logic capture_read_rst, replay_a_write_rst, replay_b_write_rst, replay_a_read_rst, replay_b_read_rst;
  logic capture_read_rst_next, replay_a_read_rst_next, replay_b_read_rst_next;

  reset_copies fe_reset_copies (.clk(fe_clk), .reset_in(fe_reset_source), .rst(fe_rst), .rst_next());
  reset_copies sram_reset_copies (
    .clk(sram_clk), .reset_in(sram_reset_source), .rst(sram_rst), .rst_next(sram_rst_next));
  reset_copies corr_reset_copies (
    .clk(corr_clk), .reset_in(corr_reset_source), .rst(corr_rst), .rst_next(corr_rst_next));
  reset_copies capture_read_reset_copies (
    .clk(sram_clk), .reset_in(sram_reset_source), .rst(capture_read_rst), .rst_next(capture_read_rst_next));
  reset_copies replay_a_write_reset_copies (
    .clk(sram_clk), .reset_in(sram_reset_source), .rst(replay_a_write_rst), .rst_next());
  reset_copies replay_b_write_reset_copies (
    .clk(sram_clk), .reset_in(sram_reset_source), .rst(replay_b_write_rst), .rst_next());
  reset_copies replay_a_read_reset_copies (
    .clk(corr_clk), .reset_in(corr_reset_source), .rst(replay_a_read_rst), .rst_next(replay_a_read_rst_next));
  reset_copies replay_b_read_reset_copies (
    .clk(corr_clk), .reset_in(corr_reset_source), .rst(replay_b_read_rst), .rst_next(replay_b_read_rst_next));

  // control
  logic pll_locked_sync;
  logic fe_clock_irregular;
  logic [2:0][3:0] fe_phase;
  logic [2:0] domain_reset;

  logic fe_command_send, fe_command_busy, fe_command_dropped;
  fe_command_t fe_command;
  logic sram_command_send, sram_command_busy, sram_command_dropped, sram_status_valid;
  sram_command_t sram_command;
  sram_status_t sram_status;
  logic corr_command_send, corr_command_busy, corr_command_dropped, corr_status_valid, pass_report_valid;
  corr_command_t corr_command;
  corr_status_t corr_status;
  pass_report_t pass_report;
  logic map_request_send, map_request_busy, map_request_dropped, map_response_valid;
  map_request_t map_request;
  map_response_t map_response;

  // one request drives all three copies until the control block delivers its own
  assign domain_reset_copies = {3{domain_reset}};

  voted_sync pll_lock_sync (.clk(ctrl_clk), .d(pll_locked), .q(pll_locked_sync));

  fe_clock_monitor monitor (
    .clk(ctrl_clk), .rst(ctrl_rst), .fe_phase(fe_phase),
    .fe_lost(fe_clock_lost), .irregular(fe_clock_irregular));

  control #(.WATCHDOG_TICK(WATCHDOG_TICK), .PASS_TIME_LIMIT(PASS_TIME_LIMIT)) controller (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .spi_a_sck(spi_a_sck), .spi_a_cs_n(spi_a_cs_n), .spi_a_mosi(spi_a_mosi), .spi_a_miso(spi_a_miso),
    .spi_b_sck(spi_b_sck), .spi_b_cs_n(spi_b_cs_n), .spi_b_mosi(spi_b_mosi), .spi_b_miso(spi_b_miso),
    .irq_a(irq_a), .irq_b(irq_b),
    .pll_locked(pll_locked_sync), .fe_clock_lost(fe_clock_lost), .fe_clock_irregular(fe_clock_irregular),
    .fe_in_reset(domain_in_reset[0]), .sram_in_reset(domain_in_reset[1]), .corr_in_reset(domain_in_reset[2]),
    .domain_reset(domain_reset),
    .fe_command_send(fe_command_send), .fe_command(fe_command),
    .fe_command_busy(fe_command_busy), .fe_command_dropped(fe_command_dropped),
    .sram_command_send(sram_command_send), .sram_command(sram_command),
    .sram_command_busy(sram_command_busy), .sram_command_dropped(sram_command_dropped),
    .sram_status_valid(sram_status_valid), .sram_status(sram_status),
    .corr_command_send(corr_command_send), .corr_command(corr_command),
    .corr_command_busy(corr_command_busy), .corr_command_dropped(corr_command_dropped),
    .corr_status_valid(corr_status_valid), .corr_status(corr_status),
    .pass_report_valid(pass_report_valid), .pass_report(pass_report),
    .map_request_send(map_request_send), .map_request(map_request),
    .map_request_busy(map_request_busy), .map_request_dropped(map_request_dropped),
    .map_response_valid(map_response_valid), .map_response(map_response));

  // front end
  logic arm;
  fe_command_t fe_received;
  logic [35:0] capture_write_data;
  logic capture_write, capture_full, capture_in_reset;

  cdc_handshake #(.WIDTH($bits(fe_command_t))) fe_command_link (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_send(fe_command_send), .src_send_next(1'b0),
    .src_data(fe_command),
    .src_busy(fe_command_busy), .src_dropped(fe_command_dropped),
    .dst_clk(fe_clk), .dst_rst(fe_rst | capture_in_reset), .dst_valid(arm), .dst_data(fe_received));

  capture_unit capture (
    .clk(fe_clk), .rst(fe_rst),
    .fe_i(fe_i), .fe_q(fe_q), .pps_pin(pps),
    .arm(arm), .words(fe_received.words), .requant_threshold(fe_received.requant_threshold),
    .fifo_data(capture_write_data), .fifo_write(capture_write),
    .fifo_full(capture_full), .fifo_in_reset(capture_in_reset),
    .state(), .words_written(), .overflow(), .fe_phase(fe_phase));

  // capture fifo
  logic [35:0] capture_read_data;
  logic capture_read_enable, capture_empty;

  async_fifo #(.WIDTH(WORD_BITS), .DEPTH_LOG2(9), .COPIES(3)) capture_fifo (
    .wr_clk(fe_clk), .wr_rst(fe_rst), .wr_en(capture_write), .wr_data(capture_write_data),
    .wr_full(capture_full), .wr_level(), .wr_in_reset(capture_in_reset),
    .rd_clk(sram_clk), .rd_rst(capture_read_rst), .rd_rst_next(capture_read_rst_next), .rd_en(capture_read_enable), .rd_data(capture_read_data),
    .rd_empty(capture_empty), .rd_in_reset());

  // sram side
  logic sram_command_valid;
  sram_command_t sram_received;
  logic [1:0] sram_echo, sram_reset_echo;
  logic [22:0] capture_count;
  logic capture_complete;
  logic [15:0] ecc_a_corrected, ecc_a_uncorrectable, ecc_b_corrected, ecc_b_uncorrectable;
  logic [35:0] replay_a_write_data, replay_b_write_data;
  logic replay_a_write, replay_b_write;
  logic [9:0] replay_a_level, replay_b_level;
  logic replay_a_write_reset, replay_b_write_reset;

  command_port #(.WIDTH($bits(sram_command_t))) sram_command_link (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_send(sram_command_send), .src_data(sram_command),
    .src_busy(sram_command_busy), .src_dropped(sram_command_dropped),
    .dst_clk(sram_clk), .dst_rst(sram_rst), .dst_valid(sram_command_valid), .dst_data(sram_received),
    .tag_echo(sram_echo));

  sram_subsystem sram (
    .clk(sram_clk), .reset_source(sram_reset_source), .counter_source(sram_counter_source),
    .capture_data(capture_read_data), .capture_empty(capture_empty), .capture_read_enable,
    .replay_a_data(replay_a_write_data), .replay_a_write(replay_a_write),
    .replay_a_level(replay_a_level), .replay_a_in_reset(replay_a_write_reset),
    .replay_b_data(replay_b_write_data), .replay_b_write(replay_b_write),
    .replay_b_level(replay_b_level), .replay_b_in_reset(replay_b_write_reset),
    .capture_start(sram_command_valid && sram_received.operation == SRAM_CAPTURE),
    .capture_words(sram_received.words),
    .replay_start(sram_command_valid && sram_received.operation == SRAM_REPLAY),
    .replay_words(sram_received.words),
    .stop(sram_command_valid && sram_received.operation == SRAM_STOP),
    .command_seen(sram_command_valid), .command_tag(sram_received.tag),
    .capture_count(capture_count), .reset_echo(sram_reset_echo), .capture_complete(capture_complete), .replay_busy(),
    .ecc_a_corrected(ecc_a_corrected), .ecc_a_uncorrectable(ecc_a_uncorrectable),
    .ecc_b_corrected(ecc_b_corrected), .ecc_b_uncorrectable(ecc_b_uncorrectable),
    .sram_a_clk(sram_a_clk), .sram_a_addr(sram_a_addr), .sram_a_dq(sram_a_dq), .sram_a_ce_n(sram_a_ce_n),
    .sram_a_we_n(sram_a_we_n), .sram_a_adv_ld_n(sram_a_adv_ld_n), .sram_a_oe_n(sram_a_oe_n),
    .sram_a_bw_n(sram_a_bw_n),
    .sram_b_clk(sram_b_clk), .sram_b_addr(sram_b_addr), .sram_b_dq(sram_b_dq), .sram_b_ce_n(sram_b_ce_n),
    .sram_b_we_n(sram_b_we_n), .sram_b_adv_ld_n(sram_b_adv_ld_n), .sram_b_oe_n(sram_b_oe_n),
    .sram_b_bw_n(sram_b_bw_n));

  // the sram counters survive a reset of their own domain, so their increments are too, and the
  // link goes on sending in that reset to report the words a capture wrote
  snapshot_link #(.LEVEL_BITS(28), .COUNTERS(4), .SEND_IN_RESET(1'b1)) sram_status_link (
    .src_clk(sram_clk), .src_rst(sram_rst), .src_rst_next(sram_rst_next), .counter_source(sram_counter_source),
    .levels({sram_echo, sram_reset_echo, capture_complete, capture_count}),
    .totals({ecc_a_corrected, ecc_a_uncorrectable, ecc_b_corrected, ecc_b_uncorrectable}),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_valid(sram_status_valid), .dst_data(sram_status));

  // replay fifos
  logic [35:0] replay_a_read_data, replay_b_read_data;
  logic replay_a_read, replay_b_read, replay_a_empty, replay_b_empty;

  async_fifo #(.WIDTH(WORD_BITS), .DEPTH_LOG2(9), .COPIES(3)) replay_a_fifo (
    .wr_clk(sram_clk), .wr_rst(replay_a_write_rst), .wr_en(replay_a_write), .wr_data(replay_a_write_data),
    .wr_full(), .wr_level(replay_a_level), .wr_in_reset(replay_a_write_reset),
    .rd_clk(corr_clk), .rd_rst(replay_a_read_rst), .rd_rst_next(replay_a_read_rst_next), .rd_en(replay_a_read), .rd_data(replay_a_read_data),
    .rd_empty(replay_a_empty), .rd_in_reset());

  async_fifo #(.WIDTH(WORD_BITS), .DEPTH_LOG2(9), .COPIES(3)) replay_b_fifo (
    .wr_clk(sram_clk), .wr_rst(replay_b_write_rst), .wr_en(replay_b_write), .wr_data(replay_b_write_data),
    .wr_full(), .wr_level(replay_b_level), .wr_in_reset(replay_b_write_reset),
    .rd_clk(corr_clk), .rd_rst(replay_b_read_rst), .rd_rst_next(replay_b_read_rst_next), .rd_en(replay_b_read), .rd_data(replay_b_read_data),
    .rd_empty(replay_b_empty), .rd_in_reset());

  // correlator side
  logic corr_command_valid;
  corr_command_t corr_received;
  logic [1:0] corr_echo;
  logic code_ready;
  logic pass_done;
  pass_result_t pass_result;
  logic [8:0] pass_entry;
  logic map_read, map_read_valid;
  map_request_t map_received;
  logic [31:0] map_read_data;
  logic [15:0] ecc_code_corrected, ecc_code_uncorrectable, ecc_map_corrected, ecc_map_uncorrectable;

  command_port #(.WIDTH($bits(corr_command_t))) corr_command_link (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_send(corr_command_send), .src_data(corr_command),
    .src_busy(corr_command_busy), .src_dropped(corr_command_dropped),
    .dst_clk(corr_clk), .dst_rst(corr_rst), .dst_valid(corr_command_valid), .dst_data(corr_received),
    .tag_echo(corr_echo));

  cdc_handshake #(.WIDTH($bits(map_request_t))) map_request_link (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_send(map_request_send), .src_send_next(1'b0),
    .src_data(map_request),
    .src_busy(map_request_busy), .src_dropped(map_request_dropped),
    .dst_clk(corr_clk), .dst_rst(corr_rst), .dst_valid(map_read), .dst_data(map_received));

  corr_core correlator (
    .clk(corr_clk), .reset_source(corr_reset_source), .counter_source(corr_counter_source),
    .replay_a_data(replay_a_read_data), .replay_a_empty(replay_a_empty), .replay_a_read(replay_a_read),
    .replay_b_data(replay_b_read_data), .replay_b_empty(replay_b_empty), .replay_b_read(replay_b_read),
    .code_load(corr_command_valid && corr_received.operation == CORR_CODE_LOAD),
    .g2_init(corr_received.g2_init), .code_ready(code_ready),
    .pass_start(corr_command_valid && corr_received.operation == CORR_PASS_START),
    .pass_params(corr_received.pass_params),
    .pass_abort(corr_command_valid && corr_received.operation == CORR_PASS_ABORT),
    .map_clear(corr_command_valid && corr_received.operation == CORR_MAP_CLEAR),
    .pass_done(pass_done), .pass_result(pass_result), .pass_entry(pass_entry),
    .map_read(map_read), .map_entry(map_received.entry), .map_word(map_received.word),
    .map_read_valid(map_read_valid), .map_read_data(map_read_data),
    .ecc_code_corrected(ecc_code_corrected), .ecc_code_uncorrectable(ecc_code_uncorrectable),
    .ecc_map_corrected(ecc_map_corrected), .ecc_map_uncorrectable(ecc_map_uncorrectable));

  // the corr counters survive a reset of their own domain like the sram ones
  snapshot_link #(.LEVEL_BITS(3), .COUNTERS(4)) corr_status_link (
    .src_clk(corr_clk), .src_rst(corr_rst), .src_rst_next(corr_rst_next), .counter_source(corr_counter_source),
    .levels({corr_echo, code_ready}),
    .totals({ecc_code_corrected, ecc_code_uncorrectable, ecc_map_corrected, ecc_map_uncorrectable}),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_valid(corr_status_valid), .dst_data(corr_status));

  event_link #(.WIDTH($bits(pass_report_t))) pass_report_link (
    .src_clk(corr_clk), .src_rst(corr_rst), .event_valid(pass_done),
    .event_data({corr_echo, pass_entry, pass_result}),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_valid(pass_report_valid), .dst_data(pass_report));

  event_link #(.WIDTH($bits(map_response_t))) map_response_link (
    .src_clk(corr_clk), .src_rst(corr_rst), .event_valid(map_read_valid),
    .event_data({map_received.tag, map_read_data}),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_valid(map_response_valid), .dst_data(map_response));

endmodule
