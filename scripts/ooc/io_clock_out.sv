module io_clock_out #(
  parameter bit INVERT = 1'b1
) (
  input  logic clk,
  output logic pin
);

  // one register stands in for the DDR output, so the pin carries no clock
  always_ff @(posedge clk)
    pin <= INVERT;

endmodule
