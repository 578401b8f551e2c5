module io_bidir #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] out_data,
  input  logic [WIDTH-1:0] out_enable_n,
  output logic [WIDTH-1:0] in_data,
  inout  wire  [WIDTH-1:0] pin
);

`ifdef SYNTHESIS
  for (genvar i = 0; i < WIDTH; i++) begin : bit_cell
    logic out_q, tristate_q, in_d;

    OFS1P3BX out_register (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(out_data[i]), .Q(out_q));
    OFS1P3BX tristate_register (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(out_enable_n[i]), .Q(tristate_q));
    IFS1P3BX in_register (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(in_d), .Q(in_data[i]));
    BB buffer (.I(out_q), .T(tristate_q), .O(in_d), .B(pin[i]));
  end
`else
  logic [WIDTH-1:0] out_q;
  logic [WIDTH-1:0] drive;

  always_ff @(posedge clk) begin
    out_q <= out_data;
    drive <= ~out_enable_n;
    in_data <= pin;
  end

  for (genvar i = 0; i < WIDTH; i++) begin : bit_drive
    assign pin[i] = drive[i] ? out_q[i] : 1'bz;
  end
`endif

endmodule
