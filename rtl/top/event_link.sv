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

  logic [2:0] pending_copies, send_copies;
  logic [2:0][WIDTH-1:0] payload_copies;
  logic pending_voted, send_voted, busy;
  logic pending_next, send_next, release_event;
  logic [WIDTH-1:0] payload_voted, payload_next;

  assign pending_voted = (pending_copies[0] & pending_copies[1]) | (pending_copies[1] & pending_copies[2])
                       | (pending_copies[0] & pending_copies[2]);
  assign send_voted = (send_copies[0] & send_copies[1]) | (send_copies[1] & send_copies[2])
                    | (send_copies[0] & send_copies[2]);
  assign payload_voted = (payload_copies[0] & payload_copies[1]) | (payload_copies[1] & payload_copies[2])
                       | (payload_copies[0] & payload_copies[2]);

  // one event is held until the link is free, and a later one replaces it
  assign release_event = !event_valid && pending_voted && !busy && !send_voted;
  assign pending_next = !src_rst && (event_valid || (pending_voted && !release_event));
  assign send_next = !src_rst && release_event;
  assign payload_next = (!src_rst && event_valid) ? event_data : payload_voted;

  for (genvar copy = 0; copy < 3; copy++) begin : event_copy
    logic pending, send;
    logic [WIDTH-1:0] payload;

    (* keep *) always_ff @(posedge src_clk) begin
      pending <= pending_next;
      send <= send_next;
      payload <= payload_next;
    end

    assign pending_copies[copy] = pending;
    assign send_copies[copy] = send;
    assign payload_copies[copy] = payload;
  end

  cdc_handshake #(.WIDTH(WIDTH)) link (
    .src_clk(src_clk), .src_rst(src_rst), .src_send(send_voted), .src_send_next(1'b0), .src_data(payload_voted),
    .src_busy(busy), .src_dropped(),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_valid(dst_valid), .dst_data(dst_data));

endmodule
