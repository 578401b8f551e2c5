module snapshot_link #(
  parameter int LEVEL_BITS = 8,
  parameter int COUNTERS = 1,
  parameter bit SEND_IN_RESET = 1'b0
) (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_rst_next,
  input  logic [2:0] counter_source,
  input  logic [LEVEL_BITS-1:0] levels,
  input  logic [16*COUNTERS-1:0] totals,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_valid,
  output logic [LEVEL_BITS+16*COUNTERS-1:0] dst_data
);

  // the counters' reset, registered in three copies beside the link like every domain reset
  logic counter_rst, counter_rst_next;

  reset_copies counter_reset_copies (
    .clk(src_clk), .reset_in(counter_source), .rst(counter_rst), .rst_next(counter_rst_next)
  );

  // a link that sends in reset takes the counters' reset, so its snapshots go on through a reset of
  // its domain
  logic link_rst, link_rst_next;

  assign link_rst = SEND_IN_RESET ? counter_rst : src_rst;
  assign link_rst_next = SEND_IN_RESET ? counter_rst_next : src_rst_next;

  logic [2:0] send_copies;
  logic [2:0][16*COUNTERS-1:0] sent_copies;
  logic send_voted, busy, send_next, load_next;
  logic [16*COUNTERS-1:0] sent_voted, increments;

  assign send_voted = (send_copies[0] & send_copies[1]) | (send_copies[1] & send_copies[2])
                    | (send_copies[0] & send_copies[2]);
  assign sent_voted = (sent_copies[0] & sent_copies[1]) | (sent_copies[1] & sent_copies[2])
                    | (sent_copies[0] & sent_copies[2]);

  // counters travel as increments since the previous snapshot, so the receiver keeps its
  // totals through a reset of this domain, and sent is cleared with the counters themselves
  always_comb
    for (int i = 0; i < COUNTERS; i++)
      increments[16*i +: 16] = totals[16*i +: 16] - sent_voted[16*i +: 16];

  // a snapshot is sent only in a clock after busy was low, and busy can have risen since only
  // with the reset, so the handshake loads exactly when send is set outside the reset. Leaving
  // busy out keeps the synchronized acknowledge off the select of the counts.
  assign send_next = !link_rst && !busy && !send_voted;

  // the load of the counts is registered a clock ahead from the next send and the next reset, one
  // copy for each copy of the counts, so that no vote stands in front of their select
  assign load_next = send_next && !link_rst_next;

  for (genvar copy = 0; copy < 3; copy++) begin : snapshot_copy
    // verilator lint_off PROCASSINIT
    logic load = 1'b0;
    // verilator lint_on PROCASSINIT
    logic send;
    logic [16*COUNTERS-1:0] sent;

    (* keep *) always_ff @(posedge src_clk) begin
      send <= send_next;
      load <= load_next;
      sent <= counter_rst ? '0 : load ? totals : sent_voted;
    end

    assign send_copies[copy] = send;
    assign sent_copies[copy] = sent;
  end

  cdc_handshake #(.WIDTH(LEVEL_BITS + 16 * COUNTERS), .SEND_AHEAD(1'b1)) link (
    .src_clk(src_clk), .src_rst(link_rst), .src_send(send_voted), .src_send_next(send_next),
    .src_data({levels, increments}),
    .src_busy(busy), .src_dropped(),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_valid(dst_valid), .dst_data(dst_data));

endmodule
