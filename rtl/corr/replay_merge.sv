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
  output logic ready_next,
  output logic finished
);

  localparam int BUFFER_WORDS = 4;
  localparam int HELD_SAMPLES = 11;

  // pass bookkeeping, triplicated, with the read enables of the next clock
  // formed ahead, so that one FIFO's empty flag never reaches the other's read
  typedef struct packed {
    logic active;
    logic from_b;
    logic read_a;
    logic read_b;
    logic [22:0] words_left;
    logic [2:0] reserved;
    logic drained;
  } bookkeeping_t;

  bookkeeping_t book, book_next;
  logic issue, pop;

  // word w comes from SRAM A when w is even
  assign replay_a_read = book.read_a && !replay_a_empty;
  assign replay_b_read = book.read_b && !replay_b_empty;
  assign issue = replay_a_read || replay_b_read;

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
    fetched_b <= book.from_b;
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

  logic [3:0] held_next;

  assign held_next = rst || start || stop ? 4'd0 : kept + (pop ? 4'd7 : 4'd0);

  always_ff @(posedge clk) begin
    held_count <= held_next;
    held <= joined;
  end

  assign samples = held[15:0];
  assign ready = held_count >= 4'd4;
  assign ready_next = held_next >= 4'd4;

  // pass bookkeeping
  // issue comes late from the FIFO empty flags and pop from the take, so the next bookkeeping is
  // formed for each of their values and they select among them last
  function automatic bookkeeping_t book_after(bookkeeping_t current, logic issued, logic popped);
    bookkeeping_t after;
    logic [2:0] reserved_after;
    logic more;
    after = current;
    reserved_after = current.reserved + 3'(issued) - 3'(popped);
    more = issued ? current.words_left != 23'd1 : current.words_left != '0;
    after.words_left = issued ? current.words_left - 1'b1 : current.words_left;
    after.from_b = current.from_b ^ issued;
    after.reserved = reserved_after;
    after.read_a = current.active && more && reserved_after != 3'(BUFFER_WORDS) && !after.from_b;
    after.read_b = current.active && more && reserved_after != 3'(BUFFER_WORDS) && after.from_b;
    after.drained = current.active && !more && reserved_after == '0;
    return after;
  endfunction

  bookkeeping_t book_issued, book_idle, book_issued_popped, book_idle_popped;

  assign book_issued = book_after(book, 1'b1, 1'b0);
  assign book_idle = book_after(book, 1'b0, 1'b0);
  assign book_issued_popped = book_after(book, 1'b1, 1'b1);
  assign book_idle_popped = book_after(book, 1'b0, 1'b1);

  always_comb begin
    if (stop) begin
      book_next = '0;
    end else if (start) begin
      book_next = '0;
      book_next.active = 1'b1;
      book_next.words_left = capture_words;
      book_next.read_a = capture_words != '0;
      book_next.drained = capture_words == '0;
    end else begin
      case ({issue, pop})
        2'b00: book_next = book_idle;
        2'b01: book_next = book_idle_popped;
        2'b10: book_next = book_issued;
        default: book_next = book_issued_popped;
      endcase
    end
  end

  voted_register #(.WIDTH($bits(bookkeeping_t))) bookkeeping (
    .clk,
    .rst,
    .d(book_next),
    .q(book)
  );

  // the end of the stream is formed ahead as drained, because the word count
  // comparison stood before the pass sequence and the replica step
  assign finished = book.drained && !ready;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      assert (book.drained == (book.active && book.words_left == '0 && book.reserved == '0))
        else $error("drained formed ahead differs");
`endif

endmodule
