module io_in_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pin,
  output logic [WIDTH-1:0] q
);

  always_ff @(negedge clk)
    q <= pin;

endmodule
