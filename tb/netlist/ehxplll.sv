`timescale 1ns / 1fs

// output periods follow the netlist's dividers, and drift and lock follow the bench's clock controls
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output CLKOS3,
  output logic LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  import tb_pkg::*;

  localparam real LOCK_TIME = 2000.0;

  initial
    if (FEEDBK_PATH != "CLKOP" || CLKOP_ENABLE != "ENABLED" || CLKOS_ENABLE != "ENABLED" ||
        CLKOS2_ENABLE != "ENABLED")
      $fatal(1, "EHXPLLL stand-in: feedback from CLKOP and outputs CLKOP, CLKOS and CLKOS2 expected");

  // the vco runs at CLKOP_DIV times the feedback frequency
  real input_period = 0.0;
  real vco_period = 0.0;

  initial begin
    realtime first_edge;
    @(posedge CLKI);
    first_edge = $realtime;
    @(posedge CLKI);
    input_period = $realtime - first_edge;
    vco_period = input_period * CLKI_DIV / CLKFB_DIV / CLKOP_DIV;
    $display("EHXPLLL stand-in: CLKOP %0.3f MHz, CLKOS %0.3f MHz, CLKOS2 %0.3f MHz",
             1000.0 / (vco_period * CLKOP_DIV), 1000.0 / (vco_period * CLKOS_DIV),
             1000.0 / (vco_period * CLKOS2_DIV));
  end

  // outputs start at unrelated phases so that no two domains share edges
  initial begin
    CLKOP = 0;
    wait (vco_period > 0.0);
    #1.111;
    forever #(half_period(vco_period * CLKOP_DIV, corr_ppm, 1.0)) CLKOP = ~CLKOP;
  end

  initial begin
    CLKOS = 0;
    wait (vco_period > 0.0);
    #2.357;
    forever #(half_period(vco_period * CLKOS_DIV, sram_ppm, sram_stretch)) CLKOS = ~CLKOS;
  end

  initial begin
    CLKOS2 = 0;
    wait (vco_period > 0.0);
    #3.731;
    forever #(half_period(vco_period * CLKOS2_DIV, ctrl_ppm, 1.0)) CLKOS2 = ~CLKOS2;
  end

  initial begin
    LOCK = 0;
    forever begin
      #(LOCK_TIME);
      LOCK = 1;
      wait (pll_unlock);
      LOCK = 0;
      wait (!pll_unlock);
    end
  end

  assign CLKOS3 = 1'b0;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
