module reset_sync (
  input  logic clk,
  input  logic [2:0] reset_in,
  output logic rst
);

  localparam int STAGES = 3;

  // three chains, each powering up in reset
  // verilator lint_off PROCASSINIT
  (* async_reg = "true" *) logic [STAGES-1:0] chain_a = '1;
  (* async_reg = "true" *) logic [STAGES-1:0] chain_b = '1;
  (* async_reg = "true" *) logic [STAGES-1:0] chain_c = '1;
  // verilator lint_on PROCASSINIT

  (* keep, cdc = "sync" *) always_ff @(posedge clk)
    chain_a <= {chain_a[STAGES-2:0], reset_in[0]};

  (* keep, cdc = "sync" *) always_ff @(posedge clk)
    chain_b <= {chain_b[STAGES-2:0], reset_in[1]};

  (* keep, cdc = "sync" *) always_ff @(posedge clk)
    chain_c <= {chain_c[STAGES-2:0], reset_in[2]};

  // unregistered vote, so that no single flip-flop can reset the domain
  assign rst = (chain_a[STAGES-1] & chain_b[STAGES-1])
             | (chain_b[STAGES-1] & chain_c[STAGES-1])
             | (chain_a[STAGES-1] & chain_c[STAGES-1]);

endmodule
