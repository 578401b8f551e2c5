module code_ram (
  input  logic clk,
  input  logic [8:0] address,
  input  logic write,
  input  logic [38:0] write_word,
  output logic [38:0] read_word,
  input  logic [8:0] scrub_address,
  input  logic scrub_read,
  input  logic scrub_write,
  input  logic [38:0] scrub_write_word,
  output logic [38:0] scrub_read_word
);

  // the scrubber keeps the two ports off one word whenever either writes, so no collision logic is built
  (* ram_style = "block", no_rw_check *) logic [38:0] memory [512];

  // functional port
  always_ff @(posedge clk) begin
    if (write)
      memory[address] <= write_word;
    read_word <= memory[address];
  end

  // scrub port
  always_ff @(posedge clk) begin
    if (scrub_write)
      memory[scrub_address] <= scrub_write_word;
    if (scrub_read)
      scrub_read_word <= memory[scrub_address];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    assert (!(scrub_write && address == scrub_address)) else $error("scrub write-back on the functional word");
  end
`endif

endmodule
