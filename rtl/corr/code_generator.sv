module code_generator (
  input  logic clk,
  input  logic rst,
  input  logic load,
  input  logic [12:0] g2_init,
  output logic ready,
  output logic [8:0] address,
  output logic write,
  output logic [38:0] write_word
);

  localparam int CHIPS = acq_pkg::CODE_CHIPS;
  localparam int G1_PERIOD = 8190;

  // bit 12 is stage 1 and bit 0 is stage 13
  logic [12:0] g1, g2;
  logic [13:0] chip;
  logic [31:0] word;
  logic running, complete;
  logic [38:0] encoded;

  logic code_chip;
  assign code_chip = chip < 14'(CHIPS) ? g1[0] ^ g2[0] : 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      ready <= 1'b0;
      complete <= 1'b0;
      write <= 1'b0;
    end else begin
      write <= complete;
      complete <= running && chip[4:0] == 5'd31;
      if (load) begin
        running <= 1'b1;
        ready <= 1'b0;
      end else if (running && chip == 14'(32 * acq_pkg::CODE_WORDS - 1)) begin
        running <= 1'b0;
      end else if (write && !running) begin
        ready <= 1'b1;
      end
    end

    if (load) begin
      g1 <= '1;
      g2 <= g2_init;
      chip <= '0;
    end else if (running) begin
      g1 <= chip == 14'(G1_PERIOD - 1) ? '1 : {g1[12] ^ g1[10] ^ g1[9] ^ g1[0], g1[12:1]};
      g2 <= {g2[12] ^ g2[8] ^ g2[7] ^ g2[6] ^ g2[4] ^ g2[3] ^ g2[1] ^ g2[0], g2[12:1]};
      chip <= chip + 1'b1;
      word <= {code_chip, word[31:1]};
    end

    // a word is written two clocks after its last chip, and chips past 10,229
    // are zero
    if (complete) begin
      write_word <= encoded;
      address <= 9'((chip - 1'b1) >> 5);
    end
  end

  secded_encode #(.DATA_BITS(32)) word_encode (
    .data(word),
    .code(encoded)
  );

endmodule
