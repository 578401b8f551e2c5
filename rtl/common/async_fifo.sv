module async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9,
  parameter int COPIES = 1
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_level,
  output logic                  wr_in_reset,
  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_rst_next,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic                  rd_in_reset
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam logic [DEPTH_LOG2:0] TWO = 2;
  localparam logic [DEPTH_LOG2:0] THREE = 3;
  localparam logic [DEPTH_LOG2:0] FULL_APART = {2'b11, {(DEPTH_LOG2 - 1){1'b0}}};

  // a single copy votes with itself
  localparam int SECOND = COPIES > 1 ? 1 : 0;
  localparam int THIRD = COPIES > 2 ? 2 : 0;

  function automatic logic [DEPTH_LOG2:0] vote(input logic [COPIES-1:0][DEPTH_LOG2:0] copies);
    return (copies[0] & copies[SECOND]) | (copies[SECOND] & copies[THIRD]) | (copies[0] & copies[THIRD]);
  endfunction

  function automatic logic vote_bit(input logic [COPIES-1:0] copies);
    return (copies[0] & copies[SECOND]) | (copies[SECOND] & copies[THIRD]) | (copies[0] & copies[THIRD]);
  endfunction

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // equality of each pair of bits, kept apart so that synthesis forms the comparison as a tree
  localparam int PAIRS = (DEPTH_LOG2 + 2) / 2;
  localparam logic [DEPTH_LOG2:0] PAIR_MASK = 3;

  function automatic logic [PAIRS-1:0] pairs_equal(input logic [DEPTH_LOG2:0] a, input logic [DEPTH_LOG2:0] b);
    logic [PAIRS-1:0] result;
    for (int pair = 0; pair < PAIRS; pair++)
      result[pair] = ((a ^ b) >> (2 * pair) & PAIR_MASK) == '0;
    return result;
  endfunction

  // each half converted within itself, then the lower half corrected by the upper half's lowest bit
  localparam int SPLIT = (DEPTH_LOG2 + 1) / 2;

  function automatic logic [DEPTH_LOG2:0] from_gray_halves(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    for (int i = SPLIT; i <= DEPTH_LOG2; i++)
      result[i] = ^(value >> i);
    for (int i = 0; i < SPLIT; i++)
      result[i] = ^(value[SPLIT-1:0] >> i);
    return result;
  endfunction

  function automatic logic [DEPTH_LOG2:0] join_halves(input logic [DEPTH_LOG2:0] value);
    return value ^ {{(DEPTH_LOG2 + 1 - SPLIT){1'b0}}, {SPLIT{value[SPLIT]}}};
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // copies of the pointers and of the reset handshake, each crossing through its own synchronizer
  logic [COPIES-1:0][DEPTH_LOG2:0] wr_pointer_copies, wr_gray_copies, rd_pointer_wr_copies, rd_gray_wr_copies;
  logic [COPIES-1:0][DEPTH_LOG2:0] rd_partial_wr_copies, rd_gray_voted_wr_copies;
  logic [COPIES-1:0][DEPTH_LOG2:0] rd_pointer_copies, rd_gray_copies, wr_gray_rd_copies;
  logic [COPIES-1:0] wr_request_copies, wr_request_acknowledge_copies, wr_request_rd_copies;
  logic [COPIES-1:0] wr_request_acknowledge_wr_copies;
  logic [COPIES-1:0] rd_request_copies, rd_request_acknowledge_copies, rd_request_wr_copies;
  logic [COPIES-1:0] rd_request_acknowledge_rd_copies;

  // reset unit, holding both sides until both handshakes are idle again
  logic wr_request, wr_request_rd, wr_request_acknowledge, wr_request_acknowledge_wr;
  logic rd_request, rd_request_wr, rd_request_acknowledge, rd_request_acknowledge_rd;
  logic wr_request_next, rd_request_next, wr_request_acknowledge_next, rd_request_acknowledge_next;

  assign wr_request = vote_bit(wr_request_copies);
  assign wr_request_rd = vote_bit(wr_request_rd_copies);
  assign wr_request_acknowledge = vote_bit(wr_request_acknowledge_copies);
  assign wr_request_acknowledge_wr = vote_bit(wr_request_acknowledge_wr_copies);
  assign rd_request = vote_bit(rd_request_copies);
  assign rd_request_wr = vote_bit(rd_request_wr_copies);
  assign rd_request_acknowledge = vote_bit(rd_request_acknowledge_copies);
  assign rd_request_acknowledge_rd = vote_bit(rd_request_acknowledge_rd_copies);

  // a side in reset keeps its pointers until it sees the other side held, by the acknowledge of its
  // own request or by the other side's request, and only then clears them, because the clear is a
  // jump that the Gray code does not cover and must cross while the other side ignores it. A
  // request is withdrawn a clock after the clear at the earliest, and the other side stays in
  // reset until it sees the withdrawal, so the cleared pointers have crossed by then.
  logic wr_cleared, rd_cleared;

  assign wr_request_next = (wr_rst && !wr_request_acknowledge_wr) ? 1'b1
                         : (!wr_rst && wr_request_acknowledge_wr && wr_cleared) ? 1'b0 : wr_request;
  assign rd_request_acknowledge_next = !wr_rst && rd_request_wr;
  assign rd_request_next = (rd_rst && !rd_request_acknowledge_rd) ? 1'b1
                         : (!rd_rst && rd_request_acknowledge_rd && rd_cleared) ? 1'b0 : rd_request;
  assign wr_request_acknowledge_next = !rd_rst && wr_request_rd;

  logic [COPIES-1:0] wr_clear_copies, wr_cleared_copies, rd_clear_copies, rd_cleared_copies;
  logic wr_clear, rd_clear, wr_clear_next, rd_clear_next;

  assign wr_clear_next = (wr_request && wr_request_acknowledge_wr) || rd_request_wr;
  assign rd_clear_next = (rd_request && rd_request_acknowledge_rd) || wr_request_rd;

  assign wr_clear = vote_bit(wr_clear_copies);
  assign wr_cleared = vote_bit(wr_cleared_copies);
  assign rd_clear = vote_bit(rd_clear_copies);
  assign rd_cleared = vote_bit(rd_cleared_copies);

  // the in-reset levels take the side's own reset at once and the handshake a clock later, from
  // registered copies, so that no handshake vote reaches the pointers or the flags in the same
  // clock; a handshake change then acts as if its synchronizer had one more stage
  logic [COPIES-1:0] wr_held_copies, rd_held_copies;
  logic wr_held_next, rd_held_next;

  assign wr_held_next = wr_rst | wr_request | wr_request_acknowledge_wr | rd_request_wr | rd_request_acknowledge;
  assign rd_held_next = rd_rst | rd_request | rd_request_acknowledge_rd | wr_request_rd | wr_request_acknowledge;

  logic wr_held, rd_held;

  assign wr_held = vote_bit(wr_held_copies);
  assign rd_held = vote_bit(rd_held_copies);
  assign wr_in_reset = wr_rst | wr_held;
  assign rd_in_reset = rd_rst | rd_held;

  // write side
  logic [DEPTH_LOG2:0] wr_pointer, wr_pointer_next, rd_pointer_wr, rd_pointer_wr_next;
  logic wr_push;

  assign wr_pointer = vote(wr_pointer_copies);
  assign rd_pointer_wr = vote(rd_pointer_wr_copies);

  // the full flag of the next clock is formed from the next pointers, with the push selecting
  // between two comparisons formed without it, and registered in copies; the comparisons are
  // made between Gray values, the side's own pointer and the pointers one and two ahead each kept
  // as a Gray copy, so that no Gray-to-binary conversion stands before the flag. The FIFO is full
  // when the pointers are DEPTH apart, where the Gray values differ in their two top bits alone.
  // Each copy compares its own Gray values with a registered vote of the read pointer and
  // registers the results, and the registered push selects the ones that still hold, so the flag
  // follows the read pointer two clocks later and can only be set early.
  logic [COPIES-1:0] wr_full_copies, wr_pushed_copies;
  logic [COPIES-1:0] wr_match_copies, wr_match_pushed_copies, wr_match_ahead_copies;
  logic [COPIES-1:0][DEPTH_LOG2:0] wr_gray_pushed_copies, wr_gray_ahead_copies;
  logic wr_pushed, wr_match, wr_match_pushed, wr_match_ahead;
  (* keep *) logic wr_full_kept, wr_full_pushed;
  logic wr_full_next;

  assign wr_level = wr_pointer - rd_pointer_wr;
  assign wr_full = wr_in_reset | vote_bit(wr_full_copies);
  assign wr_push = wr_en && !wr_full;

  logic [DEPTH_LOG2:0] wr_gray, wr_gray_pushed, wr_gray_ahead, wr_gray_next, wr_gray_pushed_next;
  logic [DEPTH_LOG2:0] wr_gray_ahead_next;

  assign wr_gray = vote(wr_gray_copies);
  assign wr_gray_pushed = vote(wr_gray_pushed_copies);
  assign wr_gray_ahead = vote(wr_gray_ahead_copies);

  assign wr_pushed = vote_bit(wr_pushed_copies);
  assign wr_match = vote_bit(wr_match_copies);
  assign wr_match_pushed = vote_bit(wr_match_pushed_copies);
  assign wr_match_ahead = vote_bit(wr_match_ahead_copies);
  assign wr_full_kept = wr_pushed ? wr_match_pushed : wr_match;
  assign wr_full_pushed = wr_pushed ? wr_match_ahead : wr_match_pushed;
  assign wr_full_next = !wr_in_reset && (wr_push ? wr_full_pushed : wr_full_kept);

  // the push only selects between values formed from the voted copies, so that no carry chain
  // follows it; the Gray copies of the next clock are taken from the Gray votes. A clear comes
  // only in reset, where nothing is pushed, so it acts on the kept values alone, and keep stops
  // synthesis from moving it behind the push.
  (* keep *) logic [DEPTH_LOG2:0] wr_pointer_kept, wr_gray_kept, wr_gray_pushed_kept, wr_gray_ahead_kept;

  assign wr_pointer_kept = wr_clear ? '0 : wr_pointer;
  assign wr_gray_kept = wr_clear ? '0 : wr_gray;
  assign wr_gray_pushed_kept = wr_clear ? to_gray(1) : wr_gray_pushed;
  assign wr_gray_ahead_kept = wr_clear ? to_gray(TWO) : wr_gray_ahead;

  assign wr_pointer_next = wr_push ? wr_pointer + 1'b1 : wr_pointer_kept;
  assign wr_gray_next = wr_push ? wr_gray_pushed : wr_gray_kept;
  assign wr_gray_pushed_next = wr_push ? wr_gray_ahead : wr_gray_pushed_kept;
  assign wr_gray_ahead_next = wr_push ? to_gray(wr_pointer + THREE) : wr_gray_ahead_kept;

  // the copies are voted as Gray values, since copies that resolved a count apart differ in one
  // bit and their vote is then one of them; wr_level is therefore not valid in reset before the
  // clear, where it reads the write pointer
  // the registered vote is converted in two clocks, each half on its own first and then the lower
  // half joined to the upper, so wr_level follows the read pointer as the full flag does
  // the first step takes each copy's own registered vote, which reads 0 while the side is held
  logic [DEPTH_LOG2:0] rd_partial_wr;

  assign rd_partial_wr = vote(rd_partial_wr_copies);
  assign rd_pointer_wr_next = wr_in_reset ? '0 : join_halves(rd_partial_wr);

  always_ff @(posedge wr_clk)
    if (wr_push)
      memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;

  // read side
  logic [DEPTH_LOG2:0] rd_pointer, rd_pointer_next;
  logic rd_pop;

  assign rd_pointer = vote(rd_pointer_copies);

  // the empty flag of the next clock likewise, with the pop selecting between two comparisons of
  // Gray values; keep stops synthesis from sharing them into one comparison behind the pop. The
  // flag follows the write pointer two clocks later and can only be cleared late.
  logic [COPIES-1:0] rd_empty_copies, rd_popped_copies;
  logic [COPIES-1:0] rd_match_copies, rd_match_popped_copies, rd_match_ahead_copies;
  logic [COPIES-1:0][DEPTH_LOG2:0] rd_gray_popped_copies, rd_gray_ahead_copies;
  logic [DEPTH_LOG2:0] wr_gray_rd;
  logic rd_popped, rd_match, rd_match_popped, rd_match_ahead;
  (* keep *) logic rd_equal_kept, rd_equal_popped;
  logic rd_empty_next, rd_empty_ahead;

  // the empty copies also take the next clock's in-reset level, from the reset of the next clock
  // (rd_rst_next, the vote of the first stage of the read side's reset copies) and the next held
  // level, so that the empty flag is one vote of registers with no reset or held vote in front of
  // it; the read side's unit reads it through few LUT levels
  assign rd_empty_ahead = rd_rst_next || rd_held_next || rd_empty_next;
  assign rd_empty = vote_bit(rd_empty_copies);
  assign rd_pop = rd_en && !rd_empty;

  logic [DEPTH_LOG2:0] rd_gray, rd_gray_popped, rd_gray_ahead, rd_gray_next, rd_gray_popped_next;
  logic [DEPTH_LOG2:0] rd_gray_ahead_next;

  assign rd_gray = vote(rd_gray_copies);
  assign rd_gray_popped = vote(rd_gray_popped_copies);
  assign rd_gray_ahead = vote(rd_gray_ahead_copies);
  assign wr_gray_rd = vote(wr_gray_rd_copies);

  assign rd_popped = vote_bit(rd_popped_copies);
  assign rd_match = vote_bit(rd_match_copies);
  assign rd_match_popped = vote_bit(rd_match_popped_copies);
  assign rd_match_ahead = vote_bit(rd_match_ahead_copies);
  assign rd_equal_kept = rd_popped ? rd_match_popped : rd_match;
  assign rd_equal_popped = rd_popped ? rd_match_ahead : rd_match_popped;
  assign rd_empty_next = rd_in_reset || (rd_pop ? rd_equal_popped : rd_equal_kept);

  (* keep *) logic [DEPTH_LOG2:0] rd_pointer_kept, rd_gray_kept, rd_gray_popped_kept, rd_gray_ahead_kept;

  assign rd_pointer_kept = rd_clear ? '0 : rd_pointer;
  assign rd_gray_kept = rd_clear ? '0 : rd_gray;
  assign rd_gray_popped_kept = rd_clear ? to_gray(1) : rd_gray_popped;
  assign rd_gray_ahead_kept = rd_clear ? to_gray(TWO) : rd_gray_ahead;

  assign rd_pointer_next = rd_pop ? rd_pointer + 1'b1 : rd_pointer_kept;
  assign rd_gray_next = rd_pop ? rd_gray_popped : rd_gray_kept;
  assign rd_gray_popped_next = rd_pop ? rd_gray_ahead : rd_gray_popped_kept;
  assign rd_gray_ahead_next = rd_pop ? to_gray(rd_pointer + THREE) : rd_gray_ahead_kept;

  (* cdc = "held" *) always_ff @(posedge rd_clk)
    if (rd_pop)
      rd_data <= memory[rd_pointer[DEPTH_LOG2-1:0]];

  // every copy loads from the vote on every clock, so a flipped copy is repaired on the next one,
  // and keep stops synthesis from merging the copies
  for (genvar copy = 0; copy < COPIES; copy++) begin : write_copy
    logic [DEPTH_LOG2:0] pointer, gray, gray_pushed, gray_ahead, read_partial, read_pointer;
    logic [DEPTH_LOG2:0] read_gray_meta, read_gray, read_gray_voted;
    logic request, read_request_acknowledge, held, clear, cleared, full;
    logic pushed, match, match_pushed, match_ahead;
    (* keep *) logic [PAIRS-1:0] pairs, pairs_pushed, pairs_ahead;

    assign pairs = pairs_equal(gray ^ FULL_APART, read_gray_voted);
    assign pairs_pushed = pairs_equal(gray_pushed ^ FULL_APART, read_gray_voted);
    assign pairs_ahead = pairs_equal(gray_ahead ^ FULL_APART, read_gray_voted);

    (* keep *) always_ff @(posedge wr_clk) begin
      pointer <= wr_pointer_next;
      gray <= wr_gray_next;
      gray_pushed <= wr_gray_pushed_next;
      gray_ahead <= wr_gray_ahead_next;
      read_partial <= from_gray_halves(read_gray_voted);
      read_pointer <= rd_pointer_wr_next;
      request <= wr_request_next;
      read_request_acknowledge <= rd_request_acknowledge_next;
      held <= wr_held_next;
      clear <= wr_clear_next;
      cleared <= wr_clear;
      full <= wr_full_next;
      pushed <= wr_push;

      // while the side is held, the cleared read pointer and no match
      read_gray_voted <= wr_held ? '0 : vote(rd_gray_wr_copies);
      match <= !wr_held && &pairs;
      match_pushed <= !wr_held && &pairs_pushed;
      match_ahead <= !wr_held && &pairs_ahead;
    end

    (* keep, cdc = "gray" *) always_ff @(posedge wr_clk)
      read_gray_meta <= rd_gray_copies[copy];

    (* keep *) always_ff @(posedge wr_clk)
      read_gray <= read_gray_meta;

    sync_bit read_request_sync (.clk(wr_clk), .d(rd_request_copies[copy]), .q(rd_request_wr_copies[copy]));
    sync_bit write_acknowledge_sync (
      .clk(wr_clk), .d(wr_request_acknowledge_copies[copy]), .q(wr_request_acknowledge_wr_copies[copy]));

    assign wr_pointer_copies[copy] = pointer;
    assign wr_gray_copies[copy] = gray;
    assign wr_gray_pushed_copies[copy] = gray_pushed;
    assign wr_gray_ahead_copies[copy] = gray_ahead;
    assign rd_partial_wr_copies[copy] = read_partial;
    assign rd_gray_voted_wr_copies[copy] = read_gray_voted;
    assign rd_pointer_wr_copies[copy] = read_pointer;
    assign rd_gray_wr_copies[copy] = read_gray;
    assign wr_request_copies[copy] = request;
    assign rd_request_acknowledge_copies[copy] = read_request_acknowledge;
    assign wr_held_copies[copy] = held;
    assign wr_clear_copies[copy] = clear;
    assign wr_cleared_copies[copy] = cleared;
    assign wr_full_copies[copy] = full;
    assign wr_pushed_copies[copy] = pushed;
    assign wr_match_copies[copy] = match;
    assign wr_match_pushed_copies[copy] = match_pushed;
    assign wr_match_ahead_copies[copy] = match_ahead;
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : read_copy
    logic [DEPTH_LOG2:0] pointer, gray, gray_popped, gray_ahead, write_gray_meta, write_gray;
    logic request, write_request_acknowledge, held, clear, cleared;
    logic [DEPTH_LOG2:0] write_gray_voted;
    logic popped, match, match_popped, match_ahead;
    // empty from power-up, as the reset of the side is
    // verilator lint_off PROCASSINIT
    logic empty = 1'b1;
    // verilator lint_on PROCASSINIT
    (* keep *) logic [PAIRS-1:0] pairs, pairs_popped, pairs_ahead;

    assign pairs = pairs_equal(gray, write_gray_voted);
    assign pairs_popped = pairs_equal(gray_popped, write_gray_voted);
    assign pairs_ahead = pairs_equal(gray_ahead, write_gray_voted);

    (* keep *) always_ff @(posedge rd_clk) begin
      pointer <= rd_pointer_next;
      gray <= rd_gray_next;
      gray_popped <= rd_gray_popped_next;
      gray_ahead <= rd_gray_ahead_next;
      request <= rd_request_next;
      write_request_acknowledge <= wr_request_acknowledge_next;
      held <= rd_held_next;
      clear <= rd_clear_next;
      cleared <= rd_clear;
      empty <= rd_empty_ahead;
      popped <= rd_pop;

      // while the side is held, the cleared write pointer and a match
      write_gray_voted <= rd_held ? '0 : wr_gray_rd;
      match <= rd_held || &pairs;
      match_popped <= rd_held || &pairs_popped;
      match_ahead <= rd_held || &pairs_ahead;
    end

    (* keep, cdc = "gray" *) always_ff @(posedge rd_clk)
      write_gray_meta <= wr_gray_copies[copy];

    (* keep *) always_ff @(posedge rd_clk)
      write_gray <= write_gray_meta;

    sync_bit write_request_sync (.clk(rd_clk), .d(wr_request_copies[copy]), .q(wr_request_rd_copies[copy]));
    sync_bit read_acknowledge_sync (
      .clk(rd_clk), .d(rd_request_acknowledge_copies[copy]), .q(rd_request_acknowledge_rd_copies[copy]));

    assign rd_pointer_copies[copy] = pointer;
    assign rd_gray_copies[copy] = gray;
    assign rd_gray_popped_copies[copy] = gray_popped;
    assign rd_gray_ahead_copies[copy] = gray_ahead;
    assign wr_gray_rd_copies[copy] = write_gray;
    assign rd_request_copies[copy] = request;
    assign wr_request_acknowledge_copies[copy] = write_request_acknowledge;
    assign rd_held_copies[copy] = held;
    assign rd_clear_copies[copy] = clear;
    assign rd_cleared_copies[copy] = cleared;
    assign rd_empty_copies[copy] = empty;
    assign rd_popped_copies[copy] = popped;
    assign rd_match_copies[copy] = match;
    assign rd_match_popped_copies[copy] = match_popped;
    assign rd_match_ahead_copies[copy] = match_ahead;
  end

  // checked in the Verilator simulation only, so that its registers stay out
  // of the upset campaign's netlist
`ifdef VERILATOR
  // verilator lint_off PROCASSINIT
  logic wr_reset_seen = 1'b0, rd_reset_seen = 1'b0;
  logic [1:0] wr_settled = 2'b00;
  // verilator lint_on PROCASSINIT
  logic [DEPTH_LOG2:0] rd_pointer_wr_expected, rd_pointer_wr_expected_late;

  // the converted read pointer follows the registered vote by two clocks out of reset
  always_ff @(posedge wr_clk) begin
    rd_pointer_wr_expected <= from_gray(vote(rd_gray_voted_wr_copies));
    rd_pointer_wr_expected_late <= rd_pointer_wr_expected;
    wr_settled <= wr_in_reset ? 2'b00 : {wr_settled[0], 1'b1};
    if (wr_settled[1])
      assert (rd_pointer_wr == rd_pointer_wr_expected_late) else $error("converted read pointer differs");
  end

  always_ff @(posedge wr_clk) begin
    if (wr_in_reset)
      wr_reset_seen <= 1'b1;
    if (wr_reset_seen && !wr_in_reset)
      assert (wr_gray == to_gray(wr_pointer) && wr_gray_pushed == to_gray(wr_pointer + 1'b1)
              && wr_gray_ahead == to_gray(wr_pointer + TWO))
        else $error("write Gray copies differ from the pointer");
  end

  // rd_rst_next is the read side's reset of the next clock, and the empty flag is therefore the
  // in-reset level or the empty flag of the clock before, as it was formed before the in-reset
  // level was registered into the empty copies
  // verilator lint_off PROCASSINIT
  logic rd_clocked = 1'b0;
  // verilator lint_on PROCASSINIT
  logic rd_rst_next_seen, rd_empty_next_seen;

  always_ff @(posedge rd_clk) begin
    rd_clocked <= 1'b1;
    rd_rst_next_seen <= rd_rst_next;
    rd_empty_next_seen <= rd_empty_next;
    if (rd_clocked) begin
      assert (rd_rst == rd_rst_next_seen) else $error("rd_rst_next differs from the next clock's reset");
      assert (rd_empty == (rd_in_reset || rd_empty_next_seen)) else $error("empty flag formed ahead differs");
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_in_reset)
      rd_reset_seen <= 1'b1;
    if (rd_reset_seen && !rd_in_reset)
      assert (rd_gray == to_gray(rd_pointer) && rd_gray_popped == to_gray(rd_pointer + 1'b1)
              && rd_gray_ahead == to_gray(rd_pointer + TWO))
        else $error("read Gray copies differ from the pointer");
  end
`endif

endmodule
