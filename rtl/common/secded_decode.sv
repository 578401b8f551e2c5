module secded_decode #(
  parameter int DATA_BITS = 29,
  localparam int CHECK_BITS = acq_pkg::secded_check_bits(DATA_BITS),
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS + 1
) (
  input  logic [CODE_BITS-1:0] code,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  logic [CHECK_BITS-1:0] syndrome;
  logic parity;

  secded_syndrome #(.DATA_BITS(DATA_BITS)) check (.code, .syndrome, .parity);

  secded_correct #(.DATA_BITS(DATA_BITS)) correct (.code, .syndrome, .parity, .data, .corrected, .uncorrectable);

endmodule
