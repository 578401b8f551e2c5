module secded_syndrome #(
  parameter int DATA_BITS = 29,
  localparam int CHECK_BITS = acq_pkg::secded_check_bits(DATA_BITS),
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS + 1
) (
  input  logic [CODE_BITS-1:0]  code,
  output logic [CHECK_BITS-1:0] syndrome,
  output logic                  parity
);

  always_comb begin
    syndrome = '0;
    for (int p = 1; p < CODE_BITS; p++)
      if (code[p])
        syndrome ^= CHECK_BITS'(p);
    parity = ^code;
  end

endmodule
