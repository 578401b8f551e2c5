module capture_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  fe_i,
  input  logic [2:0]  fe_q,
  input  logic        pps_pin,
  input  logic        arm,
  input  logic [22:0] words,
  input  logic [7:0]  requant_threshold,
  output logic [35:0] fifo_data,
  output logic        fifo_write,
  input  logic        fifo_full,
  input  logic        fifo_in_reset,
  output logic [1:0]  state,
  output logic [22:0] words_written,
  output logic        overflow,
  output logic [2:0][3:0] fe_phase
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] WRITING = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  // gray-coded cycle count for the clock monitor, three copies that cross separately, never reset
  logic [2:0][3:0] phase_counts;
  logic [3:0] phase_count_next;

  assign phase_count_next = ((phase_counts[0] & phase_counts[1]) | (phase_counts[1] & phase_counts[2])
                           | (phase_counts[0] & phase_counts[2])) + 1'b1;

  for (genvar copy = 0; copy < 3; copy++) begin : phase_copy
    // verilator lint_off PROCASSINIT
    logic [3:0] cycles = '0;
    logic [3:0] gray = '0;
    // verilator lint_on PROCASSINIT

    (* keep *) always_ff @(posedge clk) begin
      cycles <= phase_count_next;
      gray <= phase_count_next ^ (phase_count_next >> 1);
    end

    assign phase_counts[copy] = cycles;
    assign fe_phase[copy] = gray;
  end

  // pps synchronizers, voted ahead of one edge detect, so that copies resolving the edge a
  // clock apart still give a single event
  logic [2:0] pps_sync;
  logic pps_level, pps_last, pps_rise;

  for (genvar copy = 0; copy < 3; copy++) begin : pps_copy
    sync_bit pps_synchronizer (.clk, .d(pps_pin), .q(pps_sync[copy]));
  end

  assign pps_level = (pps_sync[0] & pps_sync[1]) | (pps_sync[1] & pps_sync[2]) | (pps_sync[0] & pps_sync[2]);

  voted_register #(.WIDTH(1)) pps_last_register (.clk, .rst(1'b0), .d(pps_level), .q(pps_last));

  assign pps_rise = pps_level & ~pps_last;

  // input levels, newest first
  logic [6:0][3:0] taps_i, taps_q;

  always_ff @(posedge clk) begin
    taps_i <= {taps_i[5:0], 4'({fe_i, 1'b1} - 4'd8)};
    taps_q <= {taps_q[5:0], 4'({fe_q, 1'b1} - 4'd8)};
  end

  // triplicated state
  logic [1:0]  state_next;
  logic        odd_next, odd;
  logic        skip_next, skip;
  logic [2:0]  slot_next, slot;
  logic [22:0] count_next, count;
  logic [22:0] limit_next, limit;
  logic [7:0]  threshold_next, threshold;
  logic        overflow_next;
  logic        pending_next, pending;

  voted_register #(.WIDTH(2), .RESET_VALUE(IDLE)) state_register (.clk, .rst, .d(state_next), .q(state));
  voted_register #(.WIDTH(1)) odd_register (.clk, .rst, .d(odd_next), .q(odd));
  voted_register #(.WIDTH(1)) skip_register (.clk, .rst, .d(skip_next), .q(skip));
  voted_register #(.WIDTH(3)) slot_register (.clk, .rst, .d(slot_next), .q(slot));
  voted_register #(.WIDTH(23)) count_register (.clk, .rst, .d(count_next), .q(count));
  voted_register #(.WIDTH(23)) limit_register (.clk, .rst, .d(limit_next), .q(limit));
  voted_register #(.WIDTH(8)) threshold_register (.clk, .rst, .d(threshold_next), .q(threshold));
  voted_register #(.WIDTH(1)) overflow_register (.clk, .rst, .d(overflow_next), .q(overflow));
  voted_register #(.WIDTH(1)) pending_register (.clk, .rst, .d(pending_next), .q(pending));

  assign words_written = count;

  // half-band filter and decimation
  logic signed [9:0] filter_i, filter_q;
  logic signed [9:0] y_i, y_q;
  logic              y_valid;

  function automatic logic signed [9:0] half_band(input logic [6:0][3:0] x);
    logic signed [9:0] centre, inner;
    centre = 10'($signed(x[3])) <<< 4;
    inner = 10'($signed(x[2])) + 10'($signed(x[4]));
    return centre + (inner <<< 3) + inner - 10'($signed(x[0])) - 10'($signed(x[6]));
  endfunction

  assign filter_i = half_band(taps_i);
  assign filter_q = half_band(taps_q);

  always_ff @(posedge clk) begin
    if (odd) begin
      y_i <= filter_i;
      y_q <= filter_q;
    end
    y_valid <= odd & ~pps_rise & ~rst;
  end

  // requantization
  logic [3:0] sample;
  logic [7:0] magnitude_i, magnitude_q;

  assign magnitude_i = y_i[9] ? 8'(-y_i) : 8'(y_i);
  assign magnitude_q = y_q[9] ? 8'(-y_q) : 8'(y_q);
  assign sample = {magnitude_q >= threshold, y_q[9], magnitude_i >= threshold, y_i[9]};

  // packing
  logic        take;
  logic        word_complete;
  logic [23:0] packed_samples;
  logic [28:0] word_data;
  logic [35:0] code;

  assign take = y_valid && state == WRITING && !skip;
  assign word_complete = take && slot == 3'd6;

  always_ff @(posedge clk)
    if (take && slot != 3'd6)
      packed_samples[4 * slot +: 4] <= sample;

  always_ff @(posedge clk)
    if (word_complete)
      word_data <= {count == '0, sample, packed_samples};

  logic encode_pending;

  always_ff @(posedge clk)
    encode_pending <= word_complete & ~rst;

  secded_encode #(.DATA_BITS(29)) encoder (.data(word_data), .code);

  always_ff @(posedge clk)
    if (encode_pending)
      fifo_data <= code;

  assign fifo_write = pending;

  // state machine
  logic accepted;

  assign accepted = pending && !fifo_full;

  always_comb begin
    state_next = state;
    odd_next = pps_rise ? 1'b1 : ~odd;
    skip_next = skip;
    slot_next = slot;
    count_next = count;
    limit_next = limit;
    threshold_next = threshold;
    overflow_next = overflow;
    pending_next = pending;

    // a finished word may wait for the fifo until the next one is encoded
    if (accepted) begin
      pending_next = 1'b0;
      count_next = count + 1'b1;
    end
    if (encode_pending) begin
      if (pending && !accepted)
        overflow_next = 1'b1;
      pending_next = 1'b1;
    end

    if (take) begin
      slot_next = (slot == 3'd6) ? 3'd0 : slot + 1'b1;
    end else if (y_valid && state == WRITING)
      skip_next = 1'b0;

    case (state)
      IDLE, DONE:
        if (arm && !fifo_in_reset) begin
          state_next = ARMED;
          limit_next = words;
          threshold_next = requant_threshold;
          count_next = '0;
          overflow_next = 1'b0;
          pending_next = 1'b0;
        end
      ARMED:
        if (pps_rise) begin
          state_next = (limit == '0) ? DONE : WRITING;
          skip_next = 1'b1;
          slot_next = '0;
        end
      default: ;
    endcase

    // end of capture
    if (state == WRITING && accepted && count + 1'b1 == limit)
      state_next = DONE;
    if (state == WRITING && overflow_next) begin
      state_next = IDLE;
      pending_next = 1'b0;
    end
    if ((state == ARMED || state == WRITING) && fifo_in_reset) begin
      state_next = IDLE;
      pending_next = 1'b0;
    end
  end

endmodule
