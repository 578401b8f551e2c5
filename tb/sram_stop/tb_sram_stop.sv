`timescale 1ns / 1fs

module tb_sram_stop;

  localparam real PERIOD = 1000.0 / 120.0;
  localparam int NONE = -1;
  localparam int CAPTURE_WRITE = 0;
  localparam int SCRUB_WRITE = 1;
  localparam int REPLAY_READ = 2;
  localparam int SCRUB_READ = 3;
  localparam int MAX_WORDS = 1024;

  logic clk = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  // cycle n runs from the n-th rising edge, inputs change and outputs are sampled at the falling edge
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // commands and resets
  logic        reset_source = 1'b1;
  logic        counter_rst = 1'b1;
  logic        capture_start = 1'b0;
  logic [22:0] capture_words = '0;
  logic        replay_start = 1'b0;
  logic [22:0] replay_words = '0;
  logic        stop = 1'b0;
  logic        replay_a_in_reset = 1'b0;
  logic        replay_b_in_reset = 1'b0;

  logic [22:0] capture_count;
  logic        capture_complete, replay_busy;
  logic [15:0] ecc_a_corrected, ecc_a_uncorrectable, ecc_b_corrected, ecc_b_uncorrectable;

  // capture fifo read side, a word a read, its output held until the next read
  logic [35:0] capture_queue [$];
  int          capture_ids [$];
  logic [35:0] capture_data = '0;
  logic        capture_empty = 1'b1;
  logic        capture_read_enable;

  always @(posedge clk) begin
    if (capture_read_enable && !capture_empty) begin
      capture_data <= capture_queue.pop_front();
      void'(capture_ids.pop_front());
    end
    capture_empty <= capture_queue.size() == 0;
  end

  // replay fifo write sides
  logic [35:0] replay_a_data, replay_b_data;
  logic        replay_a_write, replay_b_write;
  logic [9:0]  replay_a_level, replay_b_level;

  replay_fifo_model #(.NAME("A")) fifo_a (
    .clk, .cycle, .write(replay_a_write), .data(replay_a_data), .level(replay_a_level), .in_reset(replay_a_in_reset)
  );
  replay_fifo_model #(.NAME("B")) fifo_b (
    .clk, .cycle, .write(replay_b_write), .data(replay_b_data), .level(replay_b_level), .in_reset(replay_b_in_reset)
  );

  // srams
  logic        sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n;
  logic        sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n;
  logic [20:0] sram_a_addr, sram_b_addr;
  logic [3:0]  sram_a_bw_n, sram_b_bw_n;
  wire  [35:0] sram_a_dq, sram_b_dq;

  sram_subsystem dut (
    .clk, .reset_source, .counter_rst,
    .capture_data, .capture_empty, .capture_read_enable,
    .replay_a_data, .replay_a_write, .replay_a_level, .replay_a_in_reset,
    .replay_b_data, .replay_b_write, .replay_b_level, .replay_b_in_reset,
    .capture_start, .capture_words, .replay_start, .replay_words, .stop,
    .capture_count, .capture_complete, .replay_busy,
    .ecc_a_corrected, .ecc_a_uncorrectable, .ecc_b_corrected, .ecc_b_uncorrectable,
    .sram_a_clk, .sram_a_addr, .sram_a_dq, .sram_a_ce_n, .sram_a_we_n, .sram_a_adv_ld_n, .sram_a_oe_n, .sram_a_bw_n,
    .sram_b_clk, .sram_b_addr, .sram_b_dq, .sram_b_ce_n, .sram_b_we_n, .sram_b_adv_ld_n, .sram_b_oe_n, .sram_b_bw_n
  );

  sram_model sram_a (
    .clk(sram_a_clk), .addr(sram_a_addr), .dq(sram_a_dq), .ce_n(sram_a_ce_n), .we_n(sram_a_we_n),
    .adv_ld_n(sram_a_adv_ld_n), .oe_n(sram_a_oe_n), .bw_n(sram_a_bw_n)
  );
  sram_model sram_b (
    .clk(sram_b_clk), .addr(sram_b_addr), .dq(sram_b_dq), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n),
    .adv_ld_n(sram_b_adv_ld_n), .oe_n(sram_b_oe_n), .bw_n(sram_b_bw_n)
  );

  sram_grant_monitor #(.NAME("A")) monitor_a (
    .clk, .cycle, .ce_n(sram_a_ce_n), .we_n(sram_a_we_n), .adv_ld_n(sram_a_adv_ld_n), .addr(sram_a_addr),
    .capture_write_grant(dut.side_a.controller.write_grant),
    .scrub_write_grant  (dut.side_a.controller.scrub_write_grant),
    .replay_read_grant  (dut.side_a.controller.read_grant),
    .scrub_read_grant   (dut.side_a.controller.scrub_read_grant)
  );
  sram_grant_monitor #(.NAME("B")) monitor_b (
    .clk, .cycle, .ce_n(sram_b_ce_n), .we_n(sram_b_we_n), .adv_ld_n(sram_b_adv_ld_n), .addr(sram_b_addr),
    .capture_write_grant(dut.side_b.controller.write_grant),
    .scrub_write_grant  (dut.side_b.controller.scrub_write_grant),
    .replay_read_grant  (dut.side_b.controller.read_grant),
    .scrub_read_grant   (dut.side_b.controller.scrub_read_grant)
  );

  // status history
  longint complete_rises [$];
  longint busy_cycles [$];
  longint left_a [$];
  longint left_b [$];
  logic   complete_before = 1'b0;

  always @(negedge clk) begin
    if (capture_complete && !complete_before)
      complete_rises.push_back(cycle);
    complete_before = capture_complete;
    if (replay_busy)
      busy_cycles.push_back(cycle);
    if (dut.side_a.read_valid)
      left_a.push_back(cycle);
    if (dut.side_b.read_valid)
      left_b.push_back(cycle);
  end

  function automatic int events_between(ref longint events [$], input longint from, input longint to);
    int total;
    total = 0;
    foreach (events[i])
      if (events[i] >= from && events[i] <= to)
        total++;
    return total;
  endfunction

  // checks
  string row = "";
  int    checks = 0;
  int    failures = 0;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s: [cycle %0d] %s", row, cycle, what);
    end
  endfunction

  function automatic void note(string what);
    $display("%s: [cycle %0d] %s", row, cycle, what);
  endfunction

  task automatic finish();
    int model_errors;
    model_errors = monitor_a.errors + monitor_b.errors + fifo_a.errors + fifo_b.errors;
    check(model_errors == 0, $sformatf("%0d errors in the pin monitors and replay fifo models", model_errors));
    if (failures == 0) begin
      $display("sram_stop %s: passed, %0d checks", row, checks);
      $finish;
    end else begin
      $display("sram_stop %s: failed, %0d of %0d checks", row, failures, checks);
      $fatal(1);
    end
  endtask

  // an expected event that never comes ends the row
  task automatic give_up(string what);
    check(1'b0, what);
    finish();
    forever
      @(negedge clk);
  endtask

  initial begin
    #(20_000_000.0);
    give_up("time-out of the row");
  end

  // capture words, SECDED (36,29) with the first-word flag in data bit 28
  function automatic logic [35:0] encode(logic [28:0] data);
    logic [35:0] code;
    int next;
    code = '0;
    next = 0;
    for (int p = 3; p < 36; p++)
      if ((p & (p - 1)) != 0) begin
        code[p] = data[next];
        next++;
      end
    for (int i = 0; i < 6; i++)
      for (int p = 3; p < 36; p++)
        if ((p & (p - 1)) != 0 && ((p >> i) & 1) != 0)
          code[1 << i] ^= code[p];
    code[0] = ^code[35:1];
    return code;
  endfunction

  function automatic logic [35:0] capture_word(int generation, int index);
    return encode({index == 0, 6'(generation), 22'(index)});
  endfunction

  // array contents, and the capture generation that each word is expected to hold
  logic [35:0] image [2][MAX_WORDS];

  function automatic logic [35:0] stored(int side, int address);
    return side == 0 ? sram_a.memory[address] : sram_b.memory[address];
  endfunction

  function automatic void set_image(int generation, int words);
    for (int i = 0; i < words; i++)
      image[i % 2][i / 2] = capture_word(generation, i);
  endfunction

  function automatic void check_array(int words, string what);
    int wrong;
    wrong = 0;
    for (int i = 0; i < words; i++)
      if (stored(i % 2, i / 2) != image[i % 2][i / 2]) begin
        wrong++;
        if (wrong <= 4)
          $display("%s: sram %s word %0d holds 0x%09h, expected 0x%09h", row, i % 2 == 0 ? "A" : "B", i / 2,
                   stored(i % 2, i / 2), image[i % 2][i / 2]);
      end
    check(wrong == 0, $sformatf("%s: %0d of %0d words in place", what, words - wrong, words));
  endfunction

  function automatic longint first_grant(int side, int kind, int address, longint from);
    return side == 0 ? monitor_a.first(kind, address, from) : monitor_b.first(kind, address, from);
  endfunction

  function automatic int grants(int kind, longint from, longint to);
    return monitor_a.count(kind, from, to) + monitor_b.count(kind, from, to);
  endfunction

  function automatic longint last_capture_write(longint from, longint to);
    longint a, b;
    a = monitor_a.last(CAPTURE_WRITE, from, to);
    b = monitor_b.last(CAPTURE_WRITE, from, to);
    return a > b ? a : b;
  endfunction

  // stimulus, every task entered and left at a falling edge
  task automatic wait_until(longint at, string what);
    if (cycle > at)
      give_up($sformatf("%s due in cycle %0d came late", what, at));
    while (cycle < at)
      @(negedge clk);
  endtask

  task automatic send_capture(int words, output longint arrival);
    capture_words = 23'(words);
    capture_start = 1'b1;
    arrival = cycle;
    @(negedge clk);
    capture_start = 1'b0;
  endtask

  task automatic send_replay(int words, output longint arrival);
    replay_words = 23'(words);
    replay_start = 1'b1;
    arrival = cycle;
    @(negedge clk);
    replay_start = 1'b0;
  endtask

  task automatic send_stop(output longint arrival);
    stop = 1'b1;
    arrival = cycle;
    @(negedge clk);
    stop = 1'b0;
  endtask

  function automatic void load_capture(int generation, int words);
    for (int i = 0; i < words; i++) begin
      capture_queue.push_back(capture_word(generation, i));
      capture_ids.push_back(i);
    end
  endfunction

  task automatic reset_domain(int cycles);
    reset_source = 1'b1;
    repeat (cycles) @(negedge clk);
    reset_source = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_capture_read(int index, int limit, output longint at);
    repeat (limit) begin
      if (capture_read_enable && !capture_empty && capture_ids.size() > 0 && capture_ids[0] == index) begin
        at = cycle;
        return;
      end
      @(negedge clk);
    end
    give_up($sformatf("the capture fifo read of word %0d never came", index));
  endtask

  task automatic wait_grant(int side, int kind, int address, longint from, int limit, output longint at);
    repeat (limit) begin
      at = first_grant(side, kind, address, from);
      if (at >= 0)
        return;
      @(negedge clk);
    end
    give_up($sformatf("no grant of kind %0d to sram %s word %0d from cycle %0d", kind, side == 0 ? "A" : "B",
                      address, from));
  endtask

  // capture-valid rising after a command, or a time-out
  task automatic wait_complete(longint arrival, int limit, output longint at);
    repeat (limit) begin
      if (cycle >= arrival + 2 && capture_complete) begin
        at = cycle;
        return;
      end
      @(negedge clk);
    end
    give_up($sformatf("the capture of cycle %0d never completed", arrival));
  endtask

  // the front end is armed only after the command has reached the subsystem, so the words of a
  // capture enter the fifo once it has begun
  task automatic start_capture(int generation, int words, output longint arrival);
    send_capture(words, arrival);
    repeat (3) @(negedge clk);
    load_capture(generation, words);
  endtask

  // a capture that completes, checked against its last write and in the array
  task automatic full_capture(int generation, int words, string what);
    longint arrival, done, last;
    start_capture(generation, words, arrival);
    wait_complete(arrival, 40 * words + 2000, done);
    last = last_capture_write(arrival, done);
    check(done == last + 7, $sformatf("%s: complete in cycle %0d, last write granted in %0d", what, done, last));
    check(grants(CAPTURE_WRITE, arrival + 2, done) == words,
          $sformatf("%s: %0d writes before complete", what, grants(CAPTURE_WRITE, arrival + 2, done)));
    repeat (4) @(negedge clk);
    check(capture_count == 23'(words), $sformatf("%s: capture count %0d", what, capture_count));
    set_image(generation, words);
    check_array(words, what);
  endtask

  // a pass that delivers every word of the array image in order
  task automatic full_pass(int words, string what);
    longint arrival;
    fifo_a.open_pass();
    fifo_b.open_pass();
    for (int i = 0; i < words; i++)
      if (i % 2 == 0)
        fifo_a.expect_word(image[0][i / 2]);
      else
        fifo_b.expect_word(image[1][i / 2]);
    send_replay(words, arrival);
    repeat (8 * words + 200) begin
      if (cycle > arrival + 4 && !replay_busy)
        break;
      @(negedge clk);
    end
    check(!replay_busy, $sformatf("%s: the pass ends", what));
    repeat (4) @(negedge clk);
    check(fifo_a.received == (words + 1) / 2 && fifo_b.received == words / 2,
          $sformatf("%s: %0d and %0d words delivered", what, fifo_a.received, fifo_b.received));
  endtask

  // stop rows

  // the capture write to a scrubbed word granted in s + delay, the scrub read two cycles later,
  // with the sram returning the new word (forwarding) or the old one
  task automatic stop_landing(int delay, bit forward, int address, inout int generation);
    int old_generation, new_generation, corrected_before, written_back;
    longint walked, arrival, read_at, stop_arrival, s, write_at, scrub_at;
    string what;

    if (forward)
      what = $sformatf("stop with the write in s + %0d, sram forwarding", delay);
    else
      what = $sformatf("stop with the write in s + %0d, old word returned", delay);
    old_generation = generation;
    new_generation = generation + 1;
    sram_a.forward_landing = forward;

    // capture starts as the walk reaches the word
    wait_grant(0, SCRUB_READ, address - 1, cycle - 2, 64 * (address + 4), walked);
    sram_a.flip(address, 36'(1) << 17);
    corrected_before = int'(ecc_a_corrected);
    start_capture(new_generation, 64, arrival);

    wait_capture_read(2 * address, 2000, read_at);
    stop_arrival = read_at + (delay == 1 ? 4 : 3);
    wait_until(stop_arrival, "stop");
    send_stop(stop_arrival);
    s = stop_arrival + 1;
    wait_until(s + 80, "end of the scrub");

    write_at = first_grant(0, CAPTURE_WRITE, address, arrival);
    check(write_at == s + delay, $sformatf("%s: capture write to word %0d granted in s + %0d", what, address,
                                           write_at - s));
    scrub_at = first_grant(0, SCRUB_READ, NONE, arrival);
    check(scrub_at == write_at + 2 && monitor_a.address_of(SCRUB_READ, arrival) == address,
          $sformatf("%s: first scrub read granted in s + %0d to word %0d", what, scrub_at - s,
                    monitor_a.address_of(SCRUB_READ, arrival)));
    check(grants(CAPTURE_WRITE, s + 3, cycle) == 0, $sformatf("%s: capture writes granted after s + 2", what));

    written_back = monitor_a.count(SCRUB_WRITE, s, cycle);
    note($sformatf("%s: word %0d written in s + %0d, scrub read in s + %0d, %0d write-backs, stop acting in %0d", what,
                   address, write_at - s, scrub_at - s, written_back, s));
    if (forward) begin
      check(stored(0, address) == capture_word(new_generation, 2 * address) && written_back == 0,
            $sformatf("%s: word %0d holds the capture word, %0d write-backs", what, address, written_back));
      check(int'(ecc_a_corrected) == corrected_before, $sformatf("%s: no correction counted", what));
    end else begin
      check(stored(0, address) == capture_word(old_generation, 2 * address) && written_back == 1 &&
            first_grant(0, SCRUB_WRITE, address, s) >= 0,
            $sformatf("%s: word %0d holds the corrected old word, %0d write-backs", what, address, written_back));
      check(int'(ecc_a_corrected) == corrected_before + 1, $sformatf("%s: one correction counted", what));
    end

    // the stopped capture leaves old or new codewords and no capture-valid
    begin
      int mixed;
      mixed = 0;
      for (int i = 0; i < 64; i++)
        if (stored(i % 2, i / 2) != capture_word(old_generation, i) && stored(i % 2, i / 2) != capture_word(new_generation, i))
          mixed++;
      check(mixed == 0, $sformatf("%s: %0d words hold neither the old nor the stopped capture's word", what, mixed));
    end
    check(events_between(complete_rises, arrival, cycle) == 0 && !capture_complete,
          $sformatf("%s: capture-valid stays clear", what));

    full_capture(new_generation + 1, 64, {what, ", next capture"});
    generation = new_generation + 1;
  endtask

  task automatic row_stop_scrub_landing();
    int generation;
    generation = 1;
    full_capture(generation, 64, "first capture");
    stop_landing(1, 1'b1, 8, generation);
    stop_landing(2, 1'b1, 12, generation);
    stop_landing(1, 1'b0, 9, generation);
    stop_landing(2, 1'b0, 13, generation);
  endtask

  // a stop while replay reads are granted every other cycle, timed so that a word leaves the
  // sides in s (phase 0) or in s - 1 and s + 1 (phase 1)
  task automatic stop_pass(int phase, int words);
    longint arrival, granted, stop_arrival, s, reset_end, next_arrival;
    string what;

    what = $sformatf("stop of a pass, phase %0d", phase);
    fifo_a.open_pass();
    fifo_b.open_pass();
    for (int i = 0; i < words; i++)
      if (i % 2 == 0)
        fifo_a.expect_word(image[0][i / 2]);
      else
        fifo_b.expect_word(image[1][i / 2]);
    send_replay(words, arrival);

    wait_grant(0, REPLAY_READ, 9, arrival, 200, granted);
    stop_arrival = granted + 6 + phase;
    wait_until(stop_arrival, "stop");
    send_stop(stop_arrival);
    s = stop_arrival + 1;
    wait_until(s + 30, "end of the stop");

    check(monitor_a.count(REPLAY_READ, s - 6, s + 1) >= 3 && monitor_b.count(REPLAY_READ, s - 6, s + 1) >= 3,
          $sformatf("%s: replay reads every other cycle up to the stop", what));
    if (phase == 0)
      check(events_between(left_a, s, s) == 1, $sformatf("%s: a word leaves sram A in s", what));
    else
      check(events_between(left_a, s - 1, s - 1) == 1 && events_between(left_a, s + 1, s + 1) == 1,
            $sformatf("%s: words leave sram A in s - 1 and s + 1", what));

    note($sformatf("%s: stop acting in %0d, last replay reads in s + %0d and s + %0d, last fifo writes in s + %0d and s + %0d",
                   what, s, monitor_a.last(REPLAY_READ, arrival, cycle) - s, monitor_b.last(REPLAY_READ, arrival, cycle) - s,
                   fifo_a.write_cycles[$] - s, fifo_b.write_cycles[$] - s));
    check(grants(REPLAY_READ, s + 2, cycle) == 0,
          $sformatf("%s: %0d replay reads granted after s + 1", what, grants(REPLAY_READ, s + 2, cycle)));
    check(fifo_a.writes_between(s + 1, s + 1) == events_between(left_a, s, s) &&
          fifo_b.writes_between(s + 1, s + 1) == events_between(left_b, s, s),
          $sformatf("%s: the words that left in s enter the fifo in s + 1", what));
    check(fifo_a.writes_between(s + 2, cycle) == 0 && fifo_b.writes_between(s + 2, cycle) == 0,
          $sformatf("%s: words enter the fifo after s + 1", what));
    check(events_between(busy_cycles, s + 1, cycle) == 0, $sformatf("%s: replay engine idle from s + 1", what));

    // pass abort resets
    replay_a_in_reset = 1'b1;
    replay_b_in_reset = 1'b1;
    reset_domain(6);
    replay_a_in_reset = 1'b0;
    replay_b_in_reset = 1'b0;
    reset_end = cycle;
    repeat (20) @(negedge clk);
    check(fifo_a.words.size() == 0 && fifo_b.words.size() == 0 &&
          fifo_a.writes_between(reset_end, cycle) == 0 && fifo_b.writes_between(reset_end, cycle) == 0,
          $sformatf("%s: replay fifos empty after the resets", what));

    next_arrival = cycle;
    full_pass(words, {what, ", next pass"});
    check(grants(REPLAY_READ, s + 2, next_arrival) == 0, $sformatf("%s: replay reads before the next pass", what));
  endtask

  task automatic row_stop_pass();
    full_capture(1, 256, "capture");
    full_pass(256, "pass before the stops");
    stop_pass(0, 256);
    stop_pass(1, 256);
  endtask

  // a capture command held behind a running replay engine, the engine halted by a replay fifo
  // reset in f, and the stop acting in f + 1, where the held capture begins
  task automatic row_stop_held_capture();
    longint ready, pass_arrival, granted, capture_arrival, f, s, stop_arrival, quiet_end, restart_arrival, done;

    full_capture(1, 128, "first capture");
    ready = cycle;
    repeat (200) @(negedge clk);

    fifo_a.open_pass();
    fifo_b.open_pass();
    for (int i = 0; i < 128; i++)
      if (i % 2 == 0)
        fifo_a.expect_word(image[0][i / 2]);
      else
        fifo_b.expect_word(image[1][i / 2]);
    send_replay(128, pass_arrival);
    wait_grant(0, REPLAY_READ, 15, pass_arrival, 200, granted);
    check(grants(SCRUB_READ, ready, granted) >= 2, "scrubbing runs before the held capture");

    // capture command two cycles ahead of the fifo reset and the stop
    load_capture(2, 40);
    wait_until(granted + 4, "capture command");
    send_capture(128, capture_arrival);
    f = capture_arrival + 2;
    wait_until(f, "fifo reset");
    check(replay_busy && dut.capture_held, "capture command held behind the running replay engine");
    replay_a_in_reset = 1'b1;
    replay_b_in_reset = 1'b1;
    send_stop(stop_arrival);
    s = stop_arrival + 1;
    check(!replay_busy && dut.capture_begin && dut.stop_seen, "the stop acts in the cycle in which the capture begins");
    repeat (5) @(negedge clk);
    replay_a_in_reset = 1'b0;
    replay_b_in_reset = 1'b0;

    // the capture runs on its 40 words and then waits for more
    repeat (1500) @(negedge clk);
    quiet_end = cycle;
    check(dut.capturing, "the capture still runs");
    check(grants(CAPTURE_WRITE, s, cycle) == 40,
          $sformatf("%0d capture writes after the stop", grants(CAPTURE_WRITE, s, cycle)));
    for (int i = 0; i < 40; i++)
      image[i % 2][i / 2] = capture_word(2, i);
    check_array(128, "held capture");
    check(events_between(complete_rises, capture_arrival, cycle) == 0 && !capture_complete,
          "capture-valid stays clear");

    // the next capture command restarts it
    start_capture(3, 128, restart_arrival);
    wait_complete(restart_arrival, 40 * 128 + 2000, done);
    note($sformatf("capture command in %0d held, stop acting in %0d, %0d words written, restart in %0d, complete in %0d",
                   capture_arrival, s, grants(CAPTURE_WRITE, s, restart_arrival), restart_arrival, done));
    check(grants(SCRUB_READ, s + 3, done) == 0,
          $sformatf("%0d scrub reads granted from s + 3 to the restarted capture's end", grants(SCRUB_READ, s + 3, done)));
    check(grants(CAPTURE_WRITE, restart_arrival + 2, done) == 128 && done == last_capture_write(restart_arrival, done) + 7,
          "restarted capture completes after its own 128 writes");
    repeat (4) @(negedge clk);
    check(capture_count == 23'd128, $sformatf("restarted capture count %0d", capture_count));
    set_image(3, 128);
    check_array(128, "restarted capture");
  endtask

  // a stop with the stopped capture's last write in s + delay, and the next capture command three
  // cycles after the stop
  task automatic capture_after_stop(int delay, int index, inout int generation);
    longint arrival, read_at, stop_arrival, s, next_arrival, done, last;
    int written;
    string what;

    what = $sformatf("capture after a stop with the last write in s + %0d", delay);
    start_capture(generation + 1, 64, arrival);
    wait_capture_read(index, 2000, read_at);
    stop_arrival = read_at + (delay == 1 ? 4 : 3);
    wait_until(stop_arrival, "stop");
    send_stop(stop_arrival);
    s = stop_arrival + 1;

    // the stopped capture's words stay in the fifo ahead of the new first word
    load_capture(generation + 2, 64);
    wait_until(stop_arrival + 3, "capture command");
    send_capture(64, next_arrival);

    wait_complete(next_arrival, 40 * 128 + 2000, done);
    check(first_grant(index % 2, CAPTURE_WRITE, index / 2, arrival) == s + delay &&
          last_capture_write(arrival, next_arrival + 1) == s + delay,
          $sformatf("%s: stopped capture's last write granted in s + %0d", what,
                    last_capture_write(arrival, next_arrival + 1) - s));
    written = grants(CAPTURE_WRITE, next_arrival + 2, done);
    note($sformatf("%s: stop acting in %0d, command in s + %0d, complete in %0d", what, s, next_arrival - s, done));
    last = last_capture_write(next_arrival + 2, done);
    check(written == 64 && done == last + 7,
          $sformatf("%s: complete in cycle %0d after %0d writes, the last in %0d", what, done, written, last));
    repeat (4) @(negedge clk);
    check(capture_count == 23'd64, $sformatf("%s: capture count %0d", what, capture_count));
    set_image(generation + 2, 64);
    check_array(64, what);
    generation += 2;
  endtask

  task automatic row_capture_after_stop();
    int generation;
    generation = 1;
    full_capture(generation, 64, "first capture");
    capture_after_stop(1, 21, generation);
    capture_after_stop(2, 30, generation);
    capture_after_stop(1, 40, generation);
    capture_after_stop(2, 11, generation);
  endtask

  initial begin
    if (!$value$plusargs("row=%s", row))
      give_up("no +row given");
    repeat (10) @(negedge clk);
    reset_source = 1'b0;
    counter_rst = 1'b0;
    repeat (6) @(negedge clk);

    case (row)
      "sram_stop_scrub_landing": row_stop_scrub_landing();
      "sram_stop_pass": row_stop_pass();
      "sram_stop_held_capture": row_stop_held_capture();
      "sram_capture_after_stop": row_capture_after_stop();
      default: give_up($sformatf("unknown row %s", row));
    endcase

    repeat (20) @(negedge clk);
    finish();
  end

endmodule
