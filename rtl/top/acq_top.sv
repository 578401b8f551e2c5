module acq_top #(
  parameter int WATCHDOG_TICK = 50000,
  parameter int PASS_TIME_LIMIT = 5500000
) (
  input  logic fe_clk,
  input  logic [2:0] fe_i,
  input  logic [2:0] fe_q,
  input  logic pps,
  input  logic osc_clk,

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
  output logic irq_b,
  input  logic reset_n
);

  // clocks and resets
  logic corr_clk, sram_clk, ctrl_clk, pll_locked;
  logic fe_rst, sram_rst, corr_rst, ctrl_rst;
  logic [2:0] sram_counter_source, corr_counter_source;
  logic [2:0] fe_reset_source, sram_reset_source, corr_reset_source;
  logic [2:0][2:0] domain_reset_copies;
  logic [2:0] domain_in_reset;
  logic fe_clock_lost;

  pll_core pll (.clk_in(osc_clk), .clk_corr(corr_clk), .clk_sram(sram_clk), .clk_ctrl(ctrl_clk), .locked(pll_locked));

  clock_reset resets (
    .reset_n(reset_n), .pll_locked(pll_locked),
    .fe_clk(fe_clk), .sram_clk(sram_clk), .corr_clk(corr_clk), .ctrl_clk(ctrl_clk),
    .domain_reset_copies(domain_reset_copies), .fe_clock_lost(fe_clock_lost),
    .fe_rst(fe_rst), .sram_rst(sram_rst), .corr_rst(corr_rst), .ctrl_rst(ctrl_rst),
    .fe_reset_source(fe_reset_source), .sram_reset_source(sram_reset_source),
    .corr_reset_source(corr_reset_source),
    .sram_counter_source(sram_counter_source), .corr_counter_source(corr_counter_source),
    .domain_in_reset(domain_in_reset));

  // front-end samples in the input cells
  logic [2:0] fe_i_registered, fe_q_registered;

  io_in_reg #(.WIDTH(3)) fe_i_cells (.clk(fe_clk), .pin(fe_i), .q(fe_i_registered));
  io_in_reg #(.WIDTH(3)) fe_q_cells (.clk(fe_clk), .pin(fe_q), .q(fe_q_registered));

  acq_core #(.WATCHDOG_TICK(WATCHDOG_TICK), .PASS_TIME_LIMIT(PASS_TIME_LIMIT)) core (
    .fe_clk(fe_clk), .fe_reset_source(fe_reset_source),
    .sram_clk(sram_clk), .sram_reset_source(sram_reset_source), .sram_counter_source(sram_counter_source),
    .corr_clk(corr_clk), .corr_reset_source(corr_reset_source), .corr_counter_source(corr_counter_source),
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst),
    .pll_locked(pll_locked), .domain_in_reset(domain_in_reset), .domain_reset_copies(domain_reset_copies),
    .fe_clock_lost(fe_clock_lost),
    .fe_i(fe_i_registered), .fe_q(fe_q_registered), .pps(pps),
    .sram_a_clk(sram_a_clk), .sram_a_addr(sram_a_addr), .sram_a_dq(sram_a_dq), .sram_a_ce_n(sram_a_ce_n),
    .sram_a_we_n(sram_a_we_n), .sram_a_adv_ld_n(sram_a_adv_ld_n), .sram_a_oe_n(sram_a_oe_n),
    .sram_a_bw_n(sram_a_bw_n),
    .sram_b_clk(sram_b_clk), .sram_b_addr(sram_b_addr), .sram_b_dq(sram_b_dq), .sram_b_ce_n(sram_b_ce_n),
    .sram_b_we_n(sram_b_we_n), .sram_b_adv_ld_n(sram_b_adv_ld_n), .sram_b_oe_n(sram_b_oe_n),
    .sram_b_bw_n(sram_b_bw_n),
    .spi_a_sck(spi_a_sck), .spi_a_cs_n(spi_a_cs_n), .spi_a_mosi(spi_a_mosi), .spi_a_miso(spi_a_miso),
    .spi_b_sck(spi_b_sck), .spi_b_cs_n(spi_b_cs_n), .spi_b_mosi(spi_b_mosi), .spi_b_miso(spi_b_miso),
    .irq_a(irq_a), .irq_b(irq_b));

endmodule
