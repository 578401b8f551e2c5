module bank_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic clk,
  input  logic write,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic read,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  // every user keeps reads and writes of one address in separate clocks, so no collision logic is built
  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] words [DEPTH];

  always_ff @(posedge clk) begin
    if (write) begin
      words[write_address] <= write_data;
    end
    if (read) begin
      read_data <= words[read_address];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    assert (!(write && read && write_address == read_address)) else $error("read and write of one address");
  end
`endif

endmodule
