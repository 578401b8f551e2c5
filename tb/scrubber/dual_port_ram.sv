`timescale 1ns / 1ps

module dual_port_ram #(
  parameter int CODE_BITS = 22,
  parameter int ADDRESS_BITS = 5
) (
  input  logic                    clk,

  input  logic [ADDRESS_BITS-1:0] first_address,
  input  logic                    first_read,
  input  logic                    first_write,
  input  logic [CODE_BITS-1:0]    first_write_word,
  output logic [CODE_BITS-1:0]    first_read_word,

  input  logic [ADDRESS_BITS-1:0] second_address,
  input  logic                    second_read,
  input  logic                    second_write,
  input  logic [CODE_BITS-1:0]    second_write_word,
  output logic [CODE_BITS-1:0]    second_read_word,

  input  logic [CODE_BITS-1:0]    poison,
  input  logic [ADDRESS_BITS-1:0] upset_address,
  input  logic [CODE_BITS-1:0]    upset_mask,

  output logic                    double_write,
  output logic                    first_read_collision,
  output logic                    second_read_collision
);

  localparam int SIZE = 1 << ADDRESS_BITS;

  logic [CODE_BITS-1:0] words [SIZE];

  initial
    for (int i = 0; i < SIZE; i++)
      words[i] = '0;

  // collisions
  assign double_write = first_write && second_write && first_address == second_address;
  assign first_read_collision = first_read && second_write && first_address == second_address;
  assign second_read_collision = second_read && first_write && first_address == second_address;

  // a read of a word the other port writes returns poison, as a block ram returns undefined data
  always_ff @(posedge clk) begin
    if (first_read)
      first_read_word <= first_read_collision ? poison : words[first_address];
    if (second_read)
      second_read_word <= second_read_collision ? poison : words[second_address];

    // an upset lands after the writes of its clock
    for (int i = 0; i < SIZE; i++) begin
      logic [CODE_BITS-1:0] word;
      word = words[i];
      if (first_write && first_address == ADDRESS_BITS'(i))
        word = first_write_word;
      else if (second_write && second_address == ADDRESS_BITS'(i))
        word = second_write_word;
      if (upset_address == ADDRESS_BITS'(i))
        word ^= upset_mask;
      words[i] <= word;
    end
  end

endmodule
