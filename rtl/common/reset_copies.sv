module reset_copies (
  input  logic clk,
  input  logic reset_in,
  output logic rst,
  output logic rst_next
);

  // two stages of three registered copies of the synchronized reset. Every unit's first stage
  // shares one source net across the die, so the placer pulls it toward the middle; the second
  // stage takes one short net from that vote and sits beside the unit, so the long route ends at a
  // flip-flop and each unit's reset net stays within the unit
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
    chain_a <= reset_in;

  (* keep *) always_ff @(posedge clk)
    chain_b <= reset_in;

  (* keep *) always_ff @(posedge clk)
    chain_c <= reset_in;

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
