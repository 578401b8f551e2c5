(* blackbox *)
module pll_core (
  input  logic clk_in,
  output logic clk_corr,
  output logic clk_sram,
  output logic clk_ctrl,
  output logic locked
);
endmodule
