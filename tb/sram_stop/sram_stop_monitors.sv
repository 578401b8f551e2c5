// grants of one controller, dated from its pins: the address and controls reach the pins two
// cycles after the grant, through the issue register and the output cells, and each access at the
// pins is matched with the grant of that cycle to tell capture from scrub traffic
module sram_grant_monitor #(
  parameter string NAME = "A"
) (
  input logic        clk,
  input longint      cycle,
  input logic        ce_n,
  input logic        we_n,
  input logic        adv_ld_n,
  input logic [20:0] addr,
  input logic        capture_write_grant,
  input logic        scrub_write_grant,
  input logic        replay_read_grant,
  input logic        scrub_read_grant
);

  localparam int NONE = -1;
  localparam int CAPTURE_WRITE = 0;
  localparam int SCRUB_WRITE = 1;
  localparam int REPLAY_READ = 2;
  localparam int SCRUB_READ = 3;

  int     kind_at [4];
  longint grant_cycles [$];
  int     grant_addresses [$];
  int     grant_kinds [$];
  int     errors = 0;

  function automatic string kind_name(int kind);
    case (kind)
      CAPTURE_WRITE: return "capture write";
      SCRUB_WRITE: return "scrub write-back";
      REPLAY_READ: return "replay read";
      SCRUB_READ: return "scrub read";
      default: return "no grant";
    endcase
  endfunction

  initial
    for (int i = 0; i < 4; i++)
      kind_at[i] = NONE;

  always @(negedge clk) begin
    int kind, granted;

    kind = NONE;
    if (capture_write_grant)
      kind = CAPTURE_WRITE;
    else if (scrub_write_grant)
      kind = SCRUB_WRITE;
    else if (replay_read_grant)
      kind = REPLAY_READ;
    else if (scrub_read_grant)
      kind = SCRUB_READ;
    if (int'(capture_write_grant) + int'(scrub_write_grant) + int'(replay_read_grant) + int'(scrub_read_grant) > 1) begin
      errors++;
      $display("sram %s: [cycle %0d] more than one grant", NAME, cycle);
    end
    kind_at[int'(cycle % 4)] = kind;

    // the pins of this cycle carry the grant of two cycles before
    if (cycle >= 2) begin
      granted = kind_at[int'((cycle - 2) % 4)];
      if (!ce_n && !adv_ld_n) begin
        if (granted == NONE || (we_n != (granted == REPLAY_READ || granted == SCRUB_READ))) begin
          errors++;
          $display("sram %s: [cycle %0d] %s at the pins, %s two cycles before", NAME, cycle,
                   we_n ? "read" : "write", kind_name(granted));
        end
        grant_cycles.push_back(cycle - 2);
        grant_addresses.push_back(int'(addr));
        grant_kinds.push_back(granted);
      end else if (granted != NONE) begin
        errors++;
        $display("sram %s: [cycle %0d] %s granted in cycle %0d never reached the pins", NAME, cycle,
                 kind_name(granted), cycle - 2);
      end
    end
  end

  // first grant of a kind at or after a cycle, to an address or to any (address -1), or -1
  function automatic longint first(int kind, int address, longint from);
    for (int i = 0; i < grant_cycles.size(); i++)
      if (grant_kinds[i] == kind && grant_cycles[i] >= from && (address < 0 || grant_addresses[i] == address))
        return grant_cycles[i];
    return -1;
  endfunction

  function automatic longint last(int kind, longint from, longint to);
    longint found;
    found = -1;
    for (int i = 0; i < grant_cycles.size(); i++)
      if (grant_kinds[i] == kind && grant_cycles[i] >= from && grant_cycles[i] <= to)
        found = grant_cycles[i];
    return found;
  endfunction

  function automatic int count(int kind, longint from, longint to);
    int total;
    total = 0;
    for (int i = 0; i < grant_cycles.size(); i++)
      if (grant_kinds[i] == kind && grant_cycles[i] >= from && grant_cycles[i] <= to)
        total++;
    return total;
  endfunction

  // address of the first grant of a kind at or after a cycle, or -1
  function automatic int address_of(int kind, longint from);
    for (int i = 0; i < grant_cycles.size(); i++)
      if (grant_kinds[i] == kind && grant_cycles[i] >= from)
        return grant_addresses[i];
    return -1;
  endfunction

endmodule

// the write side of one replay fifo and a reader that takes a word a cycle while draining; the
// level follows the reads four cycles late, as the read pointer crosses into sram_clk, and reads 0
// in reset, where a write is dropped. Words are compared after correction, because a replay word
// keeps its check bits through the fifo.
module replay_fifo_model #(
  parameter string NAME = "A"
) (
  input  logic        clk,
  input  longint      cycle,
  input  logic        write,
  input  logic [35:0] data,
  output logic [9:0]  level,
  input  logic        in_reset
);

  localparam int DEPTH = 512;

  logic [35:0] words [$];
  logic [35:0] expected [$];
  longint      write_cycles [$];
  int          received = 0;
  int          pushed = 0;
  int          popped = 0;
  int          popped_late [4];
  int          dropped = 0;
  int          corrected = 0;
  int          errors = 0;
  bit          draining = 1;

  initial begin
    level = '0;
    for (int i = 0; i < 4; i++)
      popped_late[i] = 0;
  end

  function automatic logic [35:0] correct(logic [35:0] word);
    logic [5:0] syndrome;
    syndrome = '0;
    for (int p = 1; p < 36; p++)
      if (word[p])
        syndrome ^= 6'(p);
    if (^word && syndrome < 36)
      word[syndrome] = !word[syndrome];
    return word;
  endfunction

  always @(posedge clk) begin
    if (write && in_reset) begin
      dropped++;
    end else if (write) begin
      write_cycles.push_back(cycle);
      if (words.size() >= DEPTH) begin
        errors++;
        $display("replay fifo %s: [cycle %0d] overflow", NAME, cycle);
      end else begin
        words.push_back(data);
        pushed++;
      end
      if (received >= expected.size()) begin
        errors++;
        $display("replay fifo %s: [cycle %0d] word 0x%09h beyond the %0d words of the pass", NAME, cycle, data,
                 expected.size());
      end else if (correct(data) != expected[received]) begin
        errors++;
        $display("replay fifo %s: [cycle %0d] word %0d is 0x%09h, expected 0x%09h", NAME, cycle, received, data,
                 expected[received]);
      end else if (data != expected[received]) begin
        corrected++;
      end
      received++;
    end

    if (in_reset) begin
      words.delete();
      pushed = 0;
      popped = 0;
      for (int i = 0; i < 4; i++)
        popped_late[i] = 0;
    end else if (draining && words.size() > 0) begin
      void'(words.pop_front());
      popped++;
    end

    for (int i = 3; i > 0; i--)
      popped_late[i] = popped_late[i - 1];
    popped_late[0] = popped;
    level <= in_reset ? '0 : 10'(pushed - popped_late[3]);
  end

  function automatic void expect_word(logic [35:0] word);
    expected.push_back(word);
  endfunction

  // a new pass, with the words it must deliver given afterwards
  function automatic void open_pass();
    expected.delete();
    received = 0;
  endfunction

  function automatic int writes_between(longint from, longint to);
    int total;
    total = 0;
    foreach (write_cycles[i])
      if (write_cycles[i] >= from && write_cycles[i] <= to)
        total++;
    return total;
  endfunction

endmodule
