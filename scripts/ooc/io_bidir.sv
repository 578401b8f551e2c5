module io_bidir #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] out_data,
  input  logic [WIDTH-1:0] out_enable_n,
  output logic [WIDTH-1:0] in_data,
  inout  wire  [WIDTH-1:0] pin
);

  logic [WIDTH-1:0] out_q;
  logic [WIDTH-1:0] drive;

  always_ff @(posedge clk) begin
    out_q <= out_data;
    drive <= ~out_enable_n;
    in_data <= pin;
  end

  // a fabric tristate has no cell outside an I/O tile, so the pin is driven low while released
  assign pin = out_q & drive;

endmodule
