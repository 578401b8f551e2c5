module reset_copies (
  input  logic clk,
  input  logic [2:0] reset_in,
  output logic rst,
  output logic rst_next
);

  // two stages of three registered copies of the domain's reset source. The source is three
  // registered copies, each driving its own first-stage copy of every unit, so that each long
  // net across the die runs from one flip-flop to flip-flops with no LUT between. The second stage
  // takes one short net from the first stage's vote and sits beside the unit, so each unit's reset
  // net stays within the unit
  // verilator lint_off PROCASSINIT
  logic chain_a = 1'b1;
  logic chain_b = 1'b1;
  logic chain_c = 1'b1;
  logic copy_a = 1'b1;
  logic copy_b = 1'b1;
  logic copy_c = 1'b1;
  // verilator lint_on PROCASSINIT
  logic early;

  // first stage
  (* keep *) always_ff @(posedge clk)
    chain_a <= reset_in[0];

  (* keep *) always_ff @(posedge clk)
    chain_b <= reset_in[1];

  (* keep *) always_ff @(posedge clk)
    chain_c <= reset_in[2];

  assign early = (chain_a & chain_b) | (chain_b & chain_c) | (chain_a & chain_c);

  // second stage
  (* keep *) always_ff @(posedge clk)
    copy_a <= early;

  (* keep *) always_ff @(posedge clk)
    copy_b <= early;

  (* keep *) always_ff @(posedge clk)
    copy_c <= early;

  assign rst = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);

  // every copy loads early, so this is the value of rst in the next clock
  assign rst_next = early;

endmodule
