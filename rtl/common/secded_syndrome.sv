module secded_syndrome #(
  parameter int DATA_BITS = 29,
  localparam int CHECK_BITS = acq_pkg::secded_check_bits(DATA_BITS),
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS + 1
) (
  input  logic [CODE_BITS-1:0]  code,
  output logic [CHECK_BITS-1:0] syndrome,
  output logic                  parity
);

  // positions whose number has bit i set
  function automatic logic [CODE_BITS-1:0] position_mask(int check_index);
    logic [CODE_BITS-1:0] mask;
    for (int p = 0; p < CODE_BITS; p++)
      mask[p] = ((p >> check_index) & 1) != 0;
    return mask;
  endfunction

  // each bit is one reduction, which synthesis builds as a balanced tree rather than a chain
  always_comb begin
    for (int i = 0; i < CHECK_BITS; i++)
      syndrome[i] = ^(code & position_mask(i));
    parity = ^code;
  end

endmodule
