module replay_merge (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic stop,
  input  logic [22:0] capture_words,
  input  logic [35:0] replay_a_data,
  input  logic replay_a_empty,
  output logic replay_a_read,
  input  logic [35:0] replay_b_data,
  input  logic replay_b_empty,
  output logic replay_b_read,
  input  logic take,
  output logic [15:0] samples,
  output logic ready,
  output logic finished
);

  localparam int BUFFER_WORDS = 4;
  localparam int HELD_SAMPLES = 11;

  logic active;
  logic [22:0] words, words_issued;
  logic [2:0] reserved;
  logic issue, from_b;

  // word w comes from SRAM A when w is even
  assign from_b = words_issued[0];
  assign issue = active && words_issued != words && reserved != 3'(BUFFER_WORDS)
              && !(from_b ? replay_b_empty : replay_a_empty);
  assign replay_a_read = issue && !from_b;
  assign replay_b_read = issue && from_b;

  // read data, raw register, decode
  logic fetched, fetched_b, raw_valid;
  logic [35:0] raw;
  logic [28:0] decoded;
  logic decode_corrected, decode_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst || start || stop) begin
      fetched <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      fetched <= issue;
      raw_valid <= fetched;
    end
    fetched_b <= from_b;
    raw <= fetched_b ? replay_b_data : replay_a_data;
  end

  // corrected and uncorrectable words are counted on the SRAM side
  secded_decode #(.DATA_BITS(acq_pkg::WORD_DATA)) word_decode (
    .code(raw),
    .data(decoded),
    .corrected(decode_corrected),
    .uncorrectable(decode_uncorrectable)
  );

  // word buffer
  logic [27:0] buffer [BUFFER_WORDS];
  logic [1:0] write_pointer, read_pointer;
  logic [2:0] buffered;
  logic pop;

  always_ff @(posedge clk) begin
    if (rst || start || stop) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffered <= '0;
    end else begin
      if (raw_valid)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      buffered <= buffered + 3'(raw_valid) - 3'(pop);
    end
    if (raw_valid)
      buffer[write_pointer] <= decoded[27:0];
  end

  // gearbox, where four samples leave from the head on take and a word of
  // seven joins behind the rest when at most four remain
  logic [4*HELD_SAMPLES-1:0] held, shifted, joined;
  logic [3:0] held_count, kept;
  logic [27:0] head_word;

  always_comb begin
    kept = take ? held_count - 4'd4 : held_count;
    shifted = take ? held >> 16 : held;
    pop = buffered != '0 && kept <= 4'd4;
    head_word = buffer[read_pointer];
    joined = shifted;
    if (pop)
      for (int first_slot = 0; first_slot <= 4; first_slot++)
        if (kept == 4'(first_slot))
          joined[4 * first_slot +: 28] = head_word;
  end

  always_ff @(posedge clk) begin
    if (rst || start || stop)
      held_count <= '0;
    else
      held_count <= kept + (pop ? 4'd7 : 4'd0);
    held <= joined;
  end

  assign samples = held[15:0];
  assign ready = held_count >= 4'd4;

  // pass bookkeeping
  always_ff @(posedge clk) begin
    if (rst || stop) begin
      active <= 1'b0;
      words_issued <= '0;
      reserved <= '0;
    end else if (start) begin
      active <= 1'b1;
      words <= capture_words;
      words_issued <= '0;
      reserved <= '0;
    end else begin
      if (issue)
        words_issued <= words_issued + 1'b1;
      reserved <= reserved + 3'(issue) - 3'(pop);
    end
  end

  assign finished = active && words_issued == words && reserved == '0 && !ready;

endmodule
