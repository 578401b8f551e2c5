module sram_subsystem (
  input  logic        clk,
  input  logic [2:0]  reset_source,
  input  logic [2:0]  counter_source,
  input  logic [35:0] capture_data,
  input  logic        capture_empty,
  output logic        capture_read_enable,
  output logic [35:0] replay_a_data,
  output logic        replay_a_write,
  input  logic [9:0]  replay_a_level,
  input  logic        replay_a_in_reset,
  output logic [35:0] replay_b_data,
  output logic        replay_b_write,
  input  logic [9:0]  replay_b_level,
  input  logic        replay_b_in_reset,
  input  logic        capture_start,
  input  logic [22:0] capture_words,
  input  logic        replay_start,
  input  logic [22:0] replay_words,
  input  logic        stop,
  input  logic        command_seen,
  input  logic [1:0]  command_tag,
  output logic [22:0] capture_count,
  output logic [1:0]  reset_echo,
  output logic        capture_complete,
  output logic        replay_busy,
  output logic [15:0] ecc_a_corrected,
  output logic [15:0] ecc_a_uncorrectable,
  output logic [15:0] ecc_b_corrected,
  output logic [15:0] ecc_b_uncorrectable,
  output logic        sram_a_clk,
  output logic [20:0] sram_a_addr,
  inout  wire  [35:0] sram_a_dq,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_adv_ld_n,
  output logic        sram_a_oe_n,
  output logic [3:0]  sram_a_bw_n,
  output logic        sram_b_clk,
  output logic [20:0] sram_b_addr,
  inout  wire  [35:0] sram_b_dq,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_adv_ld_n,
  output logic        sram_b_oe_n,
  output logic [3:0]  sram_b_bw_n
);

  // the domain reset, registered in three copies for the shared logic and each side
  logic rst, side_a_rst, side_b_rst;

  reset_copies shared_reset_copies (.clk, .reset_in(reset_source), .rst, .rst_next());
  reset_copies side_a_reset_copies (.clk, .reset_in(reset_source), .rst(side_a_rst), .rst_next());
  reset_copies side_b_reset_copies (.clk, .reset_in(reset_source), .rst(side_b_rst), .rst_next());

  // each side's replay reads and scrub engine have copies of their own, because their resets reach
  // every bit of the read address and count and of the walk
  logic side_a_replay_rst, side_b_replay_rst, side_a_scrub_rst, side_b_scrub_rst;

  reset_copies side_a_replay_reset_copies (.clk, .reset_in(reset_source), .rst(side_a_replay_rst), .rst_next());
  reset_copies side_b_replay_reset_copies (.clk, .reset_in(reset_source), .rst(side_b_replay_rst), .rst_next());
  reset_copies side_a_scrub_reset_copies (.clk, .reset_in(reset_source), .rst(side_a_scrub_rst), .rst_next());
  reset_copies side_b_scrub_reset_copies (.clk, .reset_in(reset_source), .rst(side_b_scrub_rst), .rst_next());

  // the ECC counters, which only a board reset clears, have copies of their own
  logic counter_rst;

  reset_copies counter_reset_copies (.clk, .reset_in(counter_source), .rst(counter_rst), .rst_next());

  // the word ranges of each side have their own copies, because their resets reach every bit
  logic range_rst [2];

  for (genvar side = 0; side < 2; side++) begin : range
    reset_copies range_reset_copies (.clk, .reset_in(reset_source), .rst(range_rst[side]), .rst_next());
  end

  // commands, registered once more so that the link's votes and the operation's decode stay off
  // the unit's paths
  logic capture_start_seen, replay_start_seen, stop_seen;

  voted_register #(.WIDTH(1)) capture_start_register (.clk, .rst, .d(capture_start), .q(capture_start_seen));
  voted_register #(.WIDTH(1)) replay_start_register (.clk, .rst, .d(replay_start), .q(replay_start_seen));
  voted_register #(.WIDTH(1)) stop_register (.clk, .rst, .d(stop), .q(stop_seen));

  localparam int FIFO_DEPTH = 512;
  localparam int CREDIT_LEVEL = FIFO_DEPTH - 8;

  // side ports, index 0 for sram a (even words)
  logic        slot_load [2];
  logic        granted [2];
  logic        busy [2];
  logic        credit [2];
  logic [22:0] last [2];
  logic        done [2];
  logic        read_valid [2];
  logic [35:0] read_data [2];
  logic        corrected [2];
  logic        uncorrectable [2];
  logic        start_issue [2], start_local, halt_issue;
  logic        scrub_arm, scrub_restart;
  logic [22:0] scrub_last [2];
  logic        slot_enable;
  logic [20:0] load_address;

  // capture state, triplicated
  logic        capture_begin;
  logic        capturing, capturing_next;
  logic        first_seen, first_seen_next;
  logic [22:0] next_word, next_word_next;
  logic [22:0] unwritten [2], unwritten_next [2], unwritten_step [2], unwritten_first [2];
  logic        granted_seen [2], granted_high [2];
  logic        complete_next;
  logic        finished, completing;
  logic [5:0]  fetch, fetch_next;

  voted_register #(.WIDTH(1)) capturing_register (.clk, .rst, .d(capturing_next), .q(capturing));
  voted_register #(.WIDTH(1)) first_seen_register (.clk, .rst, .d(first_seen_next), .q(first_seen));
  voted_register #(.WIDTH(23)) next_word_register (.clk, .rst, .d(next_word_next), .q(next_word));
  voted_register #(.WIDTH(1)) complete_register (.clk, .rst, .d(complete_next), .q(capture_complete));
  voted_register #(.WIDTH(6), .RESET_VALUE(6'd1)) fetch_register (.clk, .rst, .d(fetch_next), .q(fetch));

  // the counters step to values formed a cycle earlier, which holds because
  // words are taken six cycles apart, and each half of a counter has its own
  // registered controls so that no vote drives a whole counter
  logic [22:0] next_word_step, untaken, untaken_next, untaken_step, untaken_first;
  logic [3:0]  taking;
  logic        take_now;
  logic [1:0]  clear_word, clear_written;
  logic        load_limit;

  voted_register #(.WIDTH(23)) next_word_step_register (
    .clk, .rst(1'b0), .d(next_word + 1'b1), .q(next_word_step)
  );

  // words still to take and, for each side, to write, counting down to -1 so
  // that a sign bit ends each without a wide comparison. The counts have no reset: each capture
  // command reloads them, and they keep the words written through a domain reset, so that
  // CAPTURE_COUNT still gives them when a reset ends the capture.
  voted_register #(.WIDTH(23), .RESET_VALUE('1)) untaken_register (
    .clk, .rst(1'b0), .d(untaken_next), .q(untaken)
  );
  voted_register #(.WIDTH(23)) untaken_step_register (.clk, .rst(1'b0), .d(untaken - 1'b1), .q(untaken_step));

  // the first values are registered from the word count on every clock, which holds because the
  // count is steady from the clock of the command and the clears follow it by two clocks
  voted_register #(.WIDTH(23)) untaken_first_register (
    .clk, .rst(1'b0), .d(capture_words - 1'b1), .q(untaken_first)
  );

  for (genvar part = 0; part < 4; part++) begin : take
    voted_register #(.WIDTH(1)) taking_register (.clk, .rst, .d(take_now), .q(taking[part]));
  end

  for (genvar half = 0; half < 2; half++) begin : clear
    voted_register #(.WIDTH(1)) clear_word_register (.clk, .rst, .d(capture_start_seen), .q(clear_word[half]));
  end

  voted_register #(.WIDTH(1)) load_limit_register (.clk, .rst, .d(capture_start_seen), .q(load_limit));

  // commands are registered first and wait while the other engine is busy
  logic capture_held, replay_held;
  logic fifo_reset;
  logic starting;
  logic replaying;

  assign fifo_reset = replay_a_in_reset | replay_b_in_reset;

  voted_register #(.WIDTH(1)) capture_held_register (
    .clk, .rst, .d(!stop_seen && !capture_begin && (capture_held || capture_start_seen)), .q(capture_held)
  );
  voted_register #(.WIDTH(1)) replay_held_register (
    .clk, .rst, .d(!stop_seen && !starting && !fifo_reset && (replay_held || replay_start_seen)), .q(replay_held)
  );

  assign capture_begin = capture_held && !replaying;

  logic [22:0] capture_limit;

  voted_register #(.WIDTH(23)) capture_limit_register (
    .clk, .rst(1'b0), .d(load_limit ? capture_words : capture_limit), .q(capture_limit)
  );

  for (genvar side = 0; side < 2; side++) begin : count
    voted_register #(.WIDTH(1)) clear_written_register (
      .clk, .rst(1'b0), .d(capture_start_seen), .q(clear_written[side])
    );
    voted_register #(.WIDTH(23), .RESET_VALUE('1)) unwritten_register (
      .clk, .rst(1'b0), .d(unwritten_next[side]), .q(unwritten[side])
    );
    voted_register #(.WIDTH(23)) unwritten_step_register (
      .clk, .rst(1'b0), .d(unwritten[side] - 1'b1), .q(unwritten_step[side])
    );

    // half the count less one, rounded up for side a, in one subtraction; a count of all ones,
    // which the control never sends, would give side a half the count instead of -1
    voted_register #(.WIDTH(23)) unwritten_first_register (
      .clk, .rst(1'b0), .d({1'b0, capture_words[22:1]} - 23'(side == 1 || !capture_words[0])),
      .q(unwritten_first[side])
    );

    always_comb begin
      unwritten_next[side][11:0] = granted_seen[side] ? unwritten_step[side][11:0] : unwritten[side][11:0];
      unwritten_next[side][22:12] = granted_high[side] ? unwritten_step[side][22:12] : unwritten[side][22:12];
      if (clear_written[side])
        unwritten_next[side] = unwritten_first[side];
    end
  end

  // status only, two cycles late and from one cycle's counts
  logic [22:0] count_partial, unwritten_held;

  voted_register #(.WIDTH(23)) count_partial_register (
    .clk, .rst(1'b0), .d(capture_limit - 23'd2 - unwritten[0]), .q(count_partial)
  );
  voted_register #(.WIDTH(23)) unwritten_held_register (.clk, .rst(1'b0), .d(unwritten[1]), .q(unwritten_held));
  voted_register #(.WIDTH(23)) capture_count_register (
    .clk, .rst(1'b0), .d(count_partial - unwritten_held), .q(capture_count)
  );

  // reset echo: the tag of the last command, given once the domain has been in reset for four
  // clocks, when the last write granted before the reset has reached capture_count. A snapshot
  // that carries it therefore carries the final count. A command clears it, and no command
  // arrives while the domain is in reset.
  logic [1:0] last_tag;
  logic [3:0] reset_age;

  voted_register #(.WIDTH(2)) last_tag_register (
    .clk, .rst(1'b0), .d(command_seen ? command_tag : last_tag), .q(last_tag)
  );
  voted_register #(.WIDTH(4)) reset_age_register (.clk, .rst(1'b0), .d({reset_age[2:0], rst}), .q(reset_age));
  voted_register #(.WIDTH(2)) reset_echo_register (
    .clk, .rst(1'b0), .d(command_seen ? 2'd0 : (rst && reset_age[3] ? last_tag : reset_echo)), .q(reset_echo)
  );

`ifdef VERILATOR
  logic [22:0] count_before;
  logic [1:0]  echo_before;

  always_ff @(posedge clk) begin
    count_before <= capture_count;
    echo_before <= reset_echo;
    if (!counter_rst && echo_before != '0 && reset_echo != '0)
      assert (capture_count == count_before) else $error("capture count moved after the reset echo");
  end
`endif

  // capture fifo reads, one word every six cycles
  // words ahead of the first-word flag are left from an earlier capture and
  // are dropped
  logic        slot_busy_ahead [2];
  logic [35:0] fetched;
  logic        fetch_flag;
  logic        target;
  logic        read_enable_next;

  // the read enable is registered from the next values of what it reads, so
  // that the fifo's empty flag meets it inside the fifo alone
  // it is written out for the cycles in which it can be set, fetch cycles 5 and
  // 0 with no stop or capture begin, where the word index only clears, and a
  // running capture means an idle replay engine, so the held command stands for
  // the capture begin
  logic target_next;

  assign target = next_word[0];
  assign target_next = !clear_word[0] && next_word[0];
  // the fifo's empty flag is a vote of registers, and it meets the read enable and the fetch cycle
  // in the last LUT: each is formed as a term that holds whatever the flag and a term that holds
  // when the fifo is empty, and keep stops synthesis from moving the flag in front of them
  (* keep *) logic enable_kept, enable_on_empty, fetch_wait_kept, fetch_wait_on_empty, fetch_read_kept;
  logic enable_common;

  assign enable_common = capturing && !capture_held && !stop_seen && !finished && !untaken[22] &&
                         !slot_busy_ahead[target_next];
  // a read is taken when the enable meets a fifo that is not empty; fetch cycle 0 without a read is
  // fetch[0] without the enable, or fetch[0] with the enable and an empty fifo
  assign enable_kept = enable_common && (fetch[5] || (fetch[0] && !capture_read_enable));
  assign enable_on_empty = enable_common && fetch[0] && capture_read_enable;
  assign read_enable_next = enable_kept || (enable_on_empty && capture_empty);

  voted_register #(.WIDTH(1)) read_enable_register (
    .clk, .rst, .d(read_enable_next), .q(capture_read_enable)
  );

  // checked in the Verilator simulation only, so that its register stays out
  // of the upset campaign's netlist
`ifdef VERILATOR
  logic words_left;
  logic slot_busy [2];

  always_ff @(posedge clk) begin
    words_left <= !untaken[22] && !capture_begin;
    for (int side = 0; side < 2; side++)
      slot_busy[side] <= !rst && slot_enable && (slot_load[side] || (slot_busy[side] && !granted_seen[side]));
    if (!rst) begin
      assert (capture_read_enable == (capturing && fetch[0] && !slot_busy[target] && words_left))
        else $error("capture read enable formed ahead differs");
      assert (slot_busy_ahead[0] == (slot_enable && (slot_load[0] || (slot_busy[0] && !granted_seen[0])))
              && slot_busy_ahead[1] == (slot_enable && (slot_load[1] || (slot_busy[1] && !granted_seen[1]))))
        else $error("slot busy formed ahead differs");
      assert (!(capturing && replaying)) else $error("capture and replay both running");
      assert ($onehot(fetch)) else $error("fetch cycle not one-hot");
      for (int side = 0; side < 2; side++) begin
        if (clear_written[side])
          assert (unwritten_first[side] == 23'((capture_words + 23'(side == 0)) >> 1) - 1'b1)
            else $error("first count of words to write differs");
        if (start_local)
          assert (last[side] == 23'((replay_words + 23'(side == 0)) >> 1) - 1'b1)
            else $error("last replay word differs");
      end
    end
  end
`endif

  // the fifo output holds its word until the next read, so these copies need
  // no enable
  // the block ram's clock to output leaves no time for logic, so the word is
  // registered as it leaves the fifo and its code is formed a cycle later
  // the first-word flag (data bit 28, code position 35) is corrected in the
  // next cycle, and the take of fetch cycle 4 is decided in cycle 3
  logic flag_bit, flag_flipped;

  always_ff @(posedge clk)
    fetched <= capture_data;

  logic [5:0] fetched_syndrome;
  logic       fetched_parity;

  secded_syndrome #(.DATA_BITS(29)) fetched_check (
    .code(fetched), .syndrome(fetched_syndrome), .parity(fetched_parity));

  always_ff @(posedge clk) begin
    flag_flipped <= fetched_parity && fetched_syndrome == 6'd35;
    flag_bit <= fetched[35];
  end

  assign fetch_flag = flag_bit ^ flag_flipped;
  assign take_now = fetch[3] && !stop_seen && !capture_begin && (first_seen || fetch_flag);

  logic take_fetched, take_high;

  assign take_fetched = taking[0];
  assign take_high = taking[1];

  // the word reaches its side's slot through one register here, and the slot
  // counts as busy until that side's registered grant returns
  // the busy flag is kept a clock ahead, from the values that load the slot's
  // enable, load and grant registers
  voted_register #(.WIDTH(21)) load_address_register (
    .clk, .rst(1'b0), .d(take_fetched ? next_word[21:1] : load_address), .q(load_address)
  );
  voted_register #(.WIDTH(1)) slot_enable_register (.clk, .rst, .d(capturing), .q(slot_enable));

  for (genvar side = 0; side < 2; side++) begin : slot
    // no reset here: a write issued in the clock before the reset is counted after it
    voted_register #(.WIDTH(1)) granted_register (.clk, .rst(1'b0), .d(granted[side]), .q(granted_seen[side]));
    voted_register #(.WIDTH(1)) granted_high_register (.clk, .rst(1'b0), .d(granted[side]), .q(granted_high[side]));

    voted_register #(.WIDTH(1)) load_register (.clk, .rst, .d(take_fetched && target == side), .q(slot_load[side]));
    voted_register #(.WIDTH(1)) busy_register (
      .clk, .rst,
      .d(capturing && ((take_fetched && target == side) || (slot_busy_ahead[side] && !granted[side]))),
      .q(slot_busy_ahead[side])
    );
  end

  // end of capture, every word counted and both write stages empty
  assign completing = capturing && finished;

  voted_register #(.WIDTH(1)) finished_register (
    .clk, .rst(1'b0), .d(unwritten[0][22] && unwritten[1][22] && !capture_begin && !busy[0] && !busy[1]),
    .q(finished)
  );

  // word index, cleared in the cycle after the command, before the capture
  // can take a word
  always_comb begin
    next_word_next[11:0] = take_fetched ? next_word_step[11:0] : next_word[11:0];
    next_word_next[22:12] = take_high ? next_word_step[22:12] : next_word[22:12];
    if (clear_word[0])
      next_word_next[11:0] = '0;
    if (clear_word[1])
      next_word_next[22:12] = '0;

    untaken_next[11:0] = taking[2] ? untaken_step[11:0] : untaken[11:0];
    untaken_next[22:12] = taking[3] ? untaken_step[22:12] : untaken[22:12];
    if (clear_word[0])
      untaken_next[11:0] = untaken_first[11:0];
    if (clear_word[1])
      untaken_next[22:12] = untaken_first[22:12];
  end

  // capture state, a begin taking precedence over a stop and a stop over the end
  logic fetch_restart;

  assign fetch_restart = stop_seen || capture_begin;
  assign capturing_next = capture_begin || (capturing && !stop_seen && !finished);
  assign complete_next = !capture_begin && !capture_start_seen && (capture_complete || completing);
  assign first_seen_next = !capture_begin && (first_seen || take_fetched);

  // fetch cycle, one-hot, waiting in cycle 0 for a read
  assign fetch_wait_kept = fetch_restart || fetch[5] || (fetch[0] && !capture_read_enable);
  assign fetch_wait_on_empty = fetch[0] && capture_read_enable;
  assign fetch_read_kept = !fetch_restart && fetch[0] && capture_read_enable;
  assign fetch_next[0] = fetch_wait_kept || (fetch_wait_on_empty && capture_empty);
  assign fetch_next[1] = fetch_read_kept && !capture_empty;
  assign fetch_next[5:2] = fetch_restart ? 4'd0 : fetch[4:1];

  // replay state, triplicated
  logic        replaying_next;
  logic        halt, masking;
  logic [1:0]  settling;
  logic        done_seen [2];
  logic        replay_write [2];
  logic [35:0] replay_data [2];

  voted_register #(.WIDTH(1)) replaying_register (.clk, .rst, .d(replaying_next), .q(replaying));

  assign replay_busy = replaying;
  assign starting = replay_held && !replaying && !capturing && !capture_held && !fifo_reset && !stop_seen;

  // a stop or fifo reset reaches both sides two cycles later, and each side
  // then cancels every read granted before and withholds the read of that cycle
  assign halt = stop_seen | fifo_reset;

  // the start is registered once for each side and once for the logic here
  voted_register #(.WIDTH(1)) start_local_register (.clk, .rst, .d(starting), .q(start_local));
  voted_register #(.WIDTH(1)) halt_register (.clk, .rst, .d(halt), .q(halt_issue));
  voted_register #(.WIDTH(1)) mask_register (.clk, .rst, .d(halt | halt_issue), .q(masking));

  for (genvar side = 0; side < 2; side++) begin : replay
    // a read is granted nine cycles before its word reaches the fifo,
    // requested three cycles after the level that allowed it and at most every
    // other cycle, so at most six words follow a level of CREDIT_LEVEL
    voted_register #(.WIDTH(1)) credit_register (
      .clk, .rst, .d((side == 0 ? replay_a_level : replay_b_level) <= 10'(CREDIT_LEVEL)), .q(credit[side])
    );
    // the command's word count is held until the next command, which comes
    // too late to reach a side's copy at the start, or is a stop
    // the count is halved and then reduced in two clocks, which still reaches the
    // side with the start, because the start follows the command by three clocks
    logic [22:0] half;

    voted_register #(.WIDTH(23)) half_register (
      .clk, .rst(range_rst[side]), .d(23'((replay_words + 23'(side == 0)) >> 1)), .q(half)
    );
    voted_register #(.WIDTH(23)) last_register (.clk, .rst(range_rst[side]), .d(half - 1'b1), .q(last[side]));
    voted_register #(.WIDTH(1)) done_register (.clk, .rst, .d(done[side]), .q(done_seen[side]));
    voted_register #(.WIDTH(1)) start_register (.clk, .rst, .d(starting), .q(start_issue[side]));

    // words leave the sides from their input registers into the fifo write register here
    always_ff @(posedge clk)
      if (rst)
        replay_write[side] <= 1'b0;
      else
        replay_write[side] <= read_valid[side] & ~masking;

    always_ff @(posedge clk)
      replay_data[side] <= read_data[side];
  end

  assign replay_a_write = replay_write[0];
  assign replay_a_data = replay_data[0];
  assign replay_b_write = replay_write[1];
  assign replay_b_data = replay_data[1];

  // the pass ends when both sides report every read returned, and their
  // reports are ignored until they can follow this start
  voted_register #(.WIDTH(2)) settling_register (
    .clk, .rst, .d({settling[0], start_local}), .q(settling)
  );

  always_comb begin
    replaying_next = replaying;
    if (replaying && done_seen[0] && done_seen[1] && !start_local && settling == '0)
      replaying_next = 1'b0;
    if (halt)
      replaying_next = 1'b0;
    if (starting)
      replaying_next = 1'b1;
  end

  // scrub range, the words of the capture just completed or of the pass just
  // started, and a walk from word 0 after a capture; a pass start is taken from
  // its register, because the start waits on both replay FIFOs' in-reset levels
  // the range and its arm follow the end of capture or the start by a
  // registered copy for each half of each side's range, which keeps the load on
  // each vote small; the restart does not wait, because it must reach the side
  // before the slot enable drops and the side would scrub the old walk
  logic range_complete, range_start;
  logic [1:0] range_complete_part [2], range_start_part [2];

  voted_register #(.WIDTH(1)) range_complete_register (.clk, .rst, .d(completing), .q(range_complete));
  voted_register #(.WIDTH(1)) range_start_register (.clk, .rst, .d(start_local), .q(range_start));

  voted_register #(.WIDTH(1)) scrub_arm_register (.clk, .rst, .d(range_complete | range_start), .q(scrub_arm));
  voted_register #(.WIDTH(1)) scrub_restart_register (.clk, .rst, .d(completing), .q(scrub_restart));

  for (genvar side = 0; side < 2; side++) begin : scrub_range
    logic [22:0] capture_half, capture_last;

    voted_register #(.WIDTH(23)) capture_half_register (
      .clk, .rst(1'b0), .d(23'((capture_limit + 23'(side == 0)) >> 1)), .q(capture_half)
    );
    voted_register #(.WIDTH(23)) capture_last_register (
      .clk, .rst(1'b0), .d(capture_half - 1'b1), .q(capture_last)
    );

    for (genvar half = 0; half < 2; half++) begin : part
      voted_register #(.WIDTH(1)) complete_part_register (
        .clk, .rst, .d(completing), .q(range_complete_part[side][half])
      );
      voted_register #(.WIDTH(1)) start_part_register (
        .clk, .rst, .d(start_local), .q(range_start_part[side][half])
      );
    end

    voted_register #(.WIDTH(12), .RESET_VALUE('1)) scrub_last_low_register (
      .clk, .rst(range_rst[side]),
      .d(range_complete_part[side][0] ? capture_last[11:0] :
         (range_start_part[side][0] ? last[side][11:0] : scrub_last[side][11:0])),
      .q(scrub_last[side][11:0])
    );
    voted_register #(.WIDTH(11), .RESET_VALUE('1)) scrub_last_high_register (
      .clk, .rst(range_rst[side]),
      .d(range_complete_part[side][1] ? capture_last[22:12] :
         (range_start_part[side][1] ? last[side][22:12] : scrub_last[side][22:12])),
      .q(scrub_last[side][22:12])
    );
  end

  // ecc counters
  logic corrected_seen [2], uncorrectable_seen [2];
  logic [15:0] corrected_count [2], uncorrectable_count [2];

  for (genvar side = 0; side < 2; side++) begin : counters
    voted_register #(.WIDTH(1)) corrected_seen_register (
      .clk, .rst(1'b0), .d(corrected[side]), .q(corrected_seen[side])
    );
    voted_register #(.WIDTH(1)) uncorrectable_seen_register (
      .clk, .rst(1'b0), .d(uncorrectable[side]), .q(uncorrectable_seen[side])
    );

    // the carry out of each increment holds the count at its maximum
    logic [16:0] corrected_step, uncorrectable_step;

    assign corrected_step = {1'b0, corrected_count[side]} + 1'b1;
    assign uncorrectable_step = {1'b0, uncorrectable_count[side]} + 1'b1;

    voted_register #(.WIDTH(16)) corrected_count_register (
      .clk, .rst(counter_rst),
      .d(corrected_seen[side] && !corrected_step[16] ? corrected_step[15:0] : corrected_count[side]),
      .q(corrected_count[side])
    );
    voted_register #(.WIDTH(16)) uncorrectable_count_register (
      .clk, .rst(counter_rst),
      .d(uncorrectable_seen[side] && !uncorrectable_step[16] ? uncorrectable_step[15:0] : uncorrectable_count[side]),
      .q(uncorrectable_count[side])
    );
  end

  assign ecc_a_corrected = corrected_count[0];
  assign ecc_a_uncorrectable = uncorrectable_count[0];
  assign ecc_b_corrected = corrected_count[1];
  assign ecc_b_uncorrectable = uncorrectable_count[1];

  // sides, each placed beside its own pins
  sram_side side_a (
    .clk, .rst(side_a_rst), .replay_rst(side_a_replay_rst), .scrub_rst(side_a_scrub_rst),
    .slot_enable, .slot_load(slot_load[0]), .load_address, .load_data(fetched),
    .granted(granted[0]), .busy(busy[0]),
    .start(start_issue[0]), .halt(halt_issue), .credit(credit[0]), .last(last[0]), .done(done[0]),
    .scrub_arm, .scrub_restart, .scrub_last(scrub_last[0]),
    .read_valid(read_valid[0]), .read_data(read_data[0]),
    .corrected(corrected[0]), .uncorrectable(uncorrectable[0]),
    .sram_clk(sram_a_clk), .sram_addr(sram_a_addr), .sram_dq(sram_a_dq), .sram_ce_n(sram_a_ce_n),
    .sram_we_n(sram_a_we_n), .sram_adv_ld_n(sram_a_adv_ld_n), .sram_oe_n(sram_a_oe_n), .sram_bw_n(sram_a_bw_n)
  );

  sram_side side_b (
    .clk, .rst(side_b_rst), .replay_rst(side_b_replay_rst), .scrub_rst(side_b_scrub_rst),
    .slot_enable, .slot_load(slot_load[1]), .load_address, .load_data(fetched),
    .granted(granted[1]), .busy(busy[1]),
    .start(start_issue[1]), .halt(halt_issue), .credit(credit[1]), .last(last[1]), .done(done[1]),
    .scrub_arm, .scrub_restart, .scrub_last(scrub_last[1]),
    .read_valid(read_valid[1]), .read_data(read_data[1]),
    .corrected(corrected[1]), .uncorrectable(uncorrectable[1]),
    .sram_clk(sram_b_clk), .sram_addr(sram_b_addr), .sram_dq(sram_b_dq), .sram_ce_n(sram_b_ce_n),
    .sram_we_n(sram_b_we_n), .sram_adv_ld_n(sram_b_adv_ld_n), .sram_oe_n(sram_b_oe_n), .sram_bw_n(sram_b_bw_n)
  );

endmodule
