`timescale 1ns / 1ps

module fifo_reset_bench #(
  parameter NAME = "fifo",
  parameter int WIDTH = 20,
  parameter int DEPTH_LOG2 = 3,
  parameter int COPIES = 1,
  parameter int STREAM = 0,
  parameter real WRITE_SHORTEST = 6.0,
  parameter real WRITE_LONGEST = 7.0,
  parameter real READ_SHORTEST = 9.0,
  parameter real READ_LONGEST = 11.0,
  parameter real PHASE = 1000.0,
  parameter real RESET_INTERVAL = 2000.0,
  parameter real RUN_TIME = 100000.0
) ();

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int NUMBER_BITS = 20;
  localparam int HISTORY = 6;
  localparam int HANDSHAKE_CLOCKS = 64;

  // a pointer change reaches the other side's flags and level through two synchronizer stages, the
  // registered vote, the registered comparison and the registered flag, so a sample at edge n
  // reflects exactly the changes made before edge n - 5, or before edge n - 6 where the voted first
  // stage took its input a clock late
  localparam int LAG = 5;

  // the comparisons behind the first two empty flags after a reset are formed while the side is
  // held, so rd_empty stays set for three clocks after it leaves reset
  localparam int EMPTY_SETTLE = 3;

  // synchronizers, named by the copy registers that take the other side's signal
  localparam int READ_GRAY = 0, READ_REQUEST = 1, WRITE_ACKNOWLEDGE = 2;
  localparam int WRITE_GRAY = 3, WRITE_REQUEST = 4, READ_ACKNOWLEDGE = 5;
  localparam int KINDS = 6;

  function automatic string synchronizer_name(input int kind);
    case (kind)
      READ_GRAY: return "write_copy.read_gray_meta";
      READ_REQUEST: return "write_copy.read_request_sync";
      WRITE_ACKNOWLEDGE: return "write_copy.write_acknowledge_sync";
      WRITE_GRAY: return "read_copy.write_gray_meta";
      WRITE_REQUEST: return "read_copy.write_request_sync";
      default: return "read_copy.read_acknowledge_sync";
    endcase
  endfunction

  // random streams
  localparam int CLOCKS = 0, WRITES = 1, READS = 2, RESETS = 3, SKEWS = 4, TRAFFIC = 5;

  logic [31:0] streams [6];
  logic seeded = 0;

  function automatic int below(input int stream, input int limit);
    logic [31:0] state;
    state = streams[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    streams[stream] = state;
    return state % limit;
  endfunction

  function automatic real fraction(input int stream);
    return $itor(below(stream, 1 << 24)) / 16777216.0;
  endfunction

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int i = 0; i < 6; i++)
      streams[i] = 32'h85EBCA6B * (seed * 64 + STREAM * 8 + i + 1);
    for (int i = 0; i < 6; i++)
      void'(below(i, 2));
    seeded = 1;
  end

  // drifting clocks, stopped at the end of the run so that the other benches run alone
  logic finished = 0;
  logic wr_clk = 0;
  logic rd_clk = 0;
  real write_period, write_drift, read_period, read_drift;

  initial begin
    wait (seeded);
    write_period = WRITE_SHORTEST + (WRITE_LONGEST - WRITE_SHORTEST) * fraction(CLOCKS);
    write_drift = (WRITE_LONGEST - WRITE_SHORTEST) / (1000.0 + below(CLOCKS, 4000));
    while (!finished) begin
      #(write_period / 2.0) wr_clk = 1;
      #(write_period / 2.0) wr_clk = 0;
      write_period += write_drift;
      if (write_period > WRITE_LONGEST || write_period < WRITE_SHORTEST)
        write_drift = -write_drift;
    end
  end

  initial begin
    wait (seeded);
    read_period = READ_SHORTEST + (READ_LONGEST - READ_SHORTEST) * fraction(CLOCKS);
    read_drift = -(READ_LONGEST - READ_SHORTEST) / (1000.0 + below(CLOCKS, 4000));
    #(read_period * fraction(CLOCKS));
    while (!finished) begin
      #(read_period / 2.0) rd_clk = 1;
      #(read_period / 2.0) rd_clk = 0;
      read_period += read_drift;
      if (read_period > READ_LONGEST || read_period < READ_SHORTEST)
        read_drift = -read_drift;
    end
  end

  // traffic in a cycle of fill, random rates, drain and random rates
  real write_rate = 0.0;
  real read_rate = 0.0;

  function automatic real random_rate();
    case (below(TRAFFIC, 5))
      0: return 0.0;
      1: return 0.15;
      2: return 0.5;
      3: return 0.85;
      default: return 1.0;
    endcase
  endfunction

  initial begin
    wait (seeded);
    forever
      for (int pattern = 0; pattern < 4; pattern++) begin
        write_rate = pattern == 0 ? 1.0 : pattern == 2 ? 0.0 : random_rate();
        read_rate = pattern == 0 ? 0.0 : pattern == 2 ? 1.0 : random_rate();
        #(PHASE * (pattern == 0 ? 0.5 + 0.5 * fraction(TRAFFIC) : 0.25 + 0.75 * fraction(TRAFFIC)));
      end
  end

  logic wr_rst = 1;
  logic wr_en = 0;
  logic [WIDTH-1:0] wr_data = '0;
  // the read side's reset is driven a clock ahead and registered, so that the FIFO gets the reset
  // of the next clock as the design's reset copies give it
  logic rd_rst_ahead = 1;
  logic rd_rst = 1;
  always @(posedge rd_clk)
    rd_rst <= rd_rst_ahead;
  logic rd_en = 0;
  wire wr_full, wr_in_reset, rd_empty, rd_in_reset;
  wire [DEPTH_LOG2:0] wr_level;
  wire [WIDTH-1:0] rd_data;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .COPIES(COPIES)) dut (
    .wr_clk     (wr_clk),
    .wr_rst     (wr_rst),
    .wr_en      (wr_en),
    .wr_data    (wr_data),
    .wr_full    (wr_full),
    .wr_level   (wr_level),
    .wr_in_reset(wr_in_reset),
    .rd_clk     (rd_clk),
    .rd_rst     (rd_rst),
    .rd_rst_next(rd_rst_ahead),
    .rd_en      (rd_en),
    .rd_data    (rd_data),
    .rd_empty   (rd_empty),
    .rd_in_reset(rd_in_reset)
  );

  // counts
  int errors = 0;
  int written = 0;
  int read = 0;
  int discarded = 0;
  int write_resets = 0;
  int read_resets = 0;
  int resets_empty = 0;
  int resets_holding = 0;
  int late_skews = 0;
  int early_skews = 0;
  int skews_of [KINDS];
  int writes_after_reset = 0;
  int reads_after_reset = 0;
  int full_events = 0;
  int empty_events = 0;
  int exact_write = 0;
  int exact_read = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR: %s at %0.3f ns: %s", NAME, $realtime, message);
  endtask

  // scoreboard: every word carries the write epoch, which a write-side in-reset edge advances. At a
  // read-side in-reset edge the words of the epochs before read_minimum are discarded, which the
  // reset allows, and every other word must be read once and in order
  logic [WIDTH-1:0] held [$];
  int held_epoch [$];
  realtime held_time [$];
  int write_epoch = 0;
  int read_minimum = 0;
  logic write_unpaired = 0;
  logic read_unpaired = 0;
  byte fate [1 << NUMBER_BITS];

  // pushes and pops of the current write epoch, those older than the other side's view counted
  realtime push_times [$];
  realtime pop_times [$];
  int pushes_seen = 0;
  int pops_seen = 0;

  function automatic int pushes_before(input realtime limit);
    while (push_times.size() > 0 && push_times[0] < limit) begin
      void'(push_times.pop_front());
      pushes_seen++;
    end
    return pushes_seen;
  endfunction

  function automatic int pops_before(input realtime limit);
    while (pop_times.size() > 0 && pop_times[0] < limit) begin
      void'(pop_times.pop_front());
      pops_seen++;
    end
    return pops_seen;
  endfunction

  // synchronizer skew, one copy late or every other copy late, while skew_on is set
  logic skew_on = 0;
  int skew_kind = 0;
  int skew_copy = 0;
  logic skew_early = 0;
  logic [COPIES-1:0] write_delays = '0, read_delays = '0;
  int write_delay_kind = 0, read_delay_kind = 0;

  function automatic logic [COPIES-1:0] delayed_copies();
    logic [COPIES-1:0] chosen;
    chosen = '0;
    chosen[skew_copy] = 1'b1;
    return skew_early ? ~chosen : chosen;
  endfunction

  function automatic logic majority(input logic [COPIES-1:0] copies);
    return 2 * $countones(copies) > COPIES;
  endfunction

  // the time of the other side's state that the voted first stages took at each of the last edges
  realtime write_edge [HISTORY];
  realtime write_view [HISTORY];
  realtime read_edge [HISTORY];
  realtime read_view [HISTORY];

  // write side
  logic write_was_in_reset = 0;
  logic was_full = 0;

  task automatic sample_write();
    int pushes, view_count, true_count;
    logic push;

    write_delays = skew_on && skew_kind <= WRITE_ACKNOWLEDGE ? delayed_copies() : '0;
    write_delay_kind = skew_kind;
    for (int i = HISTORY - 1; i > 0; i--) begin
      write_edge[i] = write_edge[i - 1];
      write_view[i] = write_view[i - 1];
    end
    write_edge[0] = $realtime;
    write_view[0] = write_delay_kind == READ_GRAY && majority(write_delays) ? write_edge[1] : write_edge[0];

    if (^{wr_full, wr_in_reset} === 1'bx)
      fail("wr_full or wr_in_reset unknown");
    if (wr_rst && wr_in_reset !== 1'b1)
      fail("wr_in_reset clear in a clock with wr_rst");

    if (wr_in_reset) begin
      if (wr_full !== 1'b1)
        fail("wr_full clear while wr_in_reset");
      if (!write_was_in_reset) begin
        write_epoch++;
        push_times.delete();
        pop_times.delete();
        pushes_seen = 0;
        pops_seen = 0;
        if (read_unpaired)
          read_unpaired = 0;
        else
          write_unpaired = 1;
      end
      was_full = 0;
    end else begin
      if (write_was_in_reset) begin
        if (write_unpaired)
          fail("write side left reset before the read side had entered it");
        if (wr_en)
          writes_after_reset++;
      end
      if (^wr_level === 1'bx)
        fail("wr_level unknown");
      if (wr_full && !was_full)
        full_events++;
      was_full = wr_full;

      // the level lies between the words held and the count as of the read side's view, which a
      // reset must not move, and equals that count once both sides are out of reset
      pushes = pushes_seen + push_times.size();
      true_count = pushes - pops_seen - pop_times.size();
      view_count = pushes - pops_before(write_view[LAG]);
      if (wr_full !== (wr_level == DEPTH))
        fail($sformatf("wr_full %b with wr_level %0d", wr_full, wr_level));
      if (wr_level > view_count)
        fail($sformatf("wr_level %0d claims words not there: %0d held, %0d as of the read side's view",
                       wr_level, true_count, view_count));
      if (wr_level < true_count)
        fail($sformatf("wr_level %0d below the %0d words held", wr_level, true_count));
      if (!rd_in_reset) begin
        exact_write++;
        if (wr_level != view_count || wr_full !== (view_count == DEPTH))
          fail($sformatf("wr_level %0d and wr_full %b, reference %0d", wr_level, wr_full, view_count));
      end

      push = wr_en && !wr_full;
      if (push && true_count >= DEPTH)
        fail($sformatf("word %0d accepted with %0d words held", wr_data[NUMBER_BITS-1:0], true_count));
      if (push) begin
        held.push_back(wr_data);
        held_epoch.push_back(write_epoch);
        held_time.push_back($realtime);
        push_times.push_back($realtime);
        written++;
      end
    end
    write_was_in_reset = wr_in_reset;
  endtask

  // every word offered is new, so a word read twice or from before a reset is told apart by its number
  int word_number = 0;

  task automatic drive_write();
    logic [WIDTH-1:0] word;

    wr_en <= wr_in_reset ? below(WRITES, 4) != 0 : fraction(WRITES) < write_rate;
    word_number++;
    word = {$unsigned(below(WRITES, 1 << 30)), $unsigned(below(WRITES, 1 << 30))};
    word[NUMBER_BITS-1:0] = word_number;
    wr_data <= word;
  endtask

  always @(posedge wr_clk) begin
    sample_write();
    drive_write();
  end

  // read side
  logic read_was_in_reset = 0;
  int read_settling = 0;
  logic was_empty = 0;
  logic popped = 0;
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] last_data;

  function automatic string word_history(input logic [WIDTH-1:0] word);
    case (fate[word[NUMBER_BITS-1:0]])
      0: return "not read before";
      1: return "already read";
      default: return "discarded by a reset";
    endcase
  endfunction

  task automatic sample_read();
    int view_count;
    logic [WIDTH-1:0] oldest;

    read_delays = skew_on && skew_kind >= WRITE_GRAY ? delayed_copies() : '0;
    read_delay_kind = skew_kind;
    for (int i = HISTORY - 1; i > 0; i--) begin
      read_edge[i] = read_edge[i - 1];
      read_view[i] = read_view[i - 1];
    end
    read_edge[0] = $realtime;
    read_view[0] = read_delay_kind == WRITE_GRAY && majority(read_delays) ? read_edge[1] : read_edge[0];

    if (^{rd_empty, rd_in_reset} === 1'bx)
      fail("rd_empty or rd_in_reset unknown");
    if (rd_rst && rd_in_reset !== 1'b1)
      fail("rd_in_reset clear in a clock with rd_rst");

    if (popped) begin
      if (rd_data !== expected)
        fail($sformatf("read word %0d (%s), expected word %0d", rd_data[NUMBER_BITS-1:0], word_history(rd_data),
                       expected[NUMBER_BITS-1:0]));
    end else if (rd_data !== last_data) begin
      fail($sformatf("rd_data changed to word %0d without a pop", rd_data[NUMBER_BITS-1:0]));
    end
    last_data = rd_data;
    popped = 0;

    if (rd_in_reset) begin
      if (rd_empty !== 1'b1)
        fail("rd_empty clear while rd_in_reset");
      if (!read_was_in_reset) begin
        if (write_unpaired) begin
          write_unpaired = 0;
          read_minimum = write_epoch;
        end else begin
          read_unpaired = 1;
          read_minimum = write_epoch + 1;
        end
      end

      // words of the old epochs pushed until the write side enters reset go too
      while (held.size() > 0 && held_epoch[0] < read_minimum) begin
        oldest = held.pop_front();
        fate[oldest[NUMBER_BITS-1:0]] = 2;
        void'(held_epoch.pop_front());
        void'(held_time.pop_front());
        discarded++;
      end
      was_empty = 0;
    end else begin
      if (read_was_in_reset) begin
        if (read_unpaired)
          fail("read side left reset before the write side had entered it");
        if (rd_en)
          reads_after_reset++;
      end
      if (rd_empty && !was_empty)
        empty_events++;
      was_empty = rd_empty;

      // rd_empty may be set early while the write side is in reset, and is exact once both sides are out
      if (!rd_empty && (held.size() == 0 || held_time[0] >= $realtime))
        fail("rd_empty clear with no word held");
      if (held.size() > 0 && held_epoch[0] < read_minimum) begin
        oldest = held[0];
        fail($sformatf("word %0d from before a reset still readable", oldest[NUMBER_BITS-1:0]));
      end
      if (!wr_in_reset) begin
        exact_read++;
        view_count = pushes_before(read_view[LAG]) - pops_seen - pop_times.size();
        if (rd_empty !== (read_settling > 0 || view_count == 0))
          fail($sformatf("rd_empty %b, reference %0d words", rd_empty, view_count));
      end

      if (rd_en && !rd_empty) begin
        expected = 'x;
        if (held.size() > 0) begin
          expected = held.pop_front();
          if (held_epoch.pop_front() == write_epoch)
            pop_times.push_back($realtime);
          void'(held_time.pop_front());
          fate[expected[NUMBER_BITS-1:0]] = 1;
        end
        popped = 1;
        read++;
      end
    end
    read_settling = rd_in_reset ? EMPTY_SETTLE : read_settling > 0 ? read_settling - 1 : 0;
    read_was_in_reset = rd_in_reset;
  endtask

  task automatic drive_read();
    rd_en <= rd_in_reset ? below(READS, 4) != 0 : fraction(READS) < read_rate;
  endtask

  always @(posedge rd_clk) begin
    sample_read();
    drive_read();
  end

  // a late first stage takes the other side's signal as it stood at its previous edge, set into the
  // register just after the edge, so that the copy's output follows a clock behind the others
  for (genvar c = 0; c < COPIES; c++) begin : copy
    logic [DEPTH_LOG2:0] read_gray_last = '0, write_gray_last = '0;
    logic read_request_last = 0, write_acknowledge_last = 0, write_request_last = 0, read_acknowledge_last = 0;

    always @(posedge wr_clk) begin : write_side
      logic [DEPTH_LOG2:0] gray;
      logic request, acknowledge;

      gray = read_gray_last;
      request = read_request_last;
      acknowledge = write_acknowledge_last;
      read_gray_last = dut.read_copy[c].gray;
      read_request_last = dut.read_copy[c].request;
      write_acknowledge_last = dut.read_copy[c].write_request_acknowledge;

      #0.001;
      if (write_delays[c])
        case (write_delay_kind)
          READ_GRAY: dut.write_copy[c].read_gray_meta = gray;
          READ_REQUEST: dut.write_copy[c].read_request_sync.chain[0] = request;
          default: dut.write_copy[c].write_acknowledge_sync.chain[0] = acknowledge;
        endcase
    end

    always @(posedge rd_clk) begin : read_side
      logic [DEPTH_LOG2:0] gray;
      logic request, acknowledge;

      gray = write_gray_last;
      request = write_request_last;
      acknowledge = read_acknowledge_last;
      write_gray_last = dut.write_copy[c].gray;
      write_request_last = dut.write_copy[c].request;
      read_acknowledge_last = dut.write_copy[c].read_request_acknowledge;

      #0.001;
      if (read_delays[c])
        case (read_delay_kind)
          WRITE_GRAY: dut.read_copy[c].write_gray_meta = gray;
          WRITE_REQUEST: dut.read_copy[c].write_request_sync.chain[0] = request;
          default: dut.read_copy[c].read_acknowledge_sync.chain[0] = acknowledge;
        endcase
    end
  end

  // one side reset at a time, the next one only when both sides are out of reset again
  function automatic int reset_length();
    case (below(RESETS, 10))
      0, 1, 2, 3, 4: return 1;
      5, 6, 7: return 2 + below(RESETS, 7);
      default: return 9 + below(RESETS, 72);
    endcase
  endfunction

  task automatic wait_clock(input logic write_side);
    if (write_side)
      @(posedge wr_clk);
    else
      @(posedge rd_clk);
  endtask

  // both sides out of reset, or a handshake that never ends
  task automatic wait_for_both_out();
    int clocks = 0;
    int limit = HANDSHAKE_CLOCKS * int'(READ_LONGEST / WRITE_SHORTEST + 1.0);
    while (wr_in_reset || rd_in_reset) begin
      @(posedge wr_clk);
      clocks++;
      if (clocks == limit) begin
        fail($sformatf("handshake not over %0d write clocks after the reset", clocks));
        wait (!wr_in_reset && !rd_in_reset);
      end
    end
  endtask

  task automatic wait_for_both_in();
    int clocks = 0;
    while (!(wr_in_reset && rd_in_reset) && clocks < HANDSHAKE_CLOCKS) begin
      @(posedge wr_clk);
      clocks++;
    end
  endtask

  // each side's reset meets each synchronizer once in every round of a shuffled deck
  int deck [2 * KINDS];
  int dealt = 2 * KINDS;

  function automatic int deal();
    int other, swap;
    if (dealt == 2 * KINDS) begin
      for (int i = 0; i < 2 * KINDS; i++)
        deck[i] = i;
      for (int i = 2 * KINDS - 1; i > 0; i--) begin
        other = below(SKEWS, i + 1);
        swap = deck[i];
        deck[i] = deck[other];
        deck[other] = swap;
      end
      dealt = 0;
    end
    dealt++;
    return deck[dealt - 1];
  endfunction

  initial begin
    logic write_side;
    int card, window, lead, length, gap;

    wait (seeded);
    fork
      begin repeat (10) @(posedge wr_clk); wr_rst <= 0; end
      begin repeat (10) @(posedge rd_clk); rd_rst_ahead <= 0; end
    join
    wait_for_both_out();

    forever begin
      card = deal();
      write_side = card >= KINDS;
      gap = below(RESETS, 8) == 0 ? 1 + below(RESETS, 4)
          : 1 + below(RESETS, int'(2.0 * RESET_INTERVAL / (write_side ? write_period : read_period)));
      repeat (gap) wait_clock(write_side);

      // skew over the whole reset, around its start or around its release
      skew_kind = card % KINDS;
      skew_copy = below(SKEWS, COPIES);
      skew_early = COPIES > 1 && below(SKEWS, 2) == 1;
      window = below(SKEWS, 3);
      lead = below(SKEWS, 4);
      length = reset_length();
      skews_of[skew_kind]++;
      if (skew_early)
        early_skews++;
      else
        late_skews++;
      if (held.size() == 0)
        resets_empty++;
      else
        resets_holding++;

      if (window != 2) begin
        skew_on <= 1;
        repeat (lead) wait_clock(write_side);
      end
      if (write_side) begin
        wr_rst <= 1;
        write_resets++;
      end else begin
        rd_rst_ahead <= 1;
        read_resets++;
      end
      for (int i = 0; i < length; i++) begin
        if (window == 2 && length - i <= lead)
          skew_on <= 1;
        wait_clock(write_side);
      end
      skew_on <= 1;
      if (write_side)
        wr_rst <= 0;
      else
        rd_rst_ahead <= 0;

      if (window == 1) begin
        wait_for_both_in();
        repeat (below(SKEWS, 4)) wait_clock(write_side);
        skew_on <= 0;
      end
      wait_for_both_out();
      repeat (below(SKEWS, 6)) wait_clock(!write_side);
      skew_on <= 0;
    end
  end

  initial begin
    #(RUN_TIME);
    finished = 1;
  end

  // a run that missed an event checked nothing about it
  task automatic report();
    string missed;
    missed = "";
    if (written == 0 || read == 0) missed = {missed, " traffic"};
    if (discarded == 0) missed = {missed, " discarded words"};
    if (write_resets == 0 || read_resets == 0) missed = {missed, " resets of each side"};
    if (resets_empty == 0 || resets_holding == 0) missed = {missed, " resets empty and holding words"};
    if (writes_after_reset == 0 || reads_after_reset == 0) missed = {missed, " access after a reset"};
    if (full_events == 0 || empty_events == 0) missed = {missed, " full and empty"};
    if (late_skews == 0 || (COPIES > 1 && early_skews == 0)) missed = {missed, " late and early copies"};
    for (int k = 0; k < KINDS; k++)
      if (skews_of[k] == 0)
        missed = {missed, " ", synchronizer_name(k)};
    if (missed != "")
      fail({"never happened:", missed});
    $display({"fifo %s: %0d written, %0d read, %0d discarded, %0d write and %0d read resets, ",
              "%0d late and %0d early copies, %0d errors"},
             NAME, written, read, discarded, write_resets, read_resets, late_skews, early_skews, errors);
  endtask
endmodule
