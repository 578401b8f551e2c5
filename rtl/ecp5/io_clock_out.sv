module io_clock_out #(
  parameter bit INVERT = 1'b1
) (
  input  logic clk,
  output logic pin
);

  // the first half period after the rising edge carries d0
  localparam logic HIGH_HALF = INVERT ? 1'b0 : 1'b1;

`ifdef SYNTHESIS
  ODDRX1F #(.GSR("DISABLED")) register (.SCLK(clk), .RST(1'b0), .D0(HIGH_HALF), .D1(~HIGH_HALF), .Q(pin));
`else
  logic rise_data, fall_data;

  always_ff @(posedge clk)
    rise_data <= HIGH_HALF;

  always_ff @(negedge clk)
    fall_data <= ~HIGH_HALF;

  assign pin = clk ? rise_data : fall_data;
`endif

endmodule
