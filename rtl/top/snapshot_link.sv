module snapshot_link #(
  parameter int LEVEL_BITS = 8,
  parameter int COUNTERS = 1
) (
  input  logic src_clk,
  input  logic src_rst,
  input  logic counter_rst,
  input  logic [LEVEL_BITS-1:0] levels,
  input  logic [16*COUNTERS-1:0] totals,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_valid,
  output logic [LEVEL_BITS+16*COUNTERS-1:0] dst_data
);

  logic send, busy;
  logic [16*COUNTERS-1:0] sent, increments;

  // counters travel as increments since the previous snapshot, so the receiver keeps its
  // totals through a reset of this domain, and sent is cleared with the counters themselves
  always_comb
    for (int i = 0; i < COUNTERS; i++)
      increments[16*i +: 16] = totals[16*i +: 16] - sent[16*i +: 16];

  always_ff @(posedge src_clk) begin
    if (src_rst)
      send <= 1'b0;
    else
      send <= !busy && !send;

    if (counter_rst)
      sent <= '0;
    else if (send && !busy && !src_rst)
      sent <= totals;
  end

  cdc_handshake #(.WIDTH(LEVEL_BITS + 16 * COUNTERS)) link (
    .src_clk(src_clk), .src_rst(src_rst), .src_send(send), .src_data({levels, increments}),
    .src_busy(busy), .src_dropped(),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_valid(dst_valid), .dst_data(dst_data));

endmodule
