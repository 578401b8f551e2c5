module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  // keep stops parallel synchronizers of one signal from being merged
  (* keep, cdc = "sync" *) always_ff @(posedge clk)
    chain <= {chain[STAGES-2:0], d};

  assign q = chain[STAGES-1];

endmodule
