module result_map #(
  parameter int SCRUB_INTERVAL = 256
) (
  input  logic clk,
  input  logic rst,
  input  logic [2:0] counter_source,
  input  logic clear,
  input  logic write,
  input  logic [8:0] write_entry,
  input  logic [95:0] write_data,
  input  logic read,
  input  logic [8:0] read_entry,
  input  logic [1:0] read_word,
  output logic read_valid,
  output logic [31:0] read_data,
  output logic [15:0] corrected_count,
  output logic [15:0] uncorrectable_count
);
  import acq_pkg::*;

  localparam int DATA_BITS = 96;
  localparam int CODE_BITS = 104;

  // encode
  logic [CODE_BITS-1:0] write_code;
  logic [CODE_BITS-1:0] stored_code;
  logic [8:0] stored_entry;
  logic store;

  secded_encode #(.DATA_BITS(DATA_BITS)) encoder (
    .data(write_data),
    .code(write_code)
  );

  voted_register #(.WIDTH(1)) store_register (.clk, .rst, .d(write), .q(store));

  // the code is cleared outside stores, so that no vote selects the block RAM's write data
  always_ff @(posedge clk) begin
    stored_code <= write && !rst ? write_code : '0;
    stored_entry <= write_entry;
  end

  // clear sweep
  // all-zero data encode to an all-zero word, so a cleared entry decodes clean. The sweep is not reset
  // and resumes when a reset ends, because a board reset also resets the control block that ordered it.
  logic clearing;
  logic [8:0] clear_entry, clear_entry_next;
  logic clear_final;
  logic clear_write, clearing_next;
  logic [2:0] clearing_copies;

  assign clear_write = clearing && !store && !rst;

  always_comb begin
    clearing_next = clearing;
    clear_entry_next = clear_entry;
    if (clear && !rst) begin
      clearing_next = 1'b1;
      clear_entry_next = '0;
    end else if (clear_write) begin
      clear_entry_next = clear_entry + 9'd1;
      if (clear_final)
        clearing_next = 1'b0;
    end
  end

  // three copies of the sweep flag powering up idle, since it has no reset
  for (genvar copy = 0; copy < 3; copy++) begin : clearing_copy
    // verilator lint_off PROCASSINIT
    logic active = 1'b0;
    // verilator lint_on PROCASSINIT

    (* keep *) always_ff @(posedge clk)
      active <= clearing_next;

    assign clearing_copies[copy] = active;
  end

  assign clearing = (clearing_copies[0] & clearing_copies[1]) | (clearing_copies[1] & clearing_copies[2])
                  | (clearing_copies[0] & clearing_copies[2]);

  voted_register #(.WIDTH(9)) clear_entry_register (.clk, .rst(1'b0), .d(clear_entry_next), .q(clear_entry));

  // the last entry is flagged from the next entry, so that no comparison stands before the port entry
  voted_register #(.WIDTH(1)) clear_final_register (
    .clk, .rst(1'b0), .d(clear_entry_next == 9'(MAP_ENTRIES - 1)), .q(clear_final)
  );

  // host read request, served in a clock without a store
  // while a clear runs the read returns the cleared entry without reaching the memory
  logic serve;
  logic pending;
  logic [8:0] pending_entry, pending_entry_next;
  logic [1:0] pending_word;
  logic fetch;
  logic fetch_blank;
  logic [1:0] fetch_word;

  assign serve = pending && !store;
  assign pending_entry_next = read ? read_entry : pending_entry;

  voted_register #(.WIDTH(1)) pending_register (.clk, .rst, .d(read || (pending && store)), .q(pending));
  voted_register #(.WIDTH(1)) fetch_register (.clk, .rst, .d(serve), .q(fetch));
  voted_register #(.WIDTH(9)) pending_entry_register (.clk, .rst(1'b0), .d(pending_entry_next), .q(pending_entry));
  voted_register #(.WIDTH(2)) pending_word_register (
    .clk, .rst(1'b0), .d(read ? read_word : pending_word), .q(pending_word)
  );
  voted_register #(.WIDTH(2)) fetch_word_register (
    .clk, .rst(1'b0), .d(serve ? pending_word : fetch_word), .q(fetch_word)
  );
  voted_register #(.WIDTH(1)) fetch_blank_register (
    .clk, .rst(1'b0), .d(serve ? clearing : fetch_blank), .q(fetch_blank)
  );

  // functional port
  logic port_write;
  logic port_read;
  logic [8:0] port_entry;
  logic [CODE_BITS-1:0] port_write_code;
  logic [CODE_BITS-1:0] port_code;

  // writes are held off in reset, because store is cleared only by the first clock of a reset and
  // holds no valid write at power-up
  // both enables are registered from next values, so that one vote stands before the block RAM
  logic write_ahead;

  voted_register #(.WIDTH(1)) write_ahead_register (
    .clk, .rst(1'b0), .d((write && !rst) || clearing_next), .q(write_ahead)
  );
  voted_register #(.WIDTH(1)) port_read_register (
    .clk, .rst, .d((read || (pending && store)) && !write && !clearing_next), .q(port_read)
  );

  assign port_write = write_ahead && !rst;

  // the entry is registered from the next values of the registers it selects
  // between, so that only its vote stands before the block RAM address
  voted_register #(.WIDTH(9)) port_entry_register (
    .clk, .rst(1'b0), .d(write && !rst ? write_entry : clearing_next ? clear_entry_next : pending_entry_next),
    .q(port_entry)
  );

  // checked in the two-state simulation only, because the entries are unknown
  // until their first load in the four-state one
`ifdef VERILATOR
  always_ff @(posedge clk)
    if (!rst)
      assert (port_entry == (store ? stored_entry : clearing ? clear_entry : pending_entry))
        else $error("map entry formed ahead differs");

  always_ff @(posedge clk)
    if (!rst)
      assert (port_read == (serve && !clearing) && port_write == (store || clear_write))
        else $error("map port enables formed ahead differ");

  always_ff @(posedge clk)
    if (!rst)
      assert (clear_final == (clear_entry == 9'(MAP_ENTRIES - 1))) else $error("map clear end formed ahead differs");
`endif
  assign port_write_code = stored_code;

  // the scrubber keeps the two ports off one word whenever either writes, so no collision logic is built
  (* ram_style = "block", no_rw_check *) logic [CODE_BITS-1:0] memory [MAP_ENTRIES];

  // the block RAMs come up cleared from configuration, so the scrubber finds valid words from the start
  initial
    for (int entry = 0; entry < MAP_ENTRIES; entry++)
      memory[entry] = '0;

  always_ff @(posedge clk) begin
    if (port_write)
      memory[port_entry] <= port_write_code;
    if (port_read)
      port_code <= memory[port_entry];
  end

  // scrub port
  logic [8:0] scrub_address;
  logic scrub_read;
  logic scrub_write;
  logic [CODE_BITS-1:0] scrub_read_word;
  logic [CODE_BITS-1:0] scrub_write_word;
  logic scrub_corrected;
  logic scrub_uncorrectable;

  always_ff @(posedge clk) begin
    if (scrub_write)
      memory[scrub_address] <= scrub_write_word;
    if (scrub_read)
      scrub_read_word <= memory[scrub_address];
  end

  ram_scrubber #(
    .DATA_BITS(DATA_BITS),
    .WORDS(MAP_ENTRIES),
    .ADDRESS_BITS(9),
    .INTERVAL(SCRUB_INTERVAL),
    .WAIT_FOR_IDLE(1)
  ) scrubber (
    .clk,
    .rst,
    .enable(1'b1),
    .functional_address(port_entry),
    .functional_write_address(port_entry),
    .functional_read(port_read),
    .functional_write(port_write),
    .scrub_address,
    .scrub_read,
    .scrub_read_word,
    .scrub_write,
    .scrub_write_word,
    .corrected(scrub_corrected),
    .uncorrectable(scrub_uncorrectable)
  );

  // decode
  logic decode;
  logic [1:0] decode_word;
  logic [CODE_BITS-1:0] decode_code;
  logic corrected;
  logic uncorrectable;

  voted_register #(.WIDTH(1)) decode_register (.clk, .rst, .d(fetch), .q(decode));
  voted_register #(.WIDTH(2)) decode_word_register (.clk, .rst(1'b0), .d(fetch_word), .q(decode_word));

  always_ff @(posedge clk)
    decode_code <= fetch_blank ? '0 : port_code;

  // the syndrome, the parity and the host word's code bits are registered a clock before the
  // correction, so that the syndrome tree and the correction never share a clock. The host word is
  // selected beside the syndrome, and only its 32 bits are corrected. These registers are voted,
  // because an upset behind the syndrome would no longer be corrected
  localparam int HOST_WORD_BITS = 32;
  localparam int CHECK_BITS = CODE_BITS - DATA_BITS - 1;

  // code position of a data bit, skipping position 0 and the powers of two
  function automatic int data_position(int index);
    int position;
    position = index + 3;
    for (int power = 4; power < CODE_BITS; power *= 2)
      if (position >= power)
        position++;
    return position;
  endfunction

  logic [CHECK_BITS-1:0] syndrome;
  logic parity;
  logic [HOST_WORD_BITS-1:0] host_bits;

  secded_syndrome #(.DATA_BITS(DATA_BITS)) host_check (.code(decode_code), .syndrome, .parity);

  always_comb
    for (int bit_index = 0; bit_index < HOST_WORD_BITS; bit_index++)
      case (decode_word)
        2'd0: host_bits[bit_index] = decode_code[data_position(bit_index)];
        2'd1: host_bits[bit_index] = decode_code[data_position(HOST_WORD_BITS + bit_index)];
        default: host_bits[bit_index] = decode_code[data_position(2 * HOST_WORD_BITS + bit_index)];
      endcase

  // check
  // the syndrome is registered as two one-hot halves, so that the correction of a host bit is one
  // and-or of voted bits
  localparam int LOW_BITS = 3;
  localparam int HIGH_BITS = CHECK_BITS - LOW_BITS;

  logic check;
  logic [1:0] check_word;
  logic [2**LOW_BITS-1:0] syndrome_low, checked_low;
  logic [2**HIGH_BITS-1:0] syndrome_high, checked_high;
  logic checked_parity;
  logic [HOST_WORD_BITS-1:0] checked_bits;
  logic [HOST_WORD_BITS-1:0] host_word;

  always_comb begin
    syndrome_low = '0;
    syndrome_high = '0;
    syndrome_low[syndrome[LOW_BITS-1:0]] = 1'b1;
    syndrome_high[syndrome[CHECK_BITS-1:LOW_BITS]] = 1'b1;
  end

  voted_register #(.WIDTH(1)) check_register (.clk, .rst, .d(decode), .q(check));
  voted_register #(.WIDTH(2)) check_word_register (.clk, .rst(1'b0), .d(decode_word), .q(check_word));
  voted_register #(.WIDTH(2**LOW_BITS + 2**HIGH_BITS + 1 + HOST_WORD_BITS)) check_code_register (
    .clk, .rst(1'b0), .d({syndrome_low, syndrome_high, parity, host_bits}),
    .q({checked_low, checked_high, checked_parity, checked_bits})
  );

  // positions 104 and up are no code bit
  localparam int FIRST_UNUSED_HIGH = CODE_BITS / 2**LOW_BITS;

  if (CODE_BITS % 2**LOW_BITS != 0) begin : code_bits_check
    $error("result_map: the code length must fill whole rows of the low syndrome half");
  end

  logic beyond_code;

  assign beyond_code = |checked_high[2**HIGH_BITS-1:FIRST_UNUSED_HIGH];
  assign corrected = checked_parity && !beyond_code;
  assign uncorrectable = checked_parity ? beyond_code : !(checked_low[0] && checked_high[0]);

  function automatic logic names(int position, logic [2**LOW_BITS-1:0] low, logic [2**HIGH_BITS-1:0] high);
    return low[position % 2**LOW_BITS] && high[position / 2**LOW_BITS];
  endfunction

  always_comb
    for (int bit_index = 0; bit_index < HOST_WORD_BITS; bit_index++)
      case (check_word)
        2'd0: host_word[bit_index] = checked_bits[bit_index]
                                     ^ (checked_parity && names(data_position(bit_index), checked_low, checked_high));
        2'd1: host_word[bit_index] = checked_bits[bit_index]
                                     ^ (checked_parity && names(data_position(HOST_WORD_BITS + bit_index), checked_low,
                                                                checked_high));
        default: host_word[bit_index] = checked_bits[bit_index]
                                        ^ (checked_parity && names(data_position(2 * HOST_WORD_BITS + bit_index),
                                                                   checked_low, checked_high));
      endcase

  // host and scrub decodes, saturating
  function automatic logic [15:0] count_up(logic [15:0] count, logic [1:0] events);
    logic [16:0] sum;
    sum = 17'(count) + 17'(events[0]) + 17'(events[1]);
    return sum[16] ? '1 : sum[15:0];
  endfunction

  // the host decode is counted a clock later, from registered flags, so the decoder's depth does not
  // reach the counters; a check in the clock before a reset is still counted
  logic host_corrected, host_uncorrectable;

  voted_register #(.WIDTH(1)) read_valid_register (.clk, .rst, .d(check), .q(read_valid));
  voted_register #(.WIDTH(1)) host_corrected_register (.clk, .rst, .d(check && corrected), .q(host_corrected));
  voted_register #(.WIDTH(1)) host_uncorrectable_register (
    .clk, .rst, .d(check && uncorrectable), .q(host_uncorrectable)
  );

  // the ECC counters, which only a board reset clears, have reset copies of their own
  logic counter_rst;

  reset_copies counter_reset_copies (.clk, .reset_in(counter_source), .rst(counter_rst), .rst_next());

  voted_register #(.WIDTH(16)) corrected_count_register (
    .clk, .rst(counter_rst), .d(count_up(corrected_count, {host_corrected, scrub_corrected})), .q(corrected_count)
  );
  voted_register #(.WIDTH(16)) uncorrectable_count_register (
    .clk, .rst(counter_rst), .d(count_up(uncorrectable_count, {host_uncorrectable, scrub_uncorrectable})),
    .q(uncorrectable_count)
  );

  voted_register #(.WIDTH(32)) read_data_register (
    .clk, .rst(1'b0), .d(check_word == 2'd3 ? {30'd0, uncorrectable, corrected} : host_word), .q(read_data)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    assert (!(scrub_write && port_entry == scrub_address && (port_write || port_read)))
      else $error("scrub write-back on the functional word");
  end
`endif

endmodule
