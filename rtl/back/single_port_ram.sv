module single_port_ram #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 512
) (
  input  logic clk,
  input  logic write,
  input  logic read,
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  (* ram_style = "block" *) logic [WIDTH-1:0] words [DEPTH];

  always_ff @(posedge clk) begin
    if (write) begin
      words[address] <= write_data;
    end else if (read) begin
      read_data <= words[address];
    end
  end

endmodule
