module io_out_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pin
);

`ifdef SYNTHESIS
  for (genvar i = 0; i < WIDTH; i++) begin : bit_cell
    OFS1P3BX register (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(d[i]), .Q(pin[i]));
  end
`else
  always_ff @(posedge clk)
    pin <= d;
`endif

endmodule
