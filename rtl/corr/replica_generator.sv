module replica_generator #(
  parameter int LEAD_CLOCKS = 64
) (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic signed [24:0] base,
  input  logic [31:0] code_rate,
  input  logic [4:0] nh_index,
  input  logic [19:0] nh_pattern,
  output logic ready,
  input  logic step,
  output logic [8:0] code_address,
  input  logic [38:0] code_word,
  output logic code_corrected,
  output logic code_uncorrectable,
  output logic [acq_pkg::REPLICA_TAPS-1:0] replica
);

  localparam int CHIPS = acq_pkg::CODE_CHIPS;
  localparam int LAST_WORD = acq_pkg::CODE_WORDS - 1;
  localparam int LAST_WORD_CHIPS = CHIPS - 32 * LAST_WORD;
  localparam int NH_PERIOD = acq_pkg::SECONDARY_CHIPS;
  localparam int NH_CHIPS = NH_PERIOD * CHIPS;
  // the chip count is offset by whole secondary periods to make it positive
  // before the division, which leaves the secondary index unchanged
  localparam int COUNT_OFFSET = 64 * NH_CHIPS;

  typedef enum logic [2:0] {IDLE, MULTIPLY, DIVIDE, PHASE, FIRST_WORD, SECOND_WORD, READY} state_t;

  state_t state;
  logic [5:0] count;

  // start phase (t0 - B) R + 2^30, t0 = -4 LEAD_CLOCKS
  logic [63:0] product, multiplicand;
  logic [31:0] multiplier;
  logic signed [25:0] start_offset;

  assign start_offset = 26'(-4 * LEAD_CLOCKS) - 26'(base);

  // chip count split into period and chip
  logic [26:0] remainder, divisor, difference;
  logic [4:0] period, first_index;
  logic [5:0] index_sum;
  logic dividing_period;

  assign difference = remainder - divisor;
  assign index_sum = 6'(first_index) + 6'(period);

  // f_i = (frac + iR) mod 2^32 and d_i = floor((frac + iR) / 2^32)
  logic [31:0] phase [1:4];
  logic [1:0] chip_step [1:4];
  logic [33:0] stride;
  logic [34:0] phase_sum;
  logic [31:0] rate;

  assign rate = stride[33:2];

  // chip window
  logic [31:0] current_word, next_word;
  logic current_last, next_last, next_valid;
  logic [4:0] pointer;
  logic [8:0] fetch_word;
  logic [4:0] fetch_index;
  logic [19:0] pattern;

  if (LAST_WORD_CHIPS != 22) begin : length_check
    $error("replica_generator: the end of word test assumes a last word of 22 chips");
  end

  // chips of the four samples sit at pointer + 0, d1, d2, d3
  logic [5:0] current_length, advanced;
  logic [2:0] window;
  logic shift_word;

  always_comb begin
    current_length = current_last ? 6'(LAST_WORD_CHIPS) : 6'd32;
    for (int j = 0; j < 3; j++) begin
      logic [5:0] position, beyond;
      position = 6'(pointer) + 6'(j);
      beyond = position - current_length;
      window[j] = position < current_length ? current_word[position[4:0]] : next_word[{4'd0, beyond[0]}];
    end
    advanced = 6'(pointer) + 6'(chip_step[4]);
    // the end of word test is spelt out for 32 and 22 chips, which keeps it
    // off a second carry chain
    shift_word = state == READY && step
                 && (advanced[5] || (current_last && advanced[4] && (advanced[3] || (advanced[2] && advanced[1]))));
  end

  // a word lasts at least seven clocks and a fetch takes four, so the next
  // word is in place before the window reaches it
  logic request, fetch, advance_word;
  logic [1:0] requested;
  logic [1:0] fetched_last, fetched_sign;
  logic [38:0] raw;
  logic [31:0] decoded;
  logic decode_corrected, decode_uncorrectable;

  assign advance_word = shift_word || (state == FIRST_WORD && next_valid);
  assign request = advance_word || (state == PHASE && count == 6'd3);
  assign code_address = fetch_word;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fetch <= 1'b0;
      requested <= '0;
    end else begin
      fetch <= request;
      requested <= {requested[0], fetch};
    end
    fetched_last <= {fetched_last[0], fetch_word == 9'(LAST_WORD)};
    fetched_sign <= {fetched_sign[0], pattern[fetch_index]};
    raw <= code_word;
  end

  secded_decode #(.DATA_BITS(32)) word_decode (
    .code(raw),
    .data(decoded),
    .corrected(decode_corrected),
    .uncorrectable(decode_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      code_corrected <= 1'b0;
      code_uncorrectable <= 1'b0;
    end else begin
      code_corrected <= requested[1] && decode_corrected;
      code_uncorrectable <= requested[1] && decode_uncorrectable;
    end
  end

  // start sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      next_valid <= 1'b0;
    end else if (start) begin
      state <= MULTIPLY;
      count <= '0;
      product <= 64'd1 << 30;
      multiplicand <= 64'(start_offset);
      multiplier <= code_rate;
      stride <= 34'(code_rate) << 2;
      pattern <= nh_pattern;
      first_index <= nh_index;
      next_valid <= 1'b0;
    end else begin
      case (state)
        MULTIPLY: begin
          if (multiplier[0])
            product <= product + multiplicand;
          multiplicand <= multiplicand << 1;
          multiplier <= multiplier >> 1;
          count <= count + 1'b1;
          if (count == 6'd31) begin
            state <= DIVIDE;
            count <= '0;
          end
        end
        DIVIDE: begin
          // eight steps drop whole secondary periods, five count code periods
          if (count == '0) begin
            remainder <= 27'(product[63:32]) + 27'(COUNT_OFFSET);
            divisor <= 27'(NH_CHIPS) << 7;
            period <= '0;
            dividing_period <= 1'b0;
            count <= count + 1'b1;
          end else begin
            if (!difference[26])
              remainder <= difference;
            if (dividing_period)
              period <= {period[3:0], !difference[26]};
            count <= count + 1'b1;
            if (count == 6'd8) begin
              divisor <= 27'(CHIPS) << 4;
              dividing_period <= 1'b1;
            end else begin
              divisor <= divisor >> 1;
            end
            if (count == 6'd13) begin
              state <= PHASE;
              count <= '0;
              phase_sum <= 35'(product[31:0]);
            end
          end
        end
        PHASE: begin
          phase_sum <= phase_sum + 35'(rate);
          phase[count[2:0] + 1] <= phase_sum[31:0] + rate;
          chip_step[count[2:0] + 1] <= 2'((phase_sum + 35'(rate)) >> 32);
          count <= count + 1'b1;
          if (count == 6'd0) begin
            pointer <= remainder[4:0];
            fetch_word <= 9'(remainder[13:5]);
            fetch_index <= 5'(index_sum >= 6'(NH_PERIOD) ? index_sum - 6'(NH_PERIOD) : index_sum);
          end
          if (count == 6'd3)
            state <= FIRST_WORD;
        end
        FIRST_WORD:
          if (next_valid)
            state <= SECOND_WORD;
        SECOND_WORD:
          if (next_valid)
            state <= READY;
        default: ;
      endcase

      if (requested[1]) begin
        next_word <= decoded ^ {32{fetched_sign[1]}};
        next_last <= fetched_last[1];
        next_valid <= 1'b1;
      end else if (advance_word) begin
        next_valid <= 1'b0;
      end
    end

    // run
    if (state == READY && step) begin
      pointer <= shift_word ? 5'(advanced - current_length) : advanced[4:0];
      for (int i = 1; i <= 4; i++) begin
        logic [33:0] sum;
        sum = 34'(phase[i]) + stride;
        phase[i] <= sum[31:0];
        chip_step[i] <= i == 4 ? sum[33:32] : chip_step[i] + sum[33:32] - chip_step[4];
      end
    end

    if (advance_word) begin
      current_word <= next_word;
      current_last <= next_last;
    end

    if (fetch) begin
      if (fetch_word == 9'(LAST_WORD)) begin
        fetch_word <= '0;
        fetch_index <= fetch_index == 5'(NH_PERIOD - 1) ? '0 : fetch_index + 1'b1;
      end else begin
        fetch_word <= fetch_word + 1'b1;
      end
    end
  end

  assign ready = state == READY;

  // bit d holds r0(4u + 3 - d) at the clock of samples 4u to 4u + 3
  logic [2:0] window_bits;
  logic [1:0] sample_step [1:3];
  logic window_valid;

  always_ff @(posedge clk) begin
    if (rst || start)
      window_valid <= 1'b0;
    else
      window_valid <= state == READY && step;
    window_bits <= window;
    for (int i = 1; i <= 3; i++)
      sample_step[i] <= chip_step[i];
    if (window_valid)
      replica <= {replica[acq_pkg::REPLICA_TAPS-5:0], window_bits[0], window_bits[sample_step[1]],
                  window_bits[sample_step[2]], window_bits[sample_step[3]]};
  end

endmodule
