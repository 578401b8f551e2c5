module reset_copies (
  input  logic clk,
  input  logic reset_in,
  output logic rst
);

  // three registered copies of the synchronized reset, so the domain's reset
  // net leaves flip-flops through one vote and still no single flip-flop can
  // reset the domain
  // verilator lint_off PROCASSINIT
  logic copy_a = 1'b1;
  logic copy_b = 1'b1;
  logic copy_c = 1'b1;
  // verilator lint_on PROCASSINIT

  (* keep *) always_ff @(posedge clk)
    copy_a <= reset_in;

  (* keep *) always_ff @(posedge clk)
    copy_b <= reset_in;

  (* keep *) always_ff @(posedge clk)
    copy_c <= reset_in;

  assign rst = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);

endmodule
