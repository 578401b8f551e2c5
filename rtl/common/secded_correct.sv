module secded_correct #(
  parameter int DATA_BITS = 29,
  localparam int CHECK_BITS = acq_pkg::secded_check_bits(DATA_BITS),
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS + 1
) (
  input  logic [CODE_BITS-1:0]  code,
  input  logic [CHECK_BITS-1:0] syndrome,
  input  logic                  parity,
  output logic [DATA_BITS-1:0]  data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  always_comb begin
    logic [CODE_BITS-1:0] word;
    int next;

    // a single flip is corrected only when the syndrome names a real position
    word = code;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (parity) begin
      if (int'(syndrome) < CODE_BITS) begin
        corrected = 1'b1;
        for (int p = 1; p < CODE_BITS; p++)
          if (int'(syndrome) == p)
            word[p] = ~code[p];
      end else
        uncorrectable = 1'b1;
    end else if (syndrome != '0)
      uncorrectable = 1'b1;

    data = '0;
    next = 0;
    for (int p = 3; p < CODE_BITS; p++)
      if ((p & (p - 1)) != 0) begin
        data[next] = word[p];
        next++;
      end
  end

endmodule
