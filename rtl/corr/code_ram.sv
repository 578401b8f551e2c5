module code_ram (
  input  logic clk,
  input  logic [8:0] address,
  input  logic write,
  input  logic [38:0] write_word,
  output logic [38:0] read_word
);

  logic [38:0] memory [acq_pkg::CODE_WORDS];

  always_ff @(posedge clk) begin
    if (write)
      memory[address] <= write_word;
    read_word <= memory[address];
  end

endmodule
