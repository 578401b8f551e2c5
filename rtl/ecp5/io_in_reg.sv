module io_in_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pin,
  output logic [WIDTH-1:0] q
);

`ifdef SYNTHESIS
  for (genvar i = 0; i < WIDTH; i++) begin : bit_cell
    IFS1P3BX register (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(pin[i]), .Q(q[i]));
  end
`else
  always_ff @(posedge clk)
    q <= pin;
`endif

endmodule
