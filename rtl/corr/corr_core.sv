module corr_core (
  input  logic clk,
  input  logic [2:0] reset_source,
  input  logic [2:0] counter_source,
  input  logic [35:0] replay_a_data,
  input  logic replay_a_empty,
  output logic replay_a_read,
  input  logic [35:0] replay_b_data,
  input  logic replay_b_empty,
  output logic replay_b_read,
  input  logic code_load,
  input  logic [12:0] g2_init,
  output logic code_ready,
  input  logic pass_start,
  input  acq_pkg::pass_params_t pass_params,
  input  logic pass_abort,
  input  logic map_clear,
  output logic pass_done,
  output acq_pkg::pass_result_t pass_result,
  output logic [8:0] pass_entry,
  input  logic map_read,
  input  logic [8:0] map_entry,
  input  logic [1:0] map_word,
  output logic map_read_valid,
  output logic [31:0] map_read_data,
  output logic [15:0] ecc_code_corrected,
  output logic [15:0] ecc_code_uncorrectable,
  output logic [15:0] ecc_map_corrected,
  output logic [15:0] ecc_map_uncorrectable
);

  localparam int QUADRANTS = acq_pkg::QUADRANTS;
  localparam int QUADRANT_LANES = acq_pkg::QUADRANT_LANES;

  // the domain reset, registered in three copies for each unit, so that each reset net stays local
  logic rst, back_rst, map_rst;
  logic [acq_pkg::QUADRANTS-1:0] quadrant_rst;

  reset_copies completion_reset_copies (.clk, .reset_in(reset_source), .rst, .rst_next());
  reset_copies back_reset_copies (.clk, .reset_in(reset_source), .rst(back_rst), .rst_next());
  reset_copies map_reset_copies (.clk, .reset_in(reset_source), .rst(map_rst), .rst_next());

  for (genvar quadrant = 0; quadrant < QUADRANTS; quadrant++) begin : quadrant_reset_copies
    reset_copies copies (.clk, .reset_in(reset_source), .rst(quadrant_rst[quadrant]), .rst_next());
  end

  logic stream_done, front_error;
  logic advance, accumulate, segment_first, segment_last;
  logic signed [4:0] wiped_i [4];
  logic signed [4:0] wiped_q [4];
  logic [acq_pkg::REPLICA_TAPS-1:0] replica;
  logic [4:0] dump_segment;
  logic [7:0] dump_block;

  corr_front front (
    .clk,
    .reset_source,
    .counter_source,
    .replay_a_data,
    .replay_a_empty,
    .replay_a_read,
    .replay_b_data,
    .replay_b_empty,
    .replay_b_read,
    .code_load,
    .g2_init,
    .code_ready,
    .ecc_code_corrected,
    .ecc_code_uncorrectable,
    .pass_start,
    .pass_params,
    .pass_abort,
    .stream_done,
    .front_error,
    .advance,
    .wiped_i,
    .wiped_q,
    .replica,
    .accumulate,
    .segment_first,
    .segment_last,
    .dump_segment,
    .dump_block
  );

  logic [QUADRANTS-1:0] dump_valid;
  logic [QUADRANTS-1:0] shadow_shift;
  logic signed [16:0] shadow_i [QUADRANTS];
  logic signed [16:0] shadow_q [QUADRANTS];

  for (genvar quadrant = 0; quadrant < QUADRANTS; quadrant++) begin : lanes
    lane_quadrant #(.QUADRANT(quadrant)) quadrant_lanes (
      .clk,
      .rst(quadrant_rst[quadrant]),
      .advance,
      .wiped_i,
      .wiped_q,
      .replica(replica[QUADRANT_LANES * quadrant +: QUADRANT_LANES + 3]),
      .accumulate,
      .segment_first,
      .segment_last,
      .dump_valid(dump_valid[quadrant]),
      .shadow_shift(shadow_shift[quadrant]),
      .shadow_i(shadow_i[quadrant]),
      .shadow_q(shadow_q[quadrant])
    );
  end

  logic back_done;
  acq_pkg::pass_result_t back_result;

  corr_back back (
    .clk,
    .rst(back_rst),
    .map_rst,
    .counter_source,
    .pass_start,
    .blocks(pass_params.blocks),
    .map_entry(pass_params.map_entry),
    .dump_valid(dump_valid[0]),
    .dump_segment,
    .dump_block,
    .shadow_shift,
    .shadow_i,
    .shadow_q,
    .front_error,
    .pass_abort,
    .pass_done(back_done),
    .pass_result(back_result),
    .map_clear,
    .map_read,
    .map_entry_read(map_entry),
    .map_word,
    .map_read_valid,
    .map_read_data,
    .ecc_map_corrected,
    .ecc_map_uncorrectable
  );

  // a pass is done once its result is recorded and its whole capture has
  // been read, so that the replay FIFOs are empty for the next pass
  typedef struct packed {
    logic recorded;
    logic done;
    logic [8:0] entry;
  } completion_t;

  completion_t completion, completion_next;

  always_comb begin
    completion_next = completion;
    completion_next.done = completion.recorded && stream_done;
    if (pass_start) begin
      completion_next.entry = pass_params.map_entry;
      completion_next.recorded = 1'b0;
    end else if (back_done)
      completion_next.recorded = 1'b1;
    else if (stream_done)
      completion_next.recorded = 1'b0;
    if (pass_abort) begin
      completion_next.recorded = 1'b0;
      completion_next.done = 1'b0;
    end
  end

  voted_register #(.WIDTH($bits(completion_t))) pass_completion (
    .clk,
    .rst,
    .d(completion_next),
    .q(completion)
  );

  assign pass_done = completion.done;
  assign pass_entry = completion.entry;

  always_ff @(posedge clk)
    if (back_done)
      pass_result <= back_result;

endmodule
