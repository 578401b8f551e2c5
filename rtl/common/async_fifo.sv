module async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_level,
  output logic                  wr_in_reset,
  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic                  rd_in_reset
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // reset unit, holding both sides until both handshakes are idle again
  logic wr_request, wr_request_rd, wr_request_acknowledge, wr_request_acknowledge_wr;
  logic rd_request, rd_request_wr, rd_request_acknowledge, rd_request_acknowledge_rd;

  sync_bit wr_request_sync (.clk(rd_clk), .d(wr_request), .q(wr_request_rd));
  sync_bit wr_acknowledge_sync (.clk(wr_clk), .d(wr_request_acknowledge), .q(wr_request_acknowledge_wr));
  sync_bit rd_request_sync (.clk(wr_clk), .d(rd_request), .q(rd_request_wr));
  sync_bit rd_acknowledge_sync (.clk(rd_clk), .d(rd_request_acknowledge), .q(rd_request_acknowledge_rd));

  always_ff @(posedge wr_clk) begin
    if (wr_rst && !wr_request_acknowledge_wr)
      wr_request <= 1'b1;
    else if (!wr_rst && wr_request_acknowledge_wr)
      wr_request <= 1'b0;

    if (wr_rst)
      rd_request_acknowledge <= 1'b0;
    else
      rd_request_acknowledge <= rd_request_wr;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst && !rd_request_acknowledge_rd)
      rd_request <= 1'b1;
    else if (!rd_rst && rd_request_acknowledge_rd)
      rd_request <= 1'b0;

    if (rd_rst)
      wr_request_acknowledge <= 1'b0;
    else
      wr_request_acknowledge <= wr_request_rd;
  end

  assign wr_in_reset = wr_rst | wr_request | wr_request_acknowledge_wr | rd_request_wr | rd_request_acknowledge;
  assign rd_in_reset = rd_rst | rd_request | rd_request_acknowledge_rd | wr_request_rd | wr_request_acknowledge;

  // write side
  logic [DEPTH_LOG2:0] wr_pointer, wr_gray, rd_gray_wr, rd_pointer_wr;
  logic [DEPTH_LOG2:0] rd_gray_wr_meta;

  assign wr_level = wr_pointer - rd_pointer_wr;
  assign wr_full = wr_in_reset | wr_level[DEPTH_LOG2];

  always_ff @(posedge wr_clk) begin
    if (wr_in_reset) begin
      wr_pointer <= '0;
      wr_gray <= '0;
      rd_pointer_wr <= '0;
    end else begin
      if (wr_en && !wr_full) begin
        wr_pointer <= wr_pointer + 1'b1;
        wr_gray <= to_gray(wr_pointer + 1'b1);
      end
      rd_pointer_wr <= from_gray(rd_gray_wr);
    end
  end

  always_ff @(posedge wr_clk)
    if (wr_en && !wr_full)
      memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;

  // read side
  logic [DEPTH_LOG2:0] rd_pointer, rd_gray, wr_gray_rd, wr_pointer_rd;
  logic [DEPTH_LOG2:0] wr_gray_rd_meta;

  assign rd_empty = rd_in_reset | (rd_pointer == wr_pointer_rd);

  always_ff @(posedge rd_clk) begin
    if (rd_in_reset) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      wr_pointer_rd <= '0;
    end else begin
      if (rd_en && !rd_empty) begin
        rd_pointer <= rd_pointer + 1'b1;
        rd_gray <= to_gray(rd_pointer + 1'b1);
      end
      wr_pointer_rd <= from_gray(wr_gray_rd);
    end
  end

  (* cdc = "held" *) always_ff @(posedge rd_clk)
    if (rd_en && !rd_empty)
      rd_data <= memory[rd_pointer[DEPTH_LOG2-1:0]];

  // pointer synchronizers
  (* cdc = "gray" *) always_ff @(posedge wr_clk)
    rd_gray_wr_meta <= rd_gray;

  always_ff @(posedge wr_clk)
    rd_gray_wr <= rd_gray_wr_meta;

  (* cdc = "gray" *) always_ff @(posedge rd_clk)
    wr_gray_rd_meta <= wr_gray;

  always_ff @(posedge rd_clk)
    wr_gray_rd <= wr_gray_rd_meta;

endmodule
