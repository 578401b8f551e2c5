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
  logic [2:0]  reset_source = '1;
  logic [2:0]  counter_source = '1;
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
    .clk, .reset_source, .counter_source,
    .capture_data, .capture_empty, .capture_read_enable,
    .replay_a_data, .replay_a_write, .replay_a_level, .replay_a_in_reset,
    .replay_b_data, .replay_b_write, .replay_b_level, .replay_b_in_reset,
    .capture_start, .capture_words, .replay_start, .replay_words, .stop,
    .command_seen(1'b0), .command_tag(2'd0),
    .capture_count, .reset_echo(), .capture_complete, .replay_busy,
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
  longint scrub_returns_a [$];
  longint slot_a [$];
  longint slot_b [$];
  longint reset_cycles [$];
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
    if (dut.side_a.read_scrub)
      scrub_returns_a.push_back(cycle);
    if (dut.side_a.slot_valid)
      slot_a.push_back(cycle);
    if (dut.side_b.slot_valid)
      slot_b.push_back(cycle);
    if (dut.rst)
      reset_cycles.push_back(cycle);
  end

  function automatic longint first_event(ref longint events [$], input longint from);
    foreach (events[i])
      if (events[i] >= from)
        return events[i];
    return -1;
  endfunction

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

  // a cycle relative to s for messages
  function automatic string after(longint at, longint s);
    if (at < 0)
      return "never";
    return $sformatf("s %s %0d", at < s ? "-" : "+", at < s ? s - at : at - s);
  endfunction

  // changes of one sram word, seen at the rising edge that ends the cycle of the landing
  int     watch_side = -1;
  int     watch_address = 0;
  logic [35:0] watch_before;
  longint watch_changes [$];

  always @(posedge clk)
    if (watch_side >= 0) begin
      if (stored(watch_side, watch_address) != watch_before)
        watch_changes.push_back(cycle);
      watch_before = stored(watch_side, watch_address);
    end

  function automatic void watch(int side, int address);
    watch_side = side;
    watch_address = address;
    watch_before = stored(side, address);
    watch_changes.delete();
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

  // the capture fifo is one reset unit with sram_clk, so a reset empties it
  function automatic void flush_capture();
    capture_queue.delete();
    capture_ids.delete();
  endfunction

  task automatic reset_domain(int cycles);
    reset_source = '1;
    flush_capture();
    repeat (cycles) @(negedge clk);
    reset_source = '0;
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
    wait_until(s + 450, "end of the stopped capture's words");

    write_at = first_grant(0, CAPTURE_WRITE, address, arrival);
    check(write_at == s + delay, $sformatf("%s: capture write to word %0d granted in %s", what, address,
                                           after(write_at, s)));
    scrub_at = first_grant(0, SCRUB_READ, NONE, arrival);
    check(scrub_at == write_at + 2 && monitor_a.address_of(SCRUB_READ, arrival) == address,
          $sformatf("%s: first scrub read granted in %s to word %0d", what, after(scrub_at, s),
                    monitor_a.address_of(SCRUB_READ, arrival)));
    check(grants(CAPTURE_WRITE, s + 3, cycle) == 0, $sformatf("%s: capture writes granted after s + 2", what));

    written_back = monitor_a.count(SCRUB_WRITE, s, cycle);
    note($sformatf("%s: word %0d written in %s, scrub read in %s, %0d write-backs, stop acting in %0d", what,
                   address, after(write_at, s), after(scrub_at, s), written_back, s));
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

    check(monitor_a.count(REPLAY_READ, s - 6, s + 1) == 4 && monitor_b.count(REPLAY_READ, s - 6, s + 1) == 4,
          $sformatf("%s: replay reads every other cycle up to the stop", what));
    if (phase == 0)
      check(events_between(left_a, s, s) == 1, $sformatf("%s: a word leaves sram A in s", what));
    else
      check(events_between(left_a, s - 1, s - 1) == 1 && events_between(left_a, s + 1, s + 1) == 1,
            $sformatf("%s: words leave sram A in s - 1 and s + 1", what));

    note($sformatf("%s: stop acting in %0d, last replay reads in %s and %s, last fifo writes in %s and %s", what, s,
                   after(monitor_a.last(REPLAY_READ, arrival, cycle), s), after(monitor_b.last(REPLAY_READ, arrival, cycle), s),
                   after(fifo_a.write_cycles[$], s), after(fifo_b.write_cycles[$], s)));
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
          $sformatf("%s: stopped capture's last write granted in %s", what,
                    after(last_capture_write(arrival, next_arrival + 1), s)));
    written = grants(CAPTURE_WRITE, next_arrival + 2, done);
    note($sformatf("%s: stop acting in %0d, command in %s, complete in %0d", what, s, after(next_arrival, s), done));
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

  // scrub rows

  // the walk held at the last capture address of a side while a capture with an upset old word
  // there runs at the full fifo rate
  task automatic scrub_after_capture_end(int words, inout int generation);
    int side, last_address, corrected_before;
    longint walked, arrival, done, last, first_a, first_b;
    string what;

    side = (words - 1) % 2;
    last_address = (words - 1) / 2;
    what = $sformatf("capture of %0d words ending on sram %s", words, side == 0 ? "A" : "B");
    wait_grant(side, SCRUB_READ, last_address - 1, cycle - 2, 64 * 40, walked);
    if (side == 0)
      sram_a.flip(last_address, 36'(1) << 21);
    else
      sram_b.flip(last_address, 36'(1) << 21);
    corrected_before = int'(side == 0 ? ecc_a_corrected : ecc_b_corrected);

    start_capture(generation + 1, words, arrival);
    wait_complete(arrival, 40 * words + 2000, done);
    last = last_capture_write(arrival, done);
    wait_until(done + 200, "scrub after the capture");
    first_a = first_grant(0, SCRUB_READ, NONE, arrival);
    first_b = first_grant(1, SCRUB_READ, NONE, arrival);
    note($sformatf("%s: last write in %0d, first scrub reads in c + %0d and c + %0d", what, last, first_a - last,
                   first_b - last));
    check(first_grant(side, CAPTURE_WRITE, last_address, arrival) == last, $sformatf("%s: last write to the last address", what));
    check(first_a >= last + 11 && monitor_a.address_of(SCRUB_READ, arrival) == 0,
          $sformatf("%s: first scrub read of sram A in c + %0d to word %0d", what, first_a - last,
                    monitor_a.address_of(SCRUB_READ, arrival)));
    check(first_b >= last + 11 && monitor_b.address_of(SCRUB_READ, arrival) == 0,
          $sformatf("%s: first scrub read of sram B in c + %0d to word %0d", what, first_b - last,
                    monitor_b.address_of(SCRUB_READ, arrival)));
    check(int'(side == 0 ? ecc_a_corrected : ecc_b_corrected) == corrected_before,
          $sformatf("%s: the upset old word is never read", what));
    set_image(generation + 1, words);
    check_array(words, what);
    full_pass(words, {what, ", pass"});
    generation++;
  endtask

  task automatic row_scrub_after_capture_end();
    int generation;
    generation = 1;
    full_capture(generation, 63, "first capture");
    scrub_after_capture_end(63, generation);
    full_capture(generation + 1, 64, "second capture");
    generation++;
    scrub_after_capture_end(64, generation);
  endtask

  // a capture begun so that the scrub read of word 0 of sram A, upset, is granted in its cycle
  // 1 or 2, and the capture write to word 0 lands between the read and its write-back
  task automatic scrub_vs_capture(int capture_cycle, int last_address, inout int generation);
    int corrected_before;
    longint before_last, walked, predicted, arrival, begin_cycle, scrub_at, write_at, done;
    string what;

    what = $sformatf("scrub read in capture cycle %0d", capture_cycle);
    wait_grant(0, SCRUB_READ, last_address - 1, cycle - 2, 64 * 40, before_last);
    wait_grant(0, SCRUB_READ, last_address, before_last, 200, walked);
    check(walked - before_last == 64, $sformatf("%s: scrub reads %0d cycles apart", what, walked - before_last));
    predicted = walked + 64;
    sram_a.flip(0, 36'(1) << 9);
    corrected_before = int'(ecc_a_corrected);

    // the capture's first cycle b follows the command by three cycles
    wait_until(predicted - capture_cycle - 2, "capture command");
    start_capture(generation + 1, 2 * last_address + 2, arrival);
    begin_cycle = arrival + 3;
    wait_complete(arrival, 40 * 128 + 2000, done);
    wait_until(done + 20, "end of the scrub entry");

    scrub_at = first_grant(0, SCRUB_READ, NONE, arrival);
    write_at = first_grant(0, CAPTURE_WRITE, 0, arrival);
    note($sformatf("%s: capture from %0d, scrub read of word %0d in b + %0d, capture write in b + %0d", what,
                   begin_cycle, monitor_a.address_of(SCRUB_READ, arrival), scrub_at - begin_cycle, write_at - begin_cycle));
    check(scrub_at == begin_cycle + capture_cycle - 1 && monitor_a.address_of(SCRUB_READ, arrival) == 0,
          $sformatf("%s: scrub read of word 0 in b + %0d", what, scrub_at - begin_cycle));
    check(write_at > scrub_at && write_at < scrub_at + 10, $sformatf("%s: capture write to word 0 between the read and its write-back", what));
    check(int'(ecc_a_corrected) == corrected_before + 1, $sformatf("%s: the scrub read counts the flip", what));
    check(monitor_a.count(SCRUB_WRITE, arrival, cycle) == 0, $sformatf("%s: write-back dropped", what));
    check(grants(SCRUB_READ, begin_cycle + 2, done) == 0, $sformatf("%s: no scrub read from the capture's third cycle", what));
    set_image(generation + 1, 2 * last_address + 2);
    check_array(2 * last_address + 2, what);
    full_pass(2 * last_address + 2, {what, ", pass"});
    generation++;
  endtask

  task automatic row_scrub_vs_capture_start();
    int generation;
    generation = 1;
    full_capture(generation, 32, "first capture");
    scrub_vs_capture(1, 15, generation);
    scrub_vs_capture(2, 15, generation);
  endtask

  // a corr_clk reset alone, its replay fifo reset rising a few cycles after a scrub read of sram A
  // granted between replay reads
  task automatic scrub_read_cancel(bit upset, int delay, int words);
    int corrected_before, replay_corrected, address;
    longint seen, pass_arrival, scrub_at, reset_at, write_back, next_read;
    string what;

    if (upset)
      what = $sformatf("corr_clk reset %0d cycles after a scrub read of an upset word", delay);
    else
      what = $sformatf("corr_clk reset %0d cycles after a scrub read of a clean word", delay);
    wait_grant(0, SCRUB_READ, NONE, cycle - 2, 200, seen);
    address = monitor_a.address_of(SCRUB_READ, seen) + 1;
    if (address >= words / 2)
      give_up("the walk is at the end of its range");
    if (upset)
      sram_a.flip(address, 36'(1) << 30);
    corrected_before = int'(ecc_a_corrected);
    replay_corrected = fifo_a.corrected;

    fifo_a.open_pass();
    fifo_b.open_pass();
    for (int i = 0; i < words; i++)
      if (i % 2 == 0)
        fifo_a.expect_word(image[0][i / 2]);
      else
        fifo_b.expect_word(image[1][i / 2]);
    send_replay(words, pass_arrival);

    // the grant itself, since the pins show it two cycles late
    scrub_at = -1;
    repeat (200) begin
      if (dut.side_a.controller.scrub_read_grant && dut.side_a.scrub_address == 21'(address)) begin
        scrub_at = cycle;
        break;
      end
      @(negedge clk);
    end
    if (scrub_at < 0)
      give_up($sformatf("%s: no scrub read of word %0d in the pass", what, address));
    reset_at = scrub_at + delay;
    wait_until(reset_at, "replay fifo reset");
    replay_a_in_reset = 1'b1;
    replay_b_in_reset = 1'b1;
    repeat (6) @(negedge clk);
    replay_a_in_reset = 1'b0;
    replay_b_in_reset = 1'b0;
    wait_until(scrub_at + 100, "end of the scrub entry");

    check(first_grant(0, SCRUB_READ, address, pass_arrival) == scrub_at &&
          monitor_a.count(REPLAY_READ, scrub_at - 3, scrub_at + 1) >= 2,
          $sformatf("%s: scrub read granted between replay reads", what));
    check(events_between(scrub_returns_a, scrub_at + 7, scrub_at + 7) == 1,
          $sformatf("%s: scrub data returned to the scrub engine in cycle %0d", what, first_event(scrub_returns_a, scrub_at)));
    check(events_between(left_a, scrub_at + 7, scrub_at + 7) == 0 && fifo_a.writes_between(reset_at, cycle) == 0 &&
          fifo_b.writes_between(reset_at, cycle) == 0, $sformatf("%s: no word enters the replay fifo after the reset", what));
    write_back = first_grant(0, SCRUB_WRITE, address, scrub_at);
    next_read = first_grant(0, SCRUB_READ, NONE, scrub_at + 1);
    note($sformatf("%s: scrub read of word %0d in %0d, write-back in %0d, next scrub read of word %0d in %0d", what, address,
                   scrub_at, write_back, monitor_a.address_of(SCRUB_READ, scrub_at + 1), next_read));
    // the pass has read the upset word before the scrub, and counts it once more
    replay_corrected = fifo_a.corrected - replay_corrected;
    if (upset) begin
      check(write_back == scrub_at + 10 && stored(0, address) == image[0][address],
            $sformatf("%s: word %0d corrected and written back", what, address));
      check(replay_corrected == 1 && int'(ecc_a_corrected) == corrected_before + 2,
            $sformatf("%s: %0d corrections counted, %0d of them on the pass", what,
                      int'(ecc_a_corrected) - corrected_before, replay_corrected));
    end else begin
      check(write_back < 0 && int'(ecc_a_corrected) == corrected_before && replay_corrected == 0,
            $sformatf("%s: no write-back and no correction", what));
    end
    check(monitor_a.address_of(SCRUB_READ, scrub_at + 1) == address + 1, $sformatf("%s: the walk goes on to the next word", what));
    check(events_between(busy_cycles, reset_at + 1, cycle) == 0, $sformatf("%s: pass aborted", what));
    full_pass(words, {what, ", next pass"});
  endtask

  task automatic row_scrub_read_cancel();
    full_capture(1, 256, "capture");
    scrub_read_cancel(1'b1, 1, 256);
    scrub_read_cancel(1'b0, 1, 256);
    scrub_read_cancel(1'b1, 4, 256);
    scrub_read_cancel(1'b0, 4, 256);
  endtask

  // an sram_clk reset first asserted in cycle w + offset for a write granted in w, a capture write
  // or a scrub write-back, and a capture command in the first cycle after the reset
  task automatic reset_held_write(bit write_back, int offset, inout int generation);
    int address, side;
    longint seen, scrub_at, read_at, arrival, granted, source_at, released, next_arrival, first_slot, first_write, done;
    logic [35:0] held_word;
    string what;

    what = $sformatf("sram_clk reset in w + %0d of a %s", offset, write_back ? "scrub write-back" : "capture write");
    if (write_back) begin
      side = 0;
      wait_grant(0, SCRUB_READ, NONE, cycle - 2, 200, seen);
      address = monitor_a.address_of(SCRUB_READ, seen) + 1;
      if (address >= 32)
        give_up("the walk is at the end of its range");
      sram_a.flip(address, 36'(1) << 3);
      held_word = image[0][address];
      wait_grant(0, SCRUB_READ, address, seen + 1, 200, scrub_at);
      granted = scrub_at + 10;
    end else begin
      side = 1;
      address = 10;
      held_word = capture_word(generation + 1, 2 * address + 1);
      start_capture(generation + 1, 64, arrival);
      wait_capture_read(2 * address + 1, 2000, read_at);
      granted = read_at + 6;
    end
    watch(side, address);
    source_at = granted + offset - 2;
    wait_until(source_at, "sram_clk reset");
    reset_source = '1;
    flush_capture();
    repeat (3) @(negedge clk);
    reset_source = '0;
    released = source_at + 5;
    wait_until(released, "capture command");
    check(!capture_complete && events_between(complete_rises, granted, cycle) == 0,
          $sformatf("%s: capture complete clear in the first cycle after the reset", what));
    send_capture(64, next_arrival);
    repeat (2) @(negedge clk);
    load_capture(generation + 2, 64);

    check(first_grant(side, write_back ? SCRUB_WRITE : CAPTURE_WRITE, address, granted - 20) == granted,
          $sformatf("%s: write to word %0d granted in %0d", what, address, granted));
    check(first_event(reset_cycles, granted) == granted + offset && events_between(reset_cycles, granted, cycle) == 3 &&
          next_arrival == granted + offset + 3, $sformatf("%s: reset in w + %0d to w + %0d, command in the next cycle", what,
                                                        first_event(reset_cycles, granted) - granted, offset + 2));
    check(stored(side, address) == held_word && watch_changes.size() == 1 && watch_changes[0] == granted + 4,
          $sformatf("%s: the held write lands with its address and data in w + %0d", what,
                    watch_changes.size() > 0 ? watch_changes[0] - granted : -1));
    watch_side = -1;

    wait_complete(next_arrival, 40 * 64 + 2000, done);
    first_slot = first_event(slot_a, next_arrival);
    first_write = first_grant(0, CAPTURE_WRITE, NONE, next_arrival);
    check(first_write == first_slot && first_write == next_arrival + 3 + 7,
          $sformatf("%s: first write of the next capture in b + %0d, its word in the slot in b + %0d", what,
                    first_write - next_arrival - 3, first_slot - next_arrival - 3));
    set_image(generation + 2, 64);
    check_array(64, {what, ", next capture"});
    generation += 2;
  endtask

  task automatic row_reset_held_write();
    int generation;
    generation = 1;
    full_capture(generation, 64, "first capture");
    for (int offset = 1; offset <= 4; offset++) begin
      reset_held_write(1'b0, offset, generation);
      reset_held_write(1'b1, offset, generation);
    end
  endtask

  initial begin
    if (!$value$plusargs("row=%s", row))
      give_up("no +row given");
    repeat (10) @(negedge clk);
    reset_source = '0;
    counter_source = '0;
    repeat (6) @(negedge clk);

    case (row)
      "sram_stop_scrub_landing": row_stop_scrub_landing();
      "sram_stop_pass": row_stop_pass();
      "sram_stop_held_capture": row_stop_held_capture();
      "sram_capture_after_stop": row_capture_after_stop();
      "sram_scrub_after_capture_end": row_scrub_after_capture_end();
      "sram_scrub_vs_capture_start": row_scrub_vs_capture_start();
      "sram_scrub_read_cancel": row_scrub_read_cancel();
      "sram_reset_held_write": row_reset_held_write();
      default: give_up($sformatf("unknown row %s", row));
    endcase

    repeat (20) @(negedge clk);
    finish();
  end

endmodule
