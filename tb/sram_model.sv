`timescale 1ns / 1fs

module sram_model (
  input  logic        clk,
  input  logic [20:0] addr,
  inout  wire  [35:0] dq,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic        oe_n,
  input  logic [3:0]  bw_n
);

  localparam int WORDS = 1 << 21;

  // times at the FPGA pins after the edge of the forwarded clock pin: the clock reaches the part
  // 3.3 ns later, which samples pins that the FPGA changed 3.5 ns after the rising sram_clk edge
  // before, and read data crosses the board and the input buffer in 1.3 to 1.9 ns
  localparam real CLOCK_DELAY = 3.3;
  localparam real CLOCK_TO_OUTPUT = 3.0;
  localparam real OUTPUT_HOLD = 1.5;
  localparam real RETURN_MIN = 1.3;
  localparam real RETURN_MAX = 1.9;
  localparam real DATA_INVALID = CLOCK_DELAY + OUTPUT_HOLD + RETURN_MIN;
  localparam real DATA_VALID = CLOCK_DELAY + CLOCK_TO_OUTPUT + RETURN_MAX;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [20:0] address;
    logic [3:0]  byte_enable_n;
  } cycle_t;

  logic [35:0] memory [WORDS];
  cycle_t first_stage = '0;
  cycle_t second_stage = '0;

  // burst state for cycles with adv_ld_n high
  logic        burst_valid = 0;
  logic        burst_write = 0;
  logic [20:0] burst_address = '0;

  logic        drive_valid = 0;
  logic [35:0] drive_data = '0;

  // a read sampled on the edge at which a write to its address lands returns the new word, as a
  // part that forwards its pending write does; cleared, it returns the old word
  bit          forward_landing = 1;
  logic        first_old_valid = 0, second_old_valid = 0;
  logic [35:0] first_old_word = '0, second_old_word = '0;

  assign dq = (drive_valid && !oe_n) ? drive_data : 'z;

  // traffic counters, cleared by the testbench
  int unsigned write_count = 0;
  int unsigned read_count = 0;
  int unsigned burst_count = 0;
  int          highest_written = -1;
  int          highest_read = -1;

  initial begin
    for (int address = 0; address < WORDS; address++)
      memory[address] = 36'hF0F0F0F0F ^ 36'(address);
  end

  function automatic logic [35:0] merge_bytes(logic [35:0] old_word, logic [35:0] new_word,
                                               logic [3:0] byte_enable_n);
    logic [35:0] result;
    result = old_word;
    for (int lane = 0; lane < 4; lane++)
      if (!byte_enable_n[lane])
        result[9 * lane +: 9] = new_word[9 * lane +: 9];
    return result;
  endfunction

  function automatic cycle_t decode_pins();
    cycle_t cycle;
    cycle = '0;
    if (!adv_ld_n) begin
      cycle.valid = !ce_n;
      cycle.write = !we_n;
      cycle.address = addr;
    end else begin
      cycle.valid = burst_valid;
      cycle.write = burst_write;
      cycle.address = {burst_address[20:2], burst_address[1:0] + 2'd1};
    end
    cycle.byte_enable_n = bw_n;
    return cycle;
  endfunction

  always @(posedge clk) begin
    cycle_t issued;
    logic [35:0] sampled;
    logic read_now;
    logic [35:0] read_word;
    logic landing;
    logic [20:0] landing_address;
    logic [35:0] landing_old;

    // late write from two edges back
    sampled = dq;
    landing = second_stage.valid && second_stage.write;
    landing_address = second_stage.address;
    landing_old = memory[second_stage.address];
    if (second_stage.valid && second_stage.write) begin
      memory[second_stage.address] = merge_bytes(memory[second_stage.address], sampled,
                                                 second_stage.byte_enable_n);
      write_count++;
      if (int'(second_stage.address) > highest_written)
        highest_written = int'(second_stage.address);
    end

    read_now = second_stage.valid && !second_stage.write;
    read_word = second_old_valid ? second_old_word : memory[second_stage.address];
    if (read_now) begin
      read_count++;
      if (int'(second_stage.address) > highest_read)
        highest_read = int'(second_stage.address);
    end

    // address and controls of this edge
    issued = decode_pins();
    if (adv_ld_n && burst_valid)
      burst_count++;
    if (!adv_ld_n) begin
      burst_valid = issued.valid;
      burst_write = issued.write;
    end
    burst_address = issued.address;
    second_stage = first_stage;
    first_stage = issued;
    second_old_valid = first_old_valid;
    second_old_word = first_old_word;
    first_old_valid = !forward_landing && issued.valid && !issued.write && landing &&
                      issued.address == landing_address;
    first_old_word = landing_old;

    // output pipeline, as seen at the FPGA; the delays stretch with a slowed sram_clk so that the
    // read data keeps its place in the cycle
    #(DATA_INVALID * tb_pkg::sram_stretch);
    drive_valid = read_now;
    drive_data = ~read_word;
    #((DATA_VALID - DATA_INVALID) * tb_pkg::sram_stretch);
    drive_data = read_word;
  end

  function automatic void flip(int address, logic [35:0] mask);
    memory[address] ^= mask;
  endfunction

  function automatic void clear_counts();
    write_count = 0;
    read_count = 0;
    burst_count = 0;
    highest_written = -1;
    highest_read = -1;
  endfunction

endmodule
