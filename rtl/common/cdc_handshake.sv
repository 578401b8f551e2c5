module cdc_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_dropped,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             check;
  logic [WIDTH-1:0] payload;
  logic             acknowledge_src;
  logic             taken_src;
  logic [2:0]       request_dst;

  // the handshake itself is never reset, so a request always runs to its
  // acknowledge and is neither torn nor delivered twice. A destination in reset
  // still answers and reports the request as not taken.
  // verilator lint_off PROCASSINIT
  logic             request = 1'b0;
  logic             acknowledge = 1'b0;
  logic             taken = 1'b0;
  // verilator lint_on PROCASSINIT

  // source side
  assign src_busy = src_rst | request | check | acknowledge_src;

  always_ff @(posedge src_clk) begin
    if (src_send && !src_busy)
      request <= 1'b1;
    else if (acknowledge_src)
      request <= 1'b0;
  end

  always_ff @(posedge src_clk)
    if (src_rst) begin
      check <= 1'b0;
      src_dropped <= 1'b0;
    end else begin
      check <= request & acknowledge_src;
      src_dropped <= check & ~taken_src;
    end

  always_ff @(posedge src_clk)
    if (src_send && !src_busy)
      payload <= src_data;

  sync_bit acknowledge_sync (.clk(src_clk), .d(acknowledge), .q(acknowledge_src));
  sync_bit taken_sync (.clk(src_clk), .d(taken), .q(taken_src));

  // destination side
  (* cdc = "sync" *) always_ff @(posedge dst_clk)
    request_dst <= {request_dst[1:0], request};

  (* cdc = "held" *) always_ff @(posedge dst_clk)
    if (request_dst[1] && !request_dst[2] && !acknowledge)
      dst_data <= payload;

  assign dst_valid = request_dst[2] & ~acknowledge & ~dst_rst;

  always_ff @(posedge dst_clk) begin
    acknowledge <= request_dst[2];
    if (request_dst[2] && !acknowledge)
      taken <= ~dst_rst;
  end

endmodule
