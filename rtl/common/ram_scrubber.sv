module ram_scrubber #(
  parameter int DATA_BITS = 32,
  parameter int WORDS = 320,
  parameter int ADDRESS_BITS = $clog2(WORDS),
  parameter int INTERVAL = 256,
  parameter int READ_LATENCY = 1,
  parameter bit WAIT_FOR_IDLE = 0,
  localparam int CHECK_BITS = acq_pkg::secded_check_bits(DATA_BITS),
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS + 1
) (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic [ADDRESS_BITS-1:0] functional_address,
  input  logic [ADDRESS_BITS-1:0] functional_write_address,
  input  logic functional_read,
  input  logic functional_write,
  output logic [ADDRESS_BITS-1:0] scrub_address,
  output logic scrub_read,
  input  logic [CODE_BITS-1:0] scrub_read_word,
  output logic scrub_write,
  output logic [CODE_BITS-1:0] scrub_write_word,
  output logic corrected,
  output logic uncorrectable
);

  localparam int TIMER_BITS = INTERVAL > 1 ? $clog2(INTERVAL) : 1;
  localparam int WAIT_BITS = READ_LATENCY > 1 ? $clog2(READ_LATENCY) : 1;

  if (INTERVAL < READ_LATENCY + 6) begin : interval_check
    $error("ram_scrubber: INTERVAL must leave room for one read, decode and write-back");
  end

  typedef enum logic [2:0] {IDLE, READ, FETCH, CHECK, DECODE, ENCODE, WRITE} state_t;

  state_t state;
  logic [TIMER_BITS-1:0] timer;
  logic [WAIT_BITS-1:0] wait_count;
  logic [ADDRESS_BITS-1:0] address;
  logic [CODE_BITS-1:0] raw;
  logic [DATA_BITS-1:0] decoded, data;
  logic decode_corrected, decode_uncorrectable;
  logic written_since, same_word, same_word_written, functional_idle, write_back;

  // a port that selects its address by its write enable gives both, so that each is compared
  // alone and the enable picks a result rather than an address
  assign same_word_written = functional_write && functional_write_address == address;
  assign same_word = functional_write ? functional_write_address == address : functional_address == address;

  // with WAIT_FOR_IDLE the write-back waits for a clock in which the functional port neither reads
  // nor writes, so the address comparison stays out of the block RAM's write enable
  assign functional_idle = WAIT_FOR_IDLE ? !(functional_write || functional_read)
                                         : !(same_word && (functional_write || functional_read));

  // read slot, one word every INTERVAL clocks
  always_ff @(posedge clk) begin
    if (rst)
      timer <= TIMER_BITS'(INTERVAL - 1);
    else
      timer <= timer == '0 ? TIMER_BITS'(INTERVAL - 1) : timer - 1'b1;
  end

  // the read enable comes from the state alone, so no address comparison reaches the block RAM;
  // a read that meets a functional write of its word returns undefined data and is issued again
  assign scrub_address = address;
  assign scrub_read = state == READ;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      address <= '0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
      case (state)
        IDLE:
          if (timer == '0 && enable)
            state <= READ;
        READ: begin
          wait_count <= WAIT_BITS'(READ_LATENCY - 1);
          if (!same_word_written)
            state <= FETCH;
        end
        FETCH:
          if (wait_count == '0)
            state <= CHECK;
          else
            wait_count <= wait_count - 1'b1;
        CHECK:
          state <= DECODE;
        DECODE: begin
          state <= ENCODE;
          corrected <= decode_corrected;
          uncorrectable <= decode_uncorrectable;
        end
        ENCODE:
          state <= WRITE;
        default:
          if (!WAIT_FOR_IDLE || functional_idle || !write_back || written_since) begin
            state <= IDLE;
            address <= address == ADDRESS_BITS'(WORDS - 1) ? '0 : address + 1'b1;
          end
      endcase
    end
  end

  // functional writes after the read
  always_ff @(posedge clk) begin
    if (scrub_read)
      written_since <= 1'b0;
    else if (same_word_written)
      written_since <= 1'b1;
  end

  // decode and write back in four register stages: the word as read, its syndrome and parity,
  // the corrected data and the word encoded again, so that neither the block RAM's output, the
  // syndrome nor the encoder stands before a register in one clock
  logic [CHECK_BITS-1:0] raw_check, raw_syndrome;
  logic raw_check_parity, raw_parity;

  secded_syndrome #(.DATA_BITS(DATA_BITS)) word_check (
    .code(raw), .syndrome(raw_check), .parity(raw_check_parity)
  );

  always_ff @(posedge clk)
    if (state == DECODE)
      write_back <= decode_corrected;

  always_ff @(posedge clk) begin
    if (state == FETCH && wait_count == '0)
      raw <= scrub_read_word;
    raw_syndrome <= raw_check;
    raw_parity <= raw_check_parity;
    data <= decoded;
  end

  secded_correct #(.DATA_BITS(DATA_BITS)) word_correct (
    .code(raw),
    .syndrome(raw_syndrome),
    .parity(raw_parity),
    .data(decoded),
    .corrected(decode_corrected),
    .uncorrectable(decode_uncorrectable)
  );

  logic [CODE_BITS-1:0] encoded;

  secded_encode #(.DATA_BITS(DATA_BITS)) word_encode (
    .data,
    .code(encoded)
  );

  always_ff @(posedge clk)
    scrub_write_word <= encoded;

  // the write-back also gives way to a functional read of the word, whose data
  // would be undefined while the other port writes it. It is held off in reset,
  // because the state is cleared only by the first clock of a reset
  assign scrub_write = state == WRITE && write_back && !written_since && !rst && functional_idle;

endmodule
