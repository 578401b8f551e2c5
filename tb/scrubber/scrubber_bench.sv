`timescale 1ns / 1ps

module scrubber_bench #(
  parameter bit WAIT_FOR_IDLE = 0,
  parameter int WORDS = 16,
  parameter int ADDRESS_BITS = 4,
  parameter int DATA_BITS = 16,
  parameter int CLOCKS = 200000,
  parameter real HALF_PERIOD = 5.0
) (
  output logic done,
  output int   errors
);

  localparam int READ_LATENCY = 1;
  localparam int INTERVAL = READ_LATENCY + 6;
  localparam int CHECK_BITS = acq_pkg::secded_check_bits(DATA_BITS);
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS + 1;
  localparam int SIZE = 1 << ADDRESS_BITS;
  localparam int WRITE_BACK_DELAY = READ_LATENCY + 4;

  // one walk reaches every word, and the write-back follows its read
  localparam int LIFE_BOUND = WORDS * INTERVAL + WRITE_BACK_DELAY;

  localparam int PRINTED_ERRORS = 20;

  logic clk = 0;
  logic rst = 1;
  logic enable = 1;

  always #(HALF_PERIOD) clk = ~clk;

  // functional port, which takes the write address in a clock with a write, as the code RAM's does
  logic [ADDRESS_BITS-1:0] functional_address = '0;
  logic [ADDRESS_BITS-1:0] functional_write_address = '0;
  logic [ADDRESS_BITS-1:0] port_address;
  logic                    functional_read = 0;
  logic                    functional_write = 0;
  logic [DATA_BITS-1:0]    write_data = '0;
  logic [CODE_BITS-1:0]    write_word;
  logic [CODE_BITS-1:0]    functional_read_word;

  assign port_address = functional_write ? functional_write_address : functional_address;

  // scrub port
  logic [ADDRESS_BITS-1:0] scrub_address;
  logic                    scrub_read;
  logic [CODE_BITS-1:0]    scrub_read_word;
  logic                    scrub_write;
  logic [CODE_BITS-1:0]    scrub_write_word;
  logic                    corrected;
  logic                    uncorrectable;

  // poison and upsets
  logic [DATA_BITS-1:0]    poison_data = '0;
  logic [CODE_BITS-1:0]    poison_code;
  logic [CODE_BITS-1:0]    poison_mask = '0;
  logic [ADDRESS_BITS-1:0] upset_address = '0;
  logic [CODE_BITS-1:0]    upset_mask = '0;

  logic double_write;
  logic functional_read_collision;
  logic scrub_read_collision;

  secded_encode #(.DATA_BITS(DATA_BITS)) write_encoder (.data(write_data), .code(write_word));
  secded_encode #(.DATA_BITS(DATA_BITS)) poison_encoder (.data(poison_data), .code(poison_code));

  dual_port_ram #(.CODE_BITS(CODE_BITS), .ADDRESS_BITS(ADDRESS_BITS)) memory (
    .clk                  (clk),
    .first_address        (port_address),
    .first_read           (functional_read),
    .first_write          (functional_write),
    .first_write_word     (write_word),
    .first_read_word      (functional_read_word),
    .second_address       (scrub_address),
    .second_read          (scrub_read),
    .second_write         (scrub_write),
    .second_write_word    (scrub_write_word),
    .second_read_word     (scrub_read_word),
    .poison               (poison_code ^ poison_mask),
    .upset_address        (upset_address),
    .upset_mask           (upset_mask),
    .double_write         (double_write),
    .first_read_collision (functional_read_collision),
    .second_read_collision(scrub_read_collision)
  );

  ram_scrubber #(
    .DATA_BITS    (DATA_BITS),
    .WORDS        (WORDS),
    .ADDRESS_BITS (ADDRESS_BITS),
    .INTERVAL     (INTERVAL),
    .READ_LATENCY (READ_LATENCY),
    .WAIT_FOR_IDLE(WAIT_FOR_IDLE)
  ) dut (
    .clk                     (clk),
    .rst                     (rst),
    .enable                  (enable),
    .functional_address      (functional_address),
    .functional_write_address(functional_write_address),
    .functional_read         (functional_read),
    .functional_write        (functional_write),
    .scrub_address           (scrub_address),
    .scrub_read              (scrub_read),
    .scrub_read_word         (scrub_read_word),
    .scrub_write             (scrub_write),
    .scrub_write_word        (scrub_write_word),
    .corrected               (corrected),
    .uncorrectable           (uncorrectable)
  );

  // random numbers
  int unsigned seed = 1;
  logic [63:0] random_state;

  function automatic int unsigned draw(int unsigned bound);
    logic [63:0] product;
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    product = random_state * 64'h2545F4914F6CDD1D;
    return product[63:32] % bound;
  endfunction

  function automatic bit chance(int unsigned one_in);
    return draw(one_in) == 0;
  endfunction

  // scoreboard
  logic [CODE_BITS-1:0] expected [SIZE];
  int clock = 0;
  int life [SIZE];
  int life_bound [SIZE];
  bit life_reported [SIZE];

  // the kept scrub read in hand
  bit pending = 0;
  int pending_address;
  int pending_clock;
  int pending_errors;
  int pending_pulses;
  bit pending_written;
  bit pending_closed;
  bit pending_read_at_write_back;

  // walk timing
  bit discarded = 0;
  int discarded_address;
  int walk_next = 0;
  int slot_origin = -1;
  int free_from = 0;
  int clocks_since_reset = 0;
  bit enable_before = 1;
  bit reset_before = 1;

  // counts
  int flips = 0;
  int double_flips = 0;
  int write_backs = 0;
  int waited_write_backs = 0;
  int waited_clocks = 0;
  int delayed_by_word_read = 0;
  int dropped_by_write = 0;
  int dropped_while_waiting = 0;
  int dropped_by_read = 0;
  int reissued = 0;
  int reissued_by_write_alone = 0;
  int kept_beside_write = 0;
  int dropped_by_write_alone = 0;
  int written_beside_write = 0;
  int corrected_pulses = 0;
  int uncorrectable_pulses = 0;
  int kept_reads = 0;
  int resets = 0;
  int resets_in_hand = 0;
  int disables = 0;
  int slots_checked = 0;
  int least_margin = LIFE_BOUND;

  initial errors = 0;
  initial done = 0;

  function automatic string name();
    return $sformatf("scrubber WAIT_FOR_IDLE=%0d", WAIT_FOR_IDLE);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("%s: error at clock %0d (seed %0d): %s", name(), clock, seed, message);
  endtask

  // a conditional of two string literals would be padded to the longer one
  function automatic string pulse_name();
    if (corrected)
      return "corrected";
    return "uncorrectable";
  endfunction

  function automatic string access_name();
    if (functional_write)
      return "write";
    return "read";
  endfunction

  function automatic int max(int first, int second);
    return first > second ? first : second;
  endfunction

  function automatic int word_errors(int address);
    return $countones(memory.words[address] ^ expected[address]);
  endfunction

  // checks, on the values of the clock that ends at this edge
  always @(posedge clk) if (!done) begin
    bit functional_busy;
    bit waited;
    bit slot_lost;
    bit write_back_open;
    bit write_back_allowed;
    bit new_read;

    clock++;
    functional_busy = functional_read || functional_write;
    waited = 0;
    slot_lost = 0;
    new_read = 0;

    // memory model
    if (double_write)
      fail($sformatf("both ports write word %0d", functional_write_address));
    if (functional_read_collision)
      fail($sformatf("functional read of word %0d in a scrub write-back", port_address));
    if (scrub_read && scrub_write)
      fail($sformatf("scrub port reads and writes word %0d in one clock", scrub_address));

    // functional write after the kept read
    if (pending && functional_write && int'(functional_write_address) == pending_address && clock > pending_clock) begin
      if (pending_errors == 1 && !pending_closed) begin
        dropped_by_write++;
        if (int'(functional_address) != pending_address)
          dropped_by_write_alone++;
        if (clock > pending_clock + WRITE_BACK_DELAY)
          dropped_while_waiting++;
        pending_closed = 1;
        free_from = max(free_from, clock + 3);
      end
      pending_written = 1;
    end

    // decode pulses
    if (corrected && uncorrectable)
      fail("corrected and uncorrectable in one clock");
    if (corrected || uncorrectable) begin
      corrected_pulses += int'(corrected);
      uncorrectable_pulses += int'(uncorrectable);
      if (!pending)
        fail($sformatf("%s pulse with no kept scrub read", pulse_name()));
      else begin
        pending_pulses++;
        if (pending_pulses > 1)
          fail($sformatf("decode of word %0d read at clock %0d counted %0d times", pending_address, pending_clock,
                         pending_pulses));
        else if (pending_errors == 0 || (pending_errors == 1) != corrected)
          fail($sformatf("word %0d read at clock %0d with %0d flipped bits, seen %s", pending_address, pending_clock,
                         pending_errors, pulse_name()));
      end
    end

    // write-back
    write_back_open = pending && pending_errors == 1 && !pending_closed && !pending_written
                      && clock >= pending_clock + WRITE_BACK_DELAY;
    write_back_allowed = 0;
    if (write_back_open) begin
      if (WAIT_FOR_IDLE) begin
        if (clock == pending_clock + WRITE_BACK_DELAY && functional_read && int'(port_address) == pending_address)
          pending_read_at_write_back = 1;
        write_back_allowed = !functional_busy;
        if (functional_busy) begin
          waited = 1;
          waited_clocks++;
          free_from = max(free_from, clock + 2);
        end
      end else begin
        write_back_allowed = !(functional_read && int'(port_address) == pending_address);
        if (!write_back_allowed) begin
          dropped_by_read++;
          life[pending_address] = 0;
          life_bound[pending_address] = LIFE_BOUND;
          pending_closed = 1;
        end
      end
    end

    if (scrub_write) begin
      if (!pending)
        fail($sformatf("write-back of word %0d with no kept scrub read", scrub_address));
      else if (int'(scrub_address) != pending_address)
        fail($sformatf("write-back of word %0d, expected word %0d read at clock %0d", scrub_address, pending_address,
                       pending_clock));
      else if (pending_errors != 1)
        fail($sformatf("write-back of word %0d read at clock %0d with %0d flipped bits", scrub_address, pending_clock,
                       pending_errors));
      else if (pending_written)
        fail($sformatf("write-back of word %0d read at clock %0d overtakes a functional write", scrub_address,
                       pending_clock));
      else if (clock < pending_clock + WRITE_BACK_DELAY || (!WAIT_FOR_IDLE && clock > pending_clock + WRITE_BACK_DELAY))
        fail($sformatf("write-back of word %0d read at clock %0d comes %0d clocks after it, expected %0d",
                       scrub_address, pending_clock, clock - pending_clock, WRITE_BACK_DELAY));
      else if (WAIT_FOR_IDLE && functional_busy)
        fail($sformatf("write-back of word %0d in a clock with a functional %s of word %0d", scrub_address,
                       access_name(), port_address));
      else if (functional_read && port_address == scrub_address)
        fail($sformatf("write-back of word %0d in a clock with a functional read of it", scrub_address));
      else if (pending_closed)
        fail($sformatf("write-back of word %0d read at clock %0d issued twice", scrub_address, pending_clock));
      else if (scrub_write_word !== expected[scrub_address])
        fail($sformatf("write-back of word %0d is %h, expected %h", scrub_address, scrub_write_word,
                       expected[scrub_address]));
      else begin
        write_backs++;
        if (clock > pending_clock + WRITE_BACK_DELAY)
          waited_write_backs++;
        if (pending_read_at_write_back)
          delayed_by_word_read++;
        if (functional_read && functional_write && functional_address == scrub_address)
          written_beside_write++;
      end
      pending_closed = 1;
      free_from = max(free_from, clock + 2);
    end else if (write_back_allowed) begin
      if (!rst)
        fail($sformatf("no write-back of word %0d read at clock %0d with one flipped bit", pending_address,
                       pending_clock));
      pending_closed = 1;
    end
    if (pending && !WAIT_FOR_IDLE && clock >= pending_clock + WRITE_BACK_DELAY)
      pending_closed = 1;

    // scrub reads
    if (!rst) begin
      bit reissue;
      reissue = 0;
      clocks_since_reset++;
      if (discarded) begin
        if (scrub_read && int'(scrub_address) == discarded_address)
          reissue = 1;
        else
          fail($sformatf("discarded read of word %0d not issued again, seen read %0d of word %0d", discarded_address,
                         scrub_read, scrub_address));
      end
      discarded = 0;

      new_read = scrub_read && !reissue;
      if (new_read) begin
        if (!enable_before)
          fail($sformatf("scrub read of word %0d starts after a clock with enable low", scrub_address));
        if (int'(scrub_address) != walk_next)
          fail($sformatf("scrub read of word %0d, expected word %0d", scrub_address, walk_next));
        if (slot_origin >= 0 && (clock - slot_origin) % INTERVAL != 0)
          fail($sformatf("scrub read of word %0d %0d clocks after the read of clock %0d, off the grid of %0d",
                         scrub_address, clock - slot_origin, slot_origin, INTERVAL));
        if (pending) begin
          if (!pending_closed && pending_errors == 1 && !pending_written)
            fail($sformatf("scrub read of word %0d before the write-back of word %0d read at clock %0d",
                           scrub_address, pending_address, pending_clock));
          if (pending_pulses != int'(pending_errors != 0))
            fail($sformatf("decode of word %0d read at clock %0d with %0d flipped bits counted %0d times",
                           pending_address, pending_clock, pending_errors, pending_pulses));
        end
        walk_next = (int'(scrub_address) + 1) % WORDS;
        slot_origin = clock;
        pending = 0;
      end else if (slot_origin >= 0 && clock > slot_origin && (clock - slot_origin) % INTERVAL == 0) begin
        slots_checked++;
        slot_lost = 1;
        if (enable_before && clock >= free_from)
          fail($sformatf("no scrub read of word %0d in a free slot with enable high", walk_next));
      end else if (slot_origin < 0 && clocks_since_reset == 2 * INTERVAL + 1)
        fail($sformatf("no scrub read within %0d clocks of the reset", 2 * INTERVAL));

      if (scrub_read) begin
        free_from = max(free_from, clock + READ_LATENCY + 6);
        if (scrub_read_collision) begin
          discarded = 1;
          discarded_address = scrub_address;
          reissued++;
          if (functional_address != scrub_address)
            reissued_by_write_alone++;
          pending = 0;
        end else begin
          if (functional_read && functional_write && functional_address == scrub_address)
            kept_beside_write++;
          pending = 1;
          pending_address = scrub_address;
          pending_clock = clock;
          pending_errors = word_errors(scrub_address);
          pending_pulses = 0;
          pending_written = 0;
          pending_closed = pending_errors != 1;
          pending_read_at_write_back = 0;
          kept_reads++;
        end
      end
    end

    // flip lifetimes, one walk and an interval for each slot lost
    if (!rst && (reset_before || (!enable && enable_before && slot_origin < 0)))
      slot_lost = 1;
    if (!enable && slot_origin < 0)
      clocks_since_reset = 0;
    for (int i = 0; i < WORDS; i++) begin
      if (word_errors(i) != 1 || rst) begin
        life[i] = 0;
        life_bound[i] = LIFE_BOUND;
        life_reported[i] = 0;
      end else begin
        if ((slot_origin >= 0 || enable_before) && !waited)
          life[i]++;
        if (slot_lost)
          life_bound[i] += INTERVAL;
        if (life_bound[i] - life[i] < least_margin)
          least_margin = life_bound[i] - life[i];
        if (life[i] > life_bound[i] && !life_reported[i]) begin
          fail($sformatf("flipped bit in word %0d left for %0d clocks, bound %0d", i, life[i], life_bound[i]));
          life_reported[i] = 1;
        end
      end
    end

    // a write starts the life of a flip that lands with it
    for (int i = 0; i < WORDS; i++)
      if ((scrub_write && int'(scrub_address) == i) || (functional_write && int'(functional_write_address) == i)) begin
        life[i] = 0;
        life_bound[i] = LIFE_BOUND;
      end

    enable_before = enable;
    reset_before = rst;

    // reset
    if (rst) begin
      if (pending && !pending_closed)
        resets_in_hand++;
      pending = 0;
      discarded = 0;
      walk_next = 0;
      slot_origin = -1;
      free_from = 0;
      clocks_since_reset = 0;
    end

    // contents after this clock
    if (functional_write)
      expected[functional_write_address] = write_word;
  end

  // stimulus, changed on the falling edge
  typedef enum {IDLE, MIXED, READS, SWEEP, REPLICA, TARGETED} traffic_t;
  traffic_t traffic = IDLE;
  int traffic_left = 0;
  int sweep_address = 0;
  int replica_address = 0;
  int reset_left = 0;
  int disable_left = 0;
  bit rst_before = 1;

  task automatic access(int read_address, int write_address, bit read, bit write);
    functional_address = ADDRESS_BITS'(read_address);
    functional_write_address = ADDRESS_BITS'(write_address);
    functional_read = read;
    functional_write = write;
    if (write)
      write_data = DATA_BITS'(draw(32'hFFFFFFFF));
  endtask

  task automatic random_access(int read_one_in, int write_one_in);
    access(int'(draw(SIZE)), int'(draw(SIZE)), chance(read_one_in), chance(write_one_in));
  endtask

  // one word on the write address alone, on the read address beside a write of another word,
  // on the read address of a plain read, or on both addresses
  task automatic aim(int word);
    int other;
    other = (word + 1 + int'(draw(SIZE - 1))) % SIZE;
    case (draw(4))
      0: access(other, word, chance(2), 1);
      1: access(word, other, 1, 1);
      2: access(word, int'(draw(SIZE)), 1, 0);
      default: access(word, word, chance(2), 1);
    endcase
  endtask

  task automatic targeted_access();
    bit near_write_back;
    near_write_back = pending && pending_errors == 1 && clock + 1 > pending_clock
                      && clock + 1 <= pending_clock + WRITE_BACK_DELAY + 2;
    if (near_write_back && chance(2)) begin
      if ((clock + 1 == pending_clock + WRITE_BACK_DELAY && chance(2)) || chance(3))
        aim(pending_address);
      else
        random_access(2, 2);
    end else if (scrub_read && chance(2))
      aim(int'(scrub_address));
    else
      random_access(4, 4);
  endtask

  always @(negedge clk) begin
    if (clock > CLOCKS) begin
      done = 1;
    end else if (clock < SIZE + 3) begin
      // initial contents, written in reset
      rst = 1;
      access(int'(draw(SIZE)), clock % SIZE, 0, clock < SIZE);
    end else begin
      // reset and enable
      if (reset_left == 0 && chance(1500))
        reset_left = 1 + draw(4);
      if (reset_left == 0 && pending && !pending_closed && chance(300))
        reset_left = 1 + draw(2);
      rst = reset_left > 0;
      if (reset_left > 0)
        reset_left--;
      if (rst && !rst_before)
        resets++;

      if (disable_left == 0 && chance(1200)) begin
        disable_left = chance(2) ? 1 + draw(3) : 1 + draw(4 * WORDS * INTERVAL);
        disables++;
      end
      enable = disable_left == 0;
      if (disable_left > 0)
        disable_left--;

      // functional traffic
      if (traffic_left == 0) begin
        int pick;
        pick = draw(100);
        if (pick < 20) begin
          traffic = IDLE;
          traffic_left = 1 + draw(40);
        end else if (pick < 50) begin
          traffic = MIXED;
          traffic_left = 10 + draw(200);
        end else if (pick < 60) begin
          traffic = READS;
          traffic_left = 5 + draw(2 * WORDS);
        end else if (pick < 65) begin
          traffic = SWEEP;
          traffic_left = 2 * WORDS;
          sweep_address = draw(WORDS);
        end else if (pick < 75) begin
          traffic = REPLICA;
          traffic_left = 20 + draw(8 * WORDS);
          sweep_address = draw(WORDS);
          replica_address = draw(WORDS);
        end else begin
          traffic = TARGETED;
          traffic_left = 20 + draw(200);
        end
      end
      traffic_left--;

      if (rst_before && !rst && chance(2))
        aim(0);
      else
        case (traffic)
          IDLE: access(int'(draw(SIZE)), int'(draw(SIZE)), 0, 0);
          MIXED: random_access(3, 2);
          READS: access(chance(3) ? int'(scrub_address) : int'(draw(SIZE)), int'(draw(SIZE)), 1, 0);
          SWEEP: begin
            // a clear-like sweep, one word a clock with an occasional read
            if (chance(6))
              access(int'(draw(SIZE)), sweep_address, 1, 0);
            else begin
              access(int'(draw(SIZE)), sweep_address, 0, 1);
              sweep_address = (sweep_address + 1) % WORDS;
            end
          end
          REPLICA: begin
            // a port that reads on every clock, as the replica's, resting on a word for a few
            // clocks while writes go through its write address in order
            if (chance(6))
              replica_address = chance(4) ? int'(draw(SIZE)) : (replica_address + 1) % WORDS;
            if (chance(3)) begin
              access(replica_address, sweep_address, 1, 1);
              sweep_address = (sweep_address + 1) % WORDS;
            end else
              access(replica_address, sweep_address, 1, 0);
          end
          TARGETED: targeted_access();
        endcase
      rst_before = rst;
    end

    // upsets of one or two bits, never a third in one word
    upset_mask = '0;
    upset_address = ADDRESS_BITS'(chance(2) ? walk_next : int'(draw(WORDS)));
    if (clock >= SIZE + 3 && chance(6)) begin
      int errors_now;
      int first;
      int second;
      errors_now = word_errors(int'(upset_address));
      first = draw(CODE_BITS);
      second = (first + 1 + draw(CODE_BITS - 1)) % CODE_BITS;
      if (errors_now == 0 && chance(10)) begin
        upset_mask[first] = 1;
        upset_mask[second] = 1;
        double_flips++;
      end else if (errors_now <= 1) begin
        upset_mask[first] = 1;
        flips++;
      end
    end

    // poison for a read that meets a write, mostly one flipped bit so that using it is seen
    poison_data = DATA_BITS'(draw(32'hFFFFFFFF));
    poison_mask = '0;
    poison_mask[draw(CODE_BITS)] = 1;
    if (chance(4))
      poison_mask[draw(CODE_BITS)] ^= 1;
  end

  function automatic string summary();
    string line;
    line = $sformatf("%s: seed %0d, %0d clocks, flips %0d (double %0d), kept reads %0d, ", name(), seed, clock, flips,
                     double_flips, kept_reads);
    line = {line, $sformatf("write-backs seen %0d, waited %0d (%0d clocks, %0d behind a read of the word), ",
                            write_backs, waited_write_backs, waited_clocks, delayed_by_word_read)};
    line = {line, $sformatf("dropped %0d (by write %0d, %0d of them waiting, by read %0d), reissued %0d, ",
                            dropped_by_write + dropped_by_read, dropped_by_write, dropped_while_waiting,
                            dropped_by_read, reissued)};
    line = {line, $sformatf("write address alone: dropped %0d, reissued %0d, ", dropped_by_write_alone,
                            reissued_by_write_alone)};
    line = {line, $sformatf("read address beside a write: kept %0d, written back %0d, ", kept_beside_write,
                            written_beside_write)};
    line = {line, $sformatf("corrected %0d, uncorrectable %0d, resets %0d (%0d in a read-modify-write), ",
                            corrected_pulses, uncorrectable_pulses, resets, resets_in_hand)};
    line = {line, $sformatf("disables %0d, empty slots %0d, flip life bound %0d clocks and %0d a lost slot ",
                            disables, slots_checked, LIFE_BOUND, INTERVAL)};
    line = {line, $sformatf("(least margin %0d), %0d errors", least_margin, errors)};
    return line;
  endfunction

  // a check that never ran fails
  task automatic check_coverage();
    if (write_backs == 0) fail("no write-back seen");
    if (dropped_by_write == 0) fail("no write-back dropped by a functional write");
    if (dropped_by_write_alone == 0) fail("no write-back dropped by a write with the read address on another word");
    if (reissued_by_write_alone == 0) fail("no scrub read discarded by a write with the read address on another word");
    if (kept_beside_write == 0) fail("no scrub read kept beside a write with the read address on its word");
    if (reissued == 0) fail("no scrub read discarded and issued again");
    if (uncorrectable_pulses == 0) fail("no uncorrectable word decoded");
    if (resets_in_hand == 0) fail("no reset in a read-modify-write");
    if (slots_checked == 0) fail("no empty walk slot checked");
    if (WAIT_FOR_IDLE) begin
      if (waited_write_backs == 0) fail("no write-back waited for an idle clock");
      if (delayed_by_word_read == 0) fail("no write-back delayed by a read of its word");
      if (dropped_while_waiting == 0) fail("no waiting write-back dropped by a write");
    end else begin
      if (dropped_by_read == 0) fail("no write-back dropped by a read of its word");
      if (written_beside_write == 0) fail("no write-back beside a write with the read address on its word");
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = {32'(WAIT_FOR_IDLE), seed} * 64'h9E3779B97F4A7C15 + 64'hBF58476D1CE4E5B9;
    wait (done);
    check_coverage();
    $display("%s", summary());
  end

endmodule
