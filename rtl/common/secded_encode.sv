module secded_encode #(
  parameter int DATA_BITS = 29,
  localparam int CHECK_BITS = acq_pkg::secded_check_bits(DATA_BITS),
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS + 1
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  // data positions covered by check bit i, and those with an even count of set bits
  function automatic logic [CODE_BITS-1:0] check_mask(int check_index);
    logic [CODE_BITS-1:0] mask;
    for (int p = 0; p < CODE_BITS; p++)
      mask[p] = p >= 3 && (p & (p - 1)) != 0 && ((p >> check_index) & 1) != 0;
    return mask;
  endfunction

  function automatic logic [CODE_BITS-1:0] parity_mask();
    logic [CODE_BITS-1:0] mask;
    for (int p = 0; p < CODE_BITS; p++)
      mask[p] = p >= 3 && (p & (p - 1)) != 0 && !(^p);
    return mask;
  endfunction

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

    // check bits, each one reduction so that synthesis builds a balanced tree rather than a chain
    for (int i = 0; i < CHECK_BITS; i++)
      word[1 << i] = ^(word & check_mask(i));

    // overall parity straight from the data bits, since a data bit whose position has an odd bit
    // count cancels against its check bits, and the tree is then half as wide and not behind them
    word[0] = ^(word & parity_mask());
    code = word;
  end

endmodule
