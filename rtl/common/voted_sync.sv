module voted_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain_a;
  (* async_reg = "true" *) logic [STAGES-1:0] chain_b;
  (* async_reg = "true" *) logic [STAGES-1:0] chain_c;

  (* keep, cdc = "sync" *) always_ff @(posedge clk)
    chain_a <= {chain_a[STAGES-2:0], d};

  (* keep, cdc = "sync" *) always_ff @(posedge clk)
    chain_b <= {chain_b[STAGES-2:0], d};

  (* keep, cdc = "sync" *) always_ff @(posedge clk)
    chain_c <= {chain_c[STAGES-2:0], d};

  // the chains can resolve an edge a clock apart, so the vote moves with the
  // second of them
  assign q = (chain_a[STAGES-1] & chain_b[STAGES-1])
           | (chain_b[STAGES-1] & chain_c[STAGES-1])
           | (chain_a[STAGES-1] & chain_c[STAGES-1]);

endmodule
