module block_transform (
  input  logic clk,
  input  logic rst,
  input  logic cancel,
  input  logic dump_valid,
  input  logic [4:0] dump_segment,
  input  logic dump_buffer,
  output logic shadow_shift,
  input  logic signed [16:0] shadow_i,
  input  logic signed [16:0] shadow_q,
  output logic busy,
  input  logic drain_read,
  input  logic drain_buffer,
  input  logic [5:0] drain_lane,
  input  logic [5:0] drain_bin,
  input  logic [11:0] drain_tag,
  output logic magnitude_valid,
  output logic [11:0] magnitude_tag,
  output logic [23:0] magnitude
);
  import acq_pkg::*;

  localparam int PAIRS = BINS / 2;
  localparam logic [4:0] LAST_PAIR = 5'(PAIRS - 1);
  localparam logic [5:0] LAST_LANE = 6'(QUADRANT_LANES - 1);
  localparam logic [5:0] FIRST_HIGH_BIN = 6'(PAIRS);
  localparam int PRODUCT_BITS = SEGMENT_WIDTH + TWIDDLE_WIDTH;
  localparam int SQUARE_BITS = 2 * BIN_WIDTH;
  localparam int SCALED_BITS = SQUARE_BITS + 1 - MAGNITUDE_SHIFT;
  localparam logic [SCALED_BITS-1:0] MAGNITUDE_LIMIT = SCALED_BITS'((1 << MAGNITUDE_WIDTH) - 1);

  typedef struct packed {
    logic [2:0] group;
    logic [8:0] offset;
  } address_t;

  typedef logic signed [BIN_WIDTH-1:0] bin_t;

  function automatic address_t store_address(input logic buffer, input logic [4:0] pair, input logic [5:0] lane);
    return {pair[4:2], buffer, pair[1:0], lane};
  endfunction

  // segment schedule, lane by lane, so a bin store address comes back only in the next segment and
  // its read-modify-write needs no bypass
  logic start;
  logic active;
  logic first;
  logic buffer;
  logic [5:0] lane;
  logic [4:0] pair;
  logic [7:0] phase;
  logic [7:0] phase_start;
  logic [7:0] phase_step;

  always_ff @(posedge clk) begin
    if (dump_valid) begin
      first <= dump_segment == 0;
      buffer <= dump_buffer;
      phase_start <= 8'd0 - (8'(dump_segment) + 8'({dump_segment, 1'b0}) + 8'({dump_segment, 2'b0}) + 8'({dump_segment, 5'b0}));
      phase_step <= {2'd0, dump_segment, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      start <= 1'b0;
      active <= 1'b0;
      shadow_shift <= 1'b0;
    end else begin
      start <= dump_valid;
      shadow_shift <= active && pair == LAST_PAIR - 1'b1;
      if (start) begin
        active <= 1'b1;
      end else if (active && pair == LAST_PAIR && lane == LAST_LANE) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lane <= '0;
      pair <= '0;
      phase <= phase_start;
    end else if (pair == LAST_PAIR) begin
      lane <= lane + 1'b1;
      pair <= '0;
      phase <= phase_start;
    end else begin
      pair <= pair + 1'b1;
      phase <= phase + phase_step;
    end
  end

  assign busy = active;

  // twiddle and lane sample
  logic signed [TWIDDLE_WIDTH-1:0] twiddle_cosine, twiddle_sine;

  twiddle_rom twiddles (
    .clk(clk),
    .index(phase),
    .cosine(twiddle_cosine),
    .sine(twiddle_sine)
  );

  logic valid_b, valid_c, valid_d, valid_e, valid_f;
  logic first_b, first_c, first_d, first_e;
  address_t address_b, address_c, address_d, address_e, address_f;
  logic signed [SEGMENT_WIDTH-1:0] sample_i, sample_q;
  logic signed [SEGMENT_WIDTH-1:0] operand_i, operand_q;
  logic signed [TWIDDLE_WIDTH-1:0] operand_cosine, operand_sine;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
      valid_f <= 1'b0;
    end else begin
      valid_b <= active;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
      valid_f <= valid_e;
    end
  end

  always_ff @(posedge clk) begin
    first_b <= first;
    first_c <= first_b;
    first_d <= first_c;
    first_e <= first_d;
    address_b <= store_address(buffer, pair, lane);
    address_c <= address_b;
    address_d <= address_c;
    address_e <= address_d;
    address_f <= address_e;
    sample_i <= shadow_i;
    sample_q <= shadow_q;
    operand_i <= sample_i;
    operand_q <= sample_q;
    operand_cosine <= twiddle_cosine;
    operand_sine <= twiddle_sine;
  end

  // products shared by the bin pair
  logic signed [PRODUCT_BITS-1:0] product_ic, product_qs, product_qc, product_is;

  always_ff @(posedge clk) begin
    product_ic <= operand_i * operand_cosine;
    product_qs <= operand_q * operand_sine;
    product_qc <= operand_q * operand_cosine;
    product_is <= operand_i * operand_sine;
  end

  // rounded segment products
  localparam int SUM_BITS = PRODUCT_BITS + 1;
  localparam int ROUNDED_BITS = SUM_BITS - 12;

  function automatic logic signed [ROUNDED_BITS-1:0] round_product(input logic signed [SUM_BITS-1:0] sum);
    return ROUNDED_BITS'((sum + SUM_BITS'(2048)) >>> 12);
  endfunction

  logic signed [ROUNDED_BITS-1:0] low_i, low_q, high_i, high_q;

  always_ff @(posedge clk) begin
    low_i <= round_product(SUM_BITS'(product_ic) + SUM_BITS'(product_qs));
    low_q <= round_product(SUM_BITS'(product_qc) - SUM_BITS'(product_is));
    high_i <= round_product(SUM_BITS'(product_ic) - SUM_BITS'(product_qs));
    high_q <= round_product(SUM_BITS'(product_qc) + SUM_BITS'(product_is));
  end

  // bin store, four pairs of bins a group, the low bin of pair p is p and the high bin 39 - p
  logic drain_pending;
  logic drain_high;
  address_t drain_address;
  logic [11:0] drain_tag_c;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      drain_pending <= 1'b0;
    end else begin
      drain_pending <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    drain_high <= drain_bin >= FIRST_HIGH_BIN;
    drain_address <= store_address(drain_buffer, drain_bin >= FIRST_HIGH_BIN ? 5'(6'(BINS - 1) - drain_bin) : drain_bin[4:0], drain_lane);
    drain_tag_c <= drain_tag;
  end

  // the transform reads two clocks after its schedule, so a drain read granted while busy is low never meets it
  address_t read_address;
  logic read_enable;
  logic [4*BIN_WIDTH-1:0] read_word;
  logic [4*BIN_WIDTH-1:0] stored_word;
  logic [2*BIN_WIDTH-1:0] stored_low, stored_high;
  logic signed [BIN_WIDTH-1:0] sum_low_i, sum_low_q, sum_high_i, sum_high_q;
  logic [4*BIN_WIDTH-1:0] write_sums;

  assign read_address = valid_c ? address_c : drain_address;
  assign read_enable = valid_c || drain_pending;

  // the store is one deep memory cut into 4-bit slices, one block ram each, so
  // every slice sees only its own bits and no group select gathers the banks
  localparam int SLICE_BITS = 4;
  localparam int SLICES = 4 * BIN_WIDTH / SLICE_BITS;

  for (genvar k = 0; k < SLICES; k++) begin : store_slice
    bank_ram #(.WIDTH(SLICE_BITS), .DEPTH(1 << $bits(address_t))) bank (
      .clk(clk),
      .write(valid_f),
      .write_address(address_f),
      .write_data(write_sums[SLICE_BITS * k +: SLICE_BITS]),
      .read(read_enable),
      .read_address(read_address),
      .read_data(read_word[SLICE_BITS * k +: SLICE_BITS])
    );
  end

  // block ram outputs are registered before use
  always_ff @(posedge clk)
    stored_word <= read_word;

  assign {stored_high, stored_low} = stored_word;

  // accumulate or start the bin sums
  function automatic bin_t bin_sum(input logic start_sum, input logic [BIN_WIDTH-1:0] stored, input logic signed [ROUNDED_BITS-1:0] product);
    return start_sum ? bin_t'(product) : bin_t'(stored) + bin_t'(product);
  endfunction

  assign sum_low_i = bin_sum(first_e, stored_low[BIN_WIDTH-1:0], low_i);
  assign sum_low_q = bin_sum(first_e, stored_low[2*BIN_WIDTH-1:BIN_WIDTH], low_q);
  assign sum_high_i = bin_sum(first_e, stored_high[BIN_WIDTH-1:0], high_i);
  assign sum_high_q = bin_sum(first_e, stored_high[2*BIN_WIDTH-1:BIN_WIDTH], high_q);

  always_ff @(posedge clk) begin
    write_sums <= {sum_high_q, sum_high_i, sum_low_q, sum_low_i};
  end

  // drain magnitude
  localparam int DRAIN_DELAY = 6;

  logic [DRAIN_DELAY-1:0] drain_valid_line;
  logic [11:0] drain_tag_line [DRAIN_DELAY];
  logic drain_high_d, drain_high_e;
  bin_t bin_i, bin_q;
  logic signed [SQUARE_BITS-1:0] square_i, square_q;
  logic [SQUARE_BITS:0] square_sum;
  logic [SCALED_BITS-1:0] scaled_sum;

  assign scaled_sum = SCALED_BITS'(square_sum >> MAGNITUDE_SHIFT);

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      drain_valid_line <= '0;
    end else begin
      drain_valid_line <= {drain_valid_line[DRAIN_DELAY-2:0], drain_pending};
    end
  end

  always_ff @(posedge clk) begin
    drain_tag_line[0] <= drain_tag_c;
    for (int i = 1; i < DRAIN_DELAY; i++) begin
      drain_tag_line[i] <= drain_tag_line[i-1];
    end
  end

  assign magnitude_valid = drain_valid_line[DRAIN_DELAY-1];
  assign magnitude_tag = drain_tag_line[DRAIN_DELAY-1];

  always_ff @(posedge clk) begin
    drain_high_d <= drain_high;
    drain_high_e <= drain_high_d;
    {bin_q, bin_i} <= drain_high_e ? stored_high : stored_low;
    square_i <= bin_i * bin_i;
    square_q <= bin_q * bin_q;
    square_sum <= {1'b0, square_i} + {1'b0, square_q};
    magnitude <= scaled_sum > MAGNITUDE_LIMIT ? MAGNITUDE_LIMIT[MAGNITUDE_WIDTH-1:0] : scaled_sum[MAGNITUDE_WIDTH-1:0];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(valid_c && drain_pending)) else $error("bin store read collision");
      assert (!(dump_valid && (start || active))) else $error("dump during transform");
    end
  end
`endif

endmodule
