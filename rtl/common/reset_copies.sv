module reset_copies (
  input  logic clk,
  input  logic reset_in,
  output logic rst
);

  // two stages of three registered copies of the synchronized reset. Every unit's first stage
  // shares one source net across the die, so the placer pulls it toward the middle; the second
  // stage takes one short net from that vote and sits beside the unit, so the long route ends at a
  // flip-flop and each unit's reset net stays within the unit
  logic early;

  voted_register #(.WIDTH(1), .RESET_VALUE(1'b1), .RESET_AT_POWER_UP(1'b1)) first_stage (
    .clk, .rst(1'b0), .d(reset_in), .q(early)
  );

  voted_register #(.WIDTH(1), .RESET_VALUE(1'b1), .RESET_AT_POWER_UP(1'b1)) second_stage (
    .clk, .rst(1'b0), .d(early), .q(rst)
  );

endmodule
