module secded_encode #(
  parameter int DATA_BITS = 29,
  localparam int CHECK_BITS = acq_pkg::secded_check_bits(DATA_BITS),
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS + 1
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  always_comb begin
    logic [CODE_BITS-1:0] word;
    int next;

    // data bits
    word = '0;
    next = 0;
    for (int p = 3; p < CODE_BITS; p++)
      if ((p & (p - 1)) != 0) begin
        word[p] = data[next];
        next++;
      end

    // check bits
    for (int i = 0; i < CHECK_BITS; i++)
      for (int p = 3; p < CODE_BITS; p++)
        if ((p & (p - 1)) != 0 && ((p >> i) & 1) != 0)
          word[1 << i] ^= word[p];

    word[0] = ^word[CODE_BITS-1:1];
    code = word;
  end

endmodule
