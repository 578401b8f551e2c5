module command_port #(
  parameter int WIDTH = 8,
  parameter int ECHO_DELAY = 4
) (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic src_busy,
  output logic src_dropped,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_valid,
  output logic [WIDTH-1:0] dst_data,
  output logic [1:0] tag_echo
);

  logic [ECHO_DELAY-1:0] delivered;
  logic arrived;

  cdc_handshake #(.WIDTH(WIDTH)) link (
    .src_clk(src_clk), .src_rst(src_rst), .src_send(src_send), .src_data(src_data),
    .src_busy(src_busy), .src_dropped(src_dropped),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_valid(arrived), .dst_data(dst_data));

  // the command is registered before it fans out into the unit, so the reset
  // vote and the handshake stay off the unit's paths. The data are held until
  // the next request, many cycles later.
  always_ff @(posedge dst_clk)
    if (dst_rst)
      dst_valid <= 1'b0;
    else
      dst_valid <= arrived;

  // the tag in the top bits is echoed only after the unit has had time to respond,
  // so a snapshot carrying it never shows the state from before the command
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      delivered <= '0;
      tag_echo <= 2'd0;
    end else begin
      delivered <= {delivered[ECHO_DELAY-2:0], dst_valid};
      if (delivered[ECHO_DELAY-1])
        tag_echo <= dst_data[WIDTH-1 -: 2];
    end
  end

endmodule
