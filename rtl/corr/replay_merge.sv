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
    logic last_word;
    logic no_words;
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

  // ready_next leaves out the reset, start and stop, in whose clocks the pass sequence never steps,
  // so that the command decode stays off the step registers
  assign ready_next = pop || kept >= 4'd4;

  // pass bookkeeping
  // issue comes late from the FIFO empty flags and pop from the take, so the next bookkeeping is
  // formed for each of their values and they select among them last
  function automatic bookkeeping_t book_after(bookkeeping_t current, logic issued, logic popped);
    bookkeeping_t after;
    logic [2:0] reserved_after;
    logic more;
    after = current;
    reserved_after = current.reserved + 3'(issued) - 3'(popped);
    more = issued ? !current.last_word : !current.no_words;
    after.words_left = issued ? current.words_left - 1'b1 : current.words_left;
    after.last_word = issued ? current.words_left == 23'd2 : current.last_word;
    after.no_words = issued ? current.last_word : current.no_words;
    after.from_b = current.from_b ^ issued;
    after.reserved = reserved_after;
    after.read_a = current.active && more && reserved_after != 3'(BUFFER_WORDS) && !after.from_b;
    after.read_b = current.active && more && reserved_after != 3'(BUFFER_WORDS) && after.from_b;
    after.drained = current.active && !more && reserved_after == '0;
    return after;
  endfunction

  // the four outcomes are kept apart in synthesis, the pop picks one for each issue value and the
  // late issue picks last, so that each passes one gate before the registers
  (* keep *) bookkeeping_t book_issued;
  (* keep *) bookkeeping_t book_idle;
  (* keep *) bookkeeping_t book_issued_popped;
  (* keep *) bookkeeping_t book_idle_popped;
  (* keep *) bookkeeping_t book_issued_next;
  (* keep *) bookkeeping_t book_idle_next;
  bookkeeping_t book_started;

  assign book_issued = book_after(book, 1'b1, 1'b0);
  assign book_idle = book_after(book, 1'b0, 1'b0);
  assign book_issued_popped = book_after(book, 1'b1, 1'b1);
  assign book_idle_popped = book_after(book, 1'b0, 1'b1);

  // the word count arrives with the pass command, a clock before the start, so its two tests are
  // registered on every clock and are steady when the start takes them
  logic capture_one, capture_none;

  always_ff @(posedge clk) begin
    capture_one <= capture_words == 23'd1;
    capture_none <= capture_words == '0;
  end

  always_comb begin
    book_started = '0;
    if (!stop) begin
      book_started.active = 1'b1;
      book_started.words_left = capture_words;
      book_started.last_word = capture_one;
      book_started.no_words = capture_none;
      book_started.read_a = !capture_none;
      book_started.drained = capture_none;
    end
  end

  assign book_issued_next = stop || start ? book_started : pop ? book_issued_popped : book_issued;
  assign book_idle_next = stop || start ? book_started : pop ? book_idle_popped : book_idle;

  assign book_next = issue ? book_issued_next : book_idle_next;

  voted_register #(.WIDTH($bits(bookkeeping_t))) bookkeeping (
    .clk,
    .rst,
    .d(book_next),
    .q(book)
  );

  // the end of the stream is formed ahead as drained, because the word count
  // comparison stood before the pass sequence and the replica step. The word
  // count's last two values are flags formed ahead for the same reason, so that
  // no comparison of the count stands behind the FIFO empty flags
  assign finished = book.drained && !ready;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && start)
      assert (capture_one == (capture_words == 23'd1) && capture_none == (capture_words == '0))
        else $error("word count tests registered ahead differ");

  always_ff @(posedge clk)
    if (!rst)
      assert (book.drained == (book.active && book.words_left == '0 && book.reserved == '0)
              && (!book.active || (book.last_word == (book.words_left == 23'd1)
                                   && book.no_words == (book.words_left == '0))))
        else $error("bookkeeping formed ahead differs");
`endif

endmodule
