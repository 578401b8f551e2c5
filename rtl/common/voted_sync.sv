module voted_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [2:0] synced;

  for (genvar copy = 0; copy < 3; copy++) begin : sync_copy
    sync_bit #(.STAGES(STAGES)) synchronizer (.clk, .d, .q(synced[copy]));
  end

  // the chains can resolve an edge a clock apart, so the vote moves with the
  // second of them
  assign q = (synced[0] & synced[1]) | (synced[1] & synced[2]) | (synced[0] & synced[2]);

endmodule
