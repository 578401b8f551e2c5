module event_link #(
  parameter int WIDTH = 8
) (
  input  logic src_clk,
  input  logic src_rst,
  input  logic event_valid,
  input  logic [WIDTH-1:0] event_data,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic pending_voted, send_voted, busy;
  logic pending_next, send_next, release_event;
  logic [WIDTH-1:0] payload_voted, payload_next;

  // one event is held until the link is free, and a later one replaces it
  assign release_event = !event_valid && pending_voted && !busy && !send_voted;
  assign pending_next = !src_rst && (event_valid || (pending_voted && !release_event));
  assign send_next = !src_rst && release_event;
  assign payload_next = (!src_rst && event_valid) ? event_data : payload_voted;

  voted_register #(.WIDTH(1)) pending_register (.clk(src_clk), .rst(1'b0), .d(pending_next), .q(pending_voted));
  voted_register #(.WIDTH(1)) send_register (.clk(src_clk), .rst(1'b0), .d(send_next), .q(send_voted));
  voted_register #(.WIDTH(WIDTH)) payload_register (.clk(src_clk), .rst(1'b0), .d(payload_next), .q(payload_voted));

  cdc_handshake #(.WIDTH(WIDTH)) link (
    .src_clk(src_clk), .src_rst(src_rst), .src_send(send_voted), .src_data(payload_voted),
    .src_busy(busy), .src_dropped(),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_valid(dst_valid), .dst_data(dst_data));

endmodule
