// the netlist is synthesized with the default parameters, which it keeps whatever the bench asks for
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

  initial
    if (WATCHDOG_TICK != 50000 || PASS_TIME_LIMIT != 5500000)
      $display("netlist: WATCHDOG_TICK %0d and PASS_TIME_LIMIT %0d asked for, the netlist keeps 50000 and 5500000",
               WATCHDOG_TICK, PASS_TIME_LIMIT);

  acq_netlist netlist (.*);

endmodule
