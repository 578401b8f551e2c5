`timescale 1ns / 1fs

module pll_core (
  input  logic clk_in,
  output logic clk_corr,
  output logic clk_sram,
  output logic clk_ctrl,
  output logic locked
);

  import tb_pkg::*;

  localparam real CORR_PERIOD = 1000.0 / 75.0;
  localparam real SRAM_PERIOD = 1000.0 / 120.0;
  localparam real CTRL_PERIOD = 1000.0 / 50.0;
  localparam real LOCK_TIME = 2000.0;

  // outputs start at unrelated phases so that no two domains share edges
  initial begin
    clk_corr = 0;
    #1.111;
    forever #(half_period(CORR_PERIOD, corr_ppm, 1.0)) clk_corr = ~clk_corr;
  end

  initial begin
    clk_sram = 0;
    #2.357;
    forever #(half_period(SRAM_PERIOD, sram_ppm, sram_stretch)) clk_sram = ~clk_sram;
  end

  initial begin
    clk_ctrl = 0;
    #3.731;
    forever #(half_period(CTRL_PERIOD, ctrl_ppm, 1.0)) clk_ctrl = ~clk_ctrl;
  end

  // lock after start-up and after every forced loss
  initial begin
    locked = 0;
    forever begin
      #(LOCK_TIME);
      locked = 1;
      wait (pll_unlock);
      locked = 0;
      wait (!pll_unlock);
    end
  end

endmodule
