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

  logic [2:0] send_copies;
  logic [2:0][16*COUNTERS-1:0] sent_copies;
  logic send_voted, busy, send_next;
  logic [16*COUNTERS-1:0] sent_voted, sent_next, increments, increments_held, totals_held;

  assign send_voted = (send_copies[0] & send_copies[1]) | (send_copies[1] & send_copies[2])
                    | (send_copies[0] & send_copies[2]);
  assign sent_voted = (sent_copies[0] & sent_copies[1]) | (sent_copies[1] & sent_copies[2])
                    | (sent_copies[0] & sent_copies[2]);

  // counters travel as increments since the previous snapshot, so the receiver keeps its
  // totals through a reset of this domain, and sent is cleared with the counters themselves
  always_comb
    for (int i = 0; i < COUNTERS; i++)
      increments[16*i +: 16] = totals[16*i +: 16] - sent_voted[16*i +: 16];

  // the increments and the totals they were formed from are registered, so that the subtraction
  // ends in registers and no send, request or sent count reaches the payload through it. A send
  // takes the increments of the clock before and records the totals of that clock as sent; sent
  // has not changed in between, because two sends are at least two clocks apart and a send
  // never follows a clock of counter reset, in which both registers still hold the old counts.
  voted_register #(.WIDTH(16 * COUNTERS)) increments_register (
    .clk(src_clk), .rst(1'b0), .d(increments), .q(increments_held)
  );
  voted_register #(.WIDTH(16 * COUNTERS)) totals_register (
    .clk(src_clk), .rst(1'b0), .d(totals), .q(totals_held)
  );

  // a snapshot is sent only in a clock after busy was low, and busy can have risen since only
  // with the reset, so the handshake loads exactly when send is set outside the reset. Leaving
  // busy out keeps the synchronized acknowledge off the select of the counts.
  assign send_next = !src_rst && !counter_rst && !busy && !send_voted;
  assign sent_next = counter_rst ? '0 : (send_voted && !src_rst) ? totals_held : sent_voted;

  for (genvar copy = 0; copy < 3; copy++) begin : snapshot_copy
    logic send;
    logic [16*COUNTERS-1:0] sent;

    (* keep *) always_ff @(posedge src_clk) begin
      send <= send_next;
      sent <= sent_next;
    end

    assign send_copies[copy] = send;
    assign sent_copies[copy] = sent;
  end

  // checked in the Verilator simulation only, so that its register stays out of the upset
  // campaign's netlist
`ifdef VERILATOR
  logic [16*COUNTERS-1:0] sent_before;

  always_ff @(posedge src_clk) begin
    sent_before <= sent_voted;
    if (send_voted && !src_rst)
      assert (sent_voted == sent_before && increments_held == totals_held - sent_voted)
        else $error("snapshot increments formed ahead differ");
  end
`endif

  cdc_handshake #(.WIDTH(LEVEL_BITS + 16 * COUNTERS)) link (
    .src_clk(src_clk), .src_rst(src_rst), .src_send(send_voted), .src_data({levels, increments_held}),
    .src_busy(busy), .src_dropped(),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_valid(dst_valid), .dst_data(dst_data));

endmodule
