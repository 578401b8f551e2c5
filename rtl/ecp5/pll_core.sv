`ifndef SYNTHESIS
`timescale 1ps / 1ps
`endif

module pll_core (
  input  logic clk_in,
  output logic clk_corr,
  output logic clk_sram,
  output logic clk_ctrl,
  output logic locked
);

`ifdef SYNTHESIS
  // 25 MHz in, vco 600 MHz, CLKOP fed back
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "75" *)
  (* FREQUENCY_PIN_CLKOS = "120" *)
  (* FREQUENCY_PIN_CLKOS2 = "50" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(3),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(8),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(5),
    .CLKOS_CPHASE(4),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(12),
    .CLKOS2_CPHASE(4),
    .CLKOS2_FPHASE(0)
  ) pll (
    .CLKI(clk_in),
    .CLKFB(clk_corr),
    .RST(1'b0),
    .STDBY(1'b0),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_corr),
    .CLKOS(clk_sram),
    .CLKOS2(clk_ctrl),
    .CLKOS3(),
    .LOCK(locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );
`else
  // free-running stand-in for lint and simple benches, locked after 100 input cycles
  int input_edges;

  initial begin
    input_edges = 0;
    clk_corr = 1'b0;
    clk_sram = 1'b0;
    clk_ctrl = 1'b0;
    forever #6667 clk_corr = ~clk_corr;
  end

  initial forever #4167 clk_sram = ~clk_sram;
  initial forever #10000 clk_ctrl = ~clk_ctrl;

  always @(posedge clk_in)
    if (input_edges < 100)
      input_edges <= input_edges + 1;

  assign locked = input_edges == 100;
`endif

endmodule
