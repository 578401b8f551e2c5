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

  // load sequence, triplicated, because a wrong chip count or generator state
  // would spoil the code of every later pass
  typedef struct packed {
    logic running;
    logic ready;
    logic complete;
    logic write;
    // bit 12 is stage 1 and bit 0 is stage 13
    logic [12:0] g1;
    logic [12:0] g2;
    logic [13:0] chip;
    logic [31:0] word;
    logic [8:0] address;
  } load_t;

  load_t load_state, load_next;
  logic code_chip;
  logic [38:0] encoded;

  assign code_chip = load_state.chip < 14'(CHIPS) ? load_state.g1[0] ^ load_state.g2[0] : 1'b0;

  always_comb begin
    load_next = load_state;
    load_next.write = load_state.complete;
    load_next.complete = load_state.running && load_state.chip[4:0] == 5'd31;
    if (load) begin
      load_next.running = 1'b1;
      load_next.ready = 1'b0;
    end else if (load_state.running && load_state.chip == 14'(32 * acq_pkg::CODE_WORDS - 1)) begin
      load_next.running = 1'b0;
    end else if (load_state.write && !load_state.running) begin
      load_next.ready = 1'b1;
    end

    if (load) begin
      load_next.g1 = '1;
      load_next.g2 = g2_init;
      load_next.chip = '0;
    end else if (load_state.running) begin
      load_next.g1 = load_state.chip == 14'(G1_PERIOD - 1) ? '1
                   : {load_state.g1[12] ^ load_state.g1[10] ^ load_state.g1[9] ^ load_state.g1[0], load_state.g1[12:1]};
      load_next.g2 = {load_state.g2[12] ^ load_state.g2[8] ^ load_state.g2[7] ^ load_state.g2[6] ^ load_state.g2[4]
                      ^ load_state.g2[3] ^ load_state.g2[1] ^ load_state.g2[0], load_state.g2[12:1]};
      load_next.chip = load_state.chip + 1'b1;
      load_next.word = {code_chip, load_state.word[31:1]};
    end

    if (load_state.complete)
      load_next.address = 9'((load_state.chip - 1'b1) >> 5);
  end

  voted_register #(.WIDTH($bits(load_t))) load_sequence (
    .clk,
    .rst,
    .d(load_next),
    .q(load_state)
  );

  assign ready = load_state.ready;
  assign write = load_state.write;
  assign address = load_state.address;

  // a word is written two clocks after its last chip, and chips past 10,229
  // are zero
  always_ff @(posedge clk)
    if (load_state.complete)
      write_word <= encoded;

  secded_encode #(.DATA_BITS(32)) word_encode (
    .data(load_state.word),
    .code(encoded)
  );

endmodule
