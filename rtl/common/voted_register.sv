module voted_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] copy_a, copy_b, copy_c;

  // keep stops synthesis from merging the copies
  (* keep *) always_ff @(posedge clk)
    if (rst) copy_a <= RESET_VALUE;
    else copy_a <= d;

  (* keep *) always_ff @(posedge clk)
    if (rst) copy_b <= RESET_VALUE;
    else copy_b <= d;

  (* keep *) always_ff @(posedge clk)
    if (rst) copy_c <= RESET_VALUE;
    else copy_c <= d;

  assign q = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);

endmodule
