module io_in_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pin,
  output logic [WIDTH-1:0] q
);

  // sampled on the falling edge, half a period from the rising edge on which the front end launches
  // the attributes keep the register in the I/O cell, whose own clock inverter takes the edge
  (* syn_useioff, ioff_dir = "input" *)
  always_ff @(negedge clk)
    q <= pin;

endmodule
