module io_out_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pin
);

  always_ff @(posedge clk)
    pin <= d;

endmodule
