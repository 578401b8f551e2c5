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

  logic pending, send, busy;
  logic [WIDTH-1:0] payload;

  // one event is held until the link is free, and a later one replaces it
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      pending <= 1'b0;
      send <= 1'b0;
    end else begin
      send <= 1'b0;
      if (event_valid) begin
        pending <= 1'b1;
        payload <= event_data;
      end else if (pending && !busy && !send) begin
        pending <= 1'b0;
        send <= 1'b1;
      end
    end
  end

  cdc_handshake #(.WIDTH(WIDTH)) link (
    .src_clk(src_clk), .src_rst(src_rst), .src_send(send), .src_data(payload),
    .src_busy(busy), .src_dropped(),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_valid(dst_valid), .dst_data(dst_data));

endmodule
