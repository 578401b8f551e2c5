`timescale 1ns / 1ps

module fifo_bench #(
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
  parameter real RESET_INTERVAL = 12000.0,
  parameter real RUN_TIME = 1000000.0
) ();

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER = DEPTH_LOG2 + 1;
  localparam int NUMBER_BITS = 20;
  localparam int SETTLE = 8;

  // a pop or push reaches the other side's flags and level through two synchronizer stages and three
  // registers, so a sample reflects every change made before the edge five samples back
  localparam int LAG = 5;

  // random streams
  localparam int CLOCKS = 0, WRITES = 1, READS = 2, WRITE_RESETS = 3, READ_RESETS = 4, UPSETS = 5, TRAFFIC = 6;

  logic [31:0] streams [7];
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
    for (int i = 0; i < 7; i++)
      streams[i] = 32'h9E3779B9 * (seed * 64 + STREAM * 8 + i + 1);
    for (int i = 0; i < 7; i++)
      void'(below(i, 2));
    seeded = 1;
  end

  // drifting clocks
  logic wr_clk = 0;
  logic rd_clk = 0;
  real write_period, write_drift, read_period, read_drift;

  initial begin
    wait (seeded);
    write_period = WRITE_SHORTEST + (WRITE_LONGEST - WRITE_SHORTEST) * fraction(CLOCKS);
    write_drift = (WRITE_LONGEST - WRITE_SHORTEST) / (1000.0 + below(CLOCKS, 4000));
    forever begin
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
    forever begin
      #(read_period / 2.0) rd_clk = 1;
      #(read_period / 2.0) rd_clk = 0;
      read_period += read_drift;
      if (read_period > READ_LONGEST || read_period < READ_SHORTEST)
        read_drift = -read_drift;
    end
  end

  // traffic in a cycle of fill, random rates, drain and random rates, each phase of random length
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
  int dropped_full = 0;
  int dropped_in_reset = 0;
  int lost = 0;
  int reads_empty = 0;
  int full_events = 0;
  int empty_events = 0;
  int write_resets = 0;
  int read_resets = 0;
  int upsets = 0;
  int writes_after_reset = 0;
  logic finished = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR: %s at %0.3f ns: %s", NAME, $realtime, message);
  endtask

  // scoreboard of both sides, in which words from before a write-side reset are doomed but stay readable
  // until the read side is in reset too
  logic [WIDTH-1:0] held [$];
  realtime held_time [$];
  int pushes = 0;
  int doomed = 0;
  logic write_was_in_reset = 0;
  logic read_was_in_reset = 0;
  logic write_reset_unseen_by_read = 0;
  logic read_reset_unseen_by_write = 0;
  logic write_in_reset_since_read_reset = 0;
  logic read_in_reset_since_write_reset = 0;

  // pops of the current read epoch, the recent ones with their times
  int pops_earlier = 0;
  realtime pop_time [$];

  function automatic int pops_before(input realtime limit);
    int count = pops_earlier;
    foreach (pop_time[i])
      if (pop_time[i] < limit)
        count++;
    return count;
  endfunction

  // write side
  realtime write_edge [LAG + 1];
  int write_quiet = 0;
  logic was_full = 0;
  int word_number = 0;

  task automatic sample_write();
    int lowest, highest;
    logic push;

    for (int i = LAG; i > 0; i--)
      write_edge[i] = write_edge[i - 1];
    write_edge[0] = $realtime;
    while (pop_time.size() > 0 && pop_time[0] < write_edge[LAG]) begin
      void'(pop_time.pop_front());
      pops_earlier++;
    end

    if (^{wr_full, wr_in_reset} === 1'bx)
      fail("wr_full or wr_in_reset unknown");
    if (wr_rst && wr_in_reset !== 1'b1)
      fail("wr_in_reset clear in a clock with wr_rst");

    if (wr_in_reset) begin
      if (!write_was_in_reset) begin
        doomed = held.size();
        read_in_reset_since_write_reset = 0;
        if (!read_was_in_reset)
          write_reset_unseen_by_read = 1;
      end
      write_in_reset_since_read_reset = 1;
      read_reset_unseen_by_write = 0;
      pushes = 0;
      write_quiet = 0;
      was_full = 0;
      if (wr_en)
        dropped_in_reset++;
    end else begin
      if (write_was_in_reset && !read_in_reset_since_write_reset)
        fail("write side left reset before the read side was in reset");
      write_quiet++;
      if (^wr_level === 1'bx)
        fail("wr_level unknown");

      if (wr_full && !was_full)
        full_events++;
      was_full = wr_full;

      // a read-side reset not yet seen here leaves the write side's view of the read pointer open
      if (!read_reset_unseen_by_write) begin
        highest = pushes - pops_earlier - pop_time.size();
        if (wr_level > DEPTH)
          fail($sformatf("wr_level %0d above the depth", wr_level));
        if (wr_full !== (wr_level == DEPTH))
          fail($sformatf("wr_full %b with wr_level %0d", wr_full, wr_level));
        if (wr_level < highest)
          fail($sformatf("wr_level %0d below the %0d words held", wr_level, highest));
        if (write_quiet > LAG) begin
          lowest = pushes - pops_before(write_edge[LAG]);
          if (wr_level > lowest)
            fail($sformatf("wr_level %0d, but %0d words held %0d clocks ago", wr_level, lowest, LAG));
          if (wr_full && lowest < DEPTH)
            fail($sformatf("wr_full set, but %0d words held %0d clocks ago", lowest, LAG));
        end
        if (wr_en && !wr_full && highest >= DEPTH)
          fail($sformatf("word %0d accepted with %0d words held", wr_data[NUMBER_BITS-1:0], highest));
      end

      push = wr_en && !wr_full;
      if (push) begin
        held.push_back(wr_data);
        held_time.push_back($realtime);
        pushes++;
        written++;
        if (write_quiet == 1)
          writes_after_reset++;
      end else if (wr_en) begin
        dropped_full++;
      end
    end
    write_was_in_reset = wr_in_reset;
  endtask

  // every word offered is new, so a dropped word that was written anyway is caught when read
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
  realtime read_edge [LAG + 1];
  int read_quiet = 0;
  logic was_empty = 0;
  logic popped = 0;
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] last_data;

  task automatic sample_read();
    logic [WIDTH-1:0] oldest;

    for (int i = LAG; i > 0; i--)
      read_edge[i] = read_edge[i - 1];
    read_edge[0] = $realtime;

    if (^{rd_empty, rd_in_reset} === 1'bx)
      fail("rd_empty or rd_in_reset unknown");
    if (rd_rst && rd_in_reset !== 1'b1)
      fail("rd_in_reset clear in a clock with rd_rst");

    // registered data
    if (popped) begin
      if (rd_data !== expected)
        fail($sformatf("read word %0d (%h), expected word %0d (%h)", rd_data[NUMBER_BITS-1:0], rd_data,
                       expected[NUMBER_BITS-1:0], expected));
    end else if (rd_data !== last_data) begin
      fail($sformatf("rd_data changed to word %0d without a pop", rd_data[NUMBER_BITS-1:0]));
    end
    last_data = rd_data;
    popped = 0;

    if (rd_in_reset) begin
      if (rd_empty !== 1'b1)
        fail("rd_empty clear while rd_in_reset");
      if (!read_was_in_reset) begin
        write_in_reset_since_read_reset = 0;
        if (!write_was_in_reset)
          read_reset_unseen_by_write = 1;
      end
      read_in_reset_since_write_reset = 1;
      write_reset_unseen_by_read = 0;
      for (int i = 0; i < doomed; i++) begin
        void'(held.pop_front());
        void'(held_time.pop_front());
      end
      lost += doomed;
      doomed = 0;
      pop_time.delete();
      pops_earlier = 0;
      read_quiet = 0;
      was_empty = 0;
      if (rd_en)
        reads_empty++;
    end else begin
      if (read_was_in_reset && !write_in_reset_since_read_reset)
        fail("read side left reset before the write side was in reset");
      read_quiet++;

      if (rd_empty && !was_empty)
        empty_events++;
      was_empty = rd_empty;

      if (!rd_empty && held.size() == 0)
        fail("rd_empty clear with no word held");
      if (rd_empty && !write_reset_unseen_by_read && read_quiet > LAG && held.size() > doomed) begin
        oldest = held[doomed];
        if (held_time[doomed] < read_edge[LAG])
          fail($sformatf("rd_empty set, but word %0d was written at %0.3f ns", oldest[NUMBER_BITS-1:0],
                         held_time[doomed]));
      end

      if (rd_en && !rd_empty) begin
        expected = 'x;
        if (held.size() > 0) begin
          expected = held.pop_front();
          void'(held_time.pop_front());
          if (doomed > 0)
            doomed--;
        end
        pop_time.push_back($realtime);
        popped = 1;
        read++;
      end else if (rd_en) begin
        reads_empty++;
      end
    end
    read_was_in_reset = rd_in_reset;
  endtask

  task automatic drive_read();
    rd_en <= rd_in_reset ? below(READS, 4) != 0 : fraction(READS) < read_rate;
  endtask

  always @(posedge rd_clk) begin
    sample_read();
    drive_read();
  end

  // resets of random length at random times, some during the handshake of the one before
  function automatic int reset_gap(input int stream, input real period);
    if (below(stream, 8) == 0)
      return 1 + below(stream, 40);
    return 1 + below(stream, int'(2.0 * RESET_INTERVAL / period));
  endfunction

  function automatic int reset_length(input int stream);
    case (below(stream, 10))
      0, 1, 2, 3, 4: return 1;
      5, 6, 7: return 2 + below(stream, 7);
      default: return 9 + below(stream, 72);
    endcase
  endfunction

  initial begin
    wait (seeded);
    repeat (10) @(posedge wr_clk);
    wr_rst <= 0;
    forever begin
      repeat (reset_gap(WRITE_RESETS, write_period)) @(posedge wr_clk);
      wr_rst <= 1;
      write_resets++;
      repeat (reset_length(WRITE_RESETS)) @(posedge wr_clk);
      wr_rst <= 0;
    end
  end

  initial begin
    wait (seeded);
    repeat (10) @(posedge rd_clk);
    rd_rst_ahead <= 0;
    forever begin
      repeat (reset_gap(READ_RESETS, read_period)) @(posedge rd_clk);
      rd_rst_ahead <= 1;
      read_resets++;
      repeat (reset_length(READ_RESETS)) @(posedge rd_clk);
      rd_rst_ahead <= 0;
    end
  end

  initial begin
    #(RUN_TIME);
    finished = 1;
  end

  // a run that missed an event checked nothing about it
  task automatic report();
    if (written == 0 || read == 0 || dropped_full == 0 || dropped_in_reset == 0 || lost == 0 || reads_empty == 0
        || full_events == 0 || empty_events == 0 || write_resets == 0 || read_resets == 0
        || writes_after_reset == 0 || (COPIES == 3 && upsets == 0))
      fail("some event never happened");
    $display("fifo %s: %0d written, %0d read, %0d full, %0d empty, %0d and %0d resets, %0d upsets, %0d errors",
             NAME, written, read, full_events, empty_events, write_resets, read_resets, upsets, errors);
  endtask

  // upsets of single copies, beside a copy of the FIFO that has none
  if (COPIES == 3) begin : upset
    localparam int WRITE_BITS = 6 * POINTER + 8;
    localparam int READ_BITS = 5 * POINTER + 8;

    wire shadow_wr_full, shadow_wr_in_reset, shadow_rd_empty, shadow_rd_in_reset;
    wire [DEPTH_LOG2:0] shadow_wr_level;
    wire [WIDTH-1:0] shadow_rd_data;

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .COPIES(COPIES)) shadow (
      .wr_clk     (wr_clk),
      .wr_rst     (wr_rst),
      .wr_en      (wr_en),
      .wr_data    (wr_data),
      .wr_full    (shadow_wr_full),
      .wr_level   (shadow_wr_level),
      .wr_in_reset(shadow_wr_in_reset),
      .rd_clk     (rd_clk),
      .rd_rst     (rd_rst),
      .rd_rst_next(rd_rst_ahead),
      .rd_en      (rd_en),
      .rd_data    (shadow_rd_data),
      .rd_empty   (shadow_rd_empty),
      .rd_in_reset(shadow_rd_in_reset)
    );

    always @(posedge wr_clk)
      if ({wr_full, wr_level, wr_in_reset} !== {shadow_wr_full, shadow_wr_level, shadow_wr_in_reset})
        fail($sformatf("write side differs from the copy without upsets: full %b level %0d in reset %b",
                       shadow_wr_full, shadow_wr_level, shadow_wr_in_reset));

    always @(posedge rd_clk)
      if ({rd_data, rd_empty, rd_in_reset} !== {shadow_rd_data, shadow_rd_empty, shadow_rd_in_reset})
        fail($sformatf("read side differs from the copy without upsets: word %0d empty %b in reset %b",
                       shadow_rd_data[NUMBER_BITS-1:0], shadow_rd_empty, shadow_rd_in_reset));

    // each copy's registers, lowest first: pointer, Gray copies, synchronized pointer, handshake, flag
    for (genvar c = 0; c < 3; c++) begin : copy
      wire [WRITE_BITS-1:0] write_state = {
        dut.write_copy[c].write_acknowledge_sync.chain, dut.write_copy[c].read_request_sync.chain,
        dut.write_copy[c].full, dut.write_copy[c].held, dut.write_copy[c].read_request_acknowledge,
        dut.write_copy[c].request, dut.write_copy[c].read_gray, dut.write_copy[c].read_gray_meta,
        dut.write_copy[c].read_pointer, dut.write_copy[c].gray_pushed, dut.write_copy[c].gray,
        dut.write_copy[c].pointer};
      wire [READ_BITS-1:0] read_state = {
        dut.read_copy[c].read_acknowledge_sync.chain, dut.read_copy[c].write_request_sync.chain,
        dut.read_copy[c].empty, dut.read_copy[c].held, dut.read_copy[c].write_request_acknowledge,
        dut.read_copy[c].request, dut.read_copy[c].write_gray, dut.read_copy[c].write_gray_meta,
        dut.read_copy[c].gray_popped, dut.read_copy[c].gray, dut.read_copy[c].pointer};

      task automatic flip_write(input int position);
        logic [POINTER-1:0] mask;
        int field;
        field = position < 6 * POINTER ? position / POINTER
              : position < 6 * POINTER + 4 ? position - 6 * POINTER + 6 : 10 + (position - 6 * POINTER - 4) / 2;
        mask = 1 << (position < 6 * POINTER ? position % POINTER : (position - 6 * POINTER) % 2);
        case (field)
          0: dut.write_copy[c].pointer = dut.write_copy[c].pointer ^ mask;
          1: dut.write_copy[c].gray = dut.write_copy[c].gray ^ mask;
          2: dut.write_copy[c].gray_pushed = dut.write_copy[c].gray_pushed ^ mask;
          3: dut.write_copy[c].read_pointer = dut.write_copy[c].read_pointer ^ mask;
          4: dut.write_copy[c].read_gray_meta = dut.write_copy[c].read_gray_meta ^ mask;
          5: dut.write_copy[c].read_gray = dut.write_copy[c].read_gray ^ mask;
          6: dut.write_copy[c].request = !dut.write_copy[c].request;
          7: dut.write_copy[c].read_request_acknowledge = !dut.write_copy[c].read_request_acknowledge;
          8: dut.write_copy[c].held = !dut.write_copy[c].held;
          9: dut.write_copy[c].full = !dut.write_copy[c].full;
          10: dut.write_copy[c].read_request_sync.chain = dut.write_copy[c].read_request_sync.chain ^ mask[1:0];
          default: dut.write_copy[c].write_acknowledge_sync.chain =
              dut.write_copy[c].write_acknowledge_sync.chain ^ mask[1:0];
        endcase
      endtask

      task automatic flip_read(input int position);
        logic [POINTER-1:0] mask;
        int field;
        field = position < 5 * POINTER ? position / POINTER
              : position < 5 * POINTER + 4 ? position - 5 * POINTER + 5 : 9 + (position - 5 * POINTER - 4) / 2;
        mask = 1 << (position < 5 * POINTER ? position % POINTER : (position - 5 * POINTER) % 2);
        case (field)
          0: dut.read_copy[c].pointer = dut.read_copy[c].pointer ^ mask;
          1: dut.read_copy[c].gray = dut.read_copy[c].gray ^ mask;
          2: dut.read_copy[c].gray_popped = dut.read_copy[c].gray_popped ^ mask;
          3: dut.read_copy[c].write_gray_meta = dut.read_copy[c].write_gray_meta ^ mask;
          4: dut.read_copy[c].write_gray = dut.read_copy[c].write_gray ^ mask;
          5: dut.read_copy[c].request = !dut.read_copy[c].request;
          6: dut.read_copy[c].write_request_acknowledge = !dut.read_copy[c].write_request_acknowledge;
          7: dut.read_copy[c].held = !dut.read_copy[c].held;
          8: dut.read_copy[c].empty = !dut.read_copy[c].empty;
          9: dut.read_copy[c].write_request_sync.chain = dut.read_copy[c].write_request_sync.chain ^ mask[1:0];
          default: dut.read_copy[c].read_acknowledge_sync.chain =
              dut.read_copy[c].read_acknowledge_sync.chain ^ mask[1:0];
        endcase
      endtask
    end

    logic watching = 0;
    logic settling = 0;

    always @(posedge wr_clk)
      if (watching && !settling && (copy[0].write_state !== copy[1].write_state
                                    || copy[0].write_state !== copy[2].write_state))
        fail("write-side copies disagree");

    always @(posedge rd_clk)
      if (watching && !settling && (copy[0].read_state !== copy[1].read_state
                                    || copy[0].read_state !== copy[2].read_state))
        fail("read-side copies disagree");

    // the flipped bit must agree with the other copies after one clock, everything after a few
    initial begin
      int target, position, side;
      logic [WRITE_BITS-1:0] write_difference;
      logic [READ_BITS-1:0] read_difference;

      wait (seeded);
      repeat (40) @(posedge wr_clk);
      repeat (40) @(posedge rd_clk);
      watching = 1;
      forever begin
        repeat (1 + below(UPSETS, 4 * SETTLE)) @(posedge wr_clk);
        side = below(UPSETS, 2);
        target = below(UPSETS, 3);
        if (side == 0) begin
          position = below(UPSETS, WRITE_BITS);
          @(posedge wr_clk);
          #(0.002 + (WRITE_SHORTEST - 0.004) * fraction(UPSETS));
          settling = 1;
          case (target)
            0: copy[0].flip_write(position);
            1: copy[1].flip_write(position);
            default: copy[2].flip_write(position);
          endcase
          upsets++;
          repeat (2) @(posedge wr_clk);
          write_difference = target == 0 ? copy[0].write_state ^ copy[1].write_state
                           : target == 1 ? copy[1].write_state ^ copy[2].write_state
                           : copy[2].write_state ^ copy[0].write_state;
          if (write_difference[position] !== 1'b0)
            fail($sformatf("write-side copy %0d bit %0d not repaired after one clock", target, position));
        end else begin
          position = below(UPSETS, READ_BITS);
          @(posedge rd_clk);
          #(0.002 + (READ_SHORTEST - 0.004) * fraction(UPSETS));
          settling = 1;
          case (target)
            0: copy[0].flip_read(position);
            1: copy[1].flip_read(position);
            default: copy[2].flip_read(position);
          endcase
          upsets++;
          repeat (2) @(posedge rd_clk);
          read_difference = target == 0 ? copy[0].read_state ^ copy[1].read_state
                          : target == 1 ? copy[1].read_state ^ copy[2].read_state
                          : copy[2].read_state ^ copy[0].read_state;
          if (read_difference[position] !== 1'b0)
            fail($sformatf("read-side copy %0d bit %0d not repaired after one clock", target, position));
        end
        repeat (SETTLE) @(posedge wr_clk);
        repeat (SETTLE) @(posedge rd_clk);
        settling = 0;
      end
    end
  end

endmodule
