module corr_front (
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
  output logic [15:0] ecc_code_corrected,
  output logic [15:0] ecc_code_uncorrectable,
  input  logic pass_start,
  input  acq_pkg::pass_params_t pass_params,
  input  logic pass_abort,
  output logic stream_done,
  output logic front_error,
  output logic advance,
  output logic signed [4:0] wiped_i [4],
  output logic signed [4:0] wiped_q [4],
  output logic [acq_pkg::REPLICA_TAPS-1:0] replica,
  output logic accumulate,
  output logic segment_first,
  output logic segment_last,
  output logic [4:0] dump_segment,
  output logic [7:0] dump_block
);

  // the domain reset, registered in three copies here and beside the replay merge
  logic rst, merge_rst;

  reset_copies control_reset_copies (.clk, .reset_in(reset_source), .rst, .rst_next());
  reset_copies merge_reset_copies (.clk, .reset_in(reset_source), .rst(merge_rst), .rst_next());

  // the code RAM's ECC counters, which only a board reset clears, have copies of their own
  logic counter_rst;

  reset_copies counter_reset_copies (.clk, .reset_in(counter_source), .rst(counter_rst), .rst_next());

  // lead clocks fill the replica delay line before t = 0
  localparam int LEAD_CLOCKS = (acq_pkg::REPLICA_TAPS - acq_pkg::SAMPLES_PER_CLOCK + 3) / acq_pkg::SAMPLES_PER_CLOCK;
  // front_error waits until the last dump of the pass has left the lanes
  localparam int ERROR_DELAY = 15;
  // one word every 256 clocks walks the code RAM in 1.09 ms
  localparam int SCRUB_INTERVAL = 256;

  typedef enum logic [2:0] {IDLE, SETUP, LEAD, RUN, FAILED, DONE} state_t;

  typedef struct packed {
    state_t state;
    logic [6:0] lead_count;
    logic [3:0] error_count;
    logic error;
    logic start;
  } sequence_t;

  sequence_t current, following;
  logic starting, sample_step, replica_step;
  logic replica_ready, samples_ready, samples_ready_next, stream_finished, blocks_complete;
  logic [15:0] samples;

  // a taken pass start is registered before it fans out to the units, which
  // starts the pass a clock after the command
  assign starting = current.start;

  // pass sequence, triplicated
  // the count ends are kept as nets of their own, so that synthesis does not chain them into the
  // state decode
  (* keep *) logic lead_over, error_over;

  assign lead_over = current.lead_count == '0;
  assign error_over = current.error_count == '0;

  always_comb begin
    following = current;
    following.error = 1'b0;
    following.start = pass_start && (current.state == IDLE || current.state == DONE) && !current.start;
    if (pass_abort) begin
      following = '0;
    end else begin
      case (current.state)
        SETUP:
          if (replica_ready) begin
            following.state = LEAD;
            following.lead_count = 7'(LEAD_CLOCKS - 1);
          end
        LEAD: begin
          following.lead_count = current.lead_count - 1'b1;
          if (lead_over)
            following.state = RUN;
        end
        RUN:
          if (stream_finished) begin
            if (blocks_complete)
              following.state = DONE;
            else
              following.state = FAILED;
            following.error_count = 4'(ERROR_DELAY);
          end
        FAILED: begin
          following.error_count = current.error_count - 1'b1;
          if (error_over) begin
            following.state = DONE;
            following.error = 1'b1;
          end
        end
        default:
          if (starting)
            following.state = SETUP;
      endcase
    end
  end

  voted_register #(.WIDTH($bits(sequence_t))) sequencer (
    .clk,
    .rst,
    .d(following),
    .q(current)
  );

  assign stream_done = current.state == DONE;
  assign front_error = current.error;

  // the steps and starts of the next clock are formed ahead and registered
  // once per consumer, because a step decoded in its own clock fans out too
  // far. Only the replay merge takes the voted start, since a stray start
  // there would leave words in the FIFOs.
  logic step_next, replica_step_next;
  logic merge_step, carrier_step, timer_step, generator_step;
  logic carrier_start, timer_start, generator_start;

  // the run test is written out, so that the abort and the samples meet only in the last gate
  assign step_next = !pass_abort && samples_ready_next
                     && ((current.state == RUN && !stream_finished) || (current.state == LEAD && lead_over));
  assign replica_step_next = step_next || (!pass_abort && ((current.state == SETUP && replica_ready)
                                                            || (current.state == LEAD && !lead_over)));

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      merge_step <= 1'b0;
      carrier_step <= 1'b0;
      timer_step <= 1'b0;
      sample_step <= 1'b0;
      generator_step <= 1'b0;
      replica_step <= 1'b0;
      carrier_start <= 1'b0;
      timer_start <= 1'b0;
      generator_start <= 1'b0;
    end else begin
      merge_step <= step_next;
      carrier_step <= step_next;
      timer_step <= step_next;
      sample_step <= step_next;
      generator_step <= replica_step_next;
      replica_step <= replica_step_next;
      carrier_start <= following.start;
      timer_start <= following.start;
      generator_start <= following.start;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      assert (merge_step == (current.state == RUN && samples_ready)
              && generator_step == (current.state == LEAD || merge_step)
              && {carrier_start, timer_start, generator_start} == {3{starting}}) else $error("step formed ahead differs");
`endif

  // replay
  replay_merge merge (
    .clk,
    .rst(merge_rst),
    .start(starting),
    .stop(pass_abort),
    .capture_words(pass_params.capture_words),
    .replay_a_data,
    .replay_a_empty,
    .replay_a_read,
    .replay_b_data,
    .replay_b_empty,
    .replay_b_read,
    .take(merge_step),
    .samples,
    .ready(samples_ready),
    .ready_next(samples_ready_next),
    .finished(stream_finished)
  );

  // carrier
  logic signed [4:0] carrier_i [4];
  logic signed [4:0] carrier_q [4];

  carrier_wipe wipe (
    .clk,
    .start(carrier_start),
    .carrier_word(pass_params.carrier_word),
    .step(carrier_step),
    .samples,
    .wiped_i(carrier_i),
    .wiped_q(carrier_q)
  );

  // code RAM, written by the generator and read by the replica
  logic generator_write;
  logic [8:0] generator_address, replica_address, code_address, scrub_address;
  logic [38:0] generator_word, code_word, scrub_write_word, scrub_read_word;
  logic code_corrected, code_uncorrectable;
  logic scrub_read, scrub_write, scrub_corrected, scrub_uncorrectable;

  code_generator generator (
    .clk,
    .rst,
    .load(code_load),
    .g2_init,
    .ready(code_ready),
    .address(generator_address),
    .write(generator_write),
    .write_word(generator_word)
  );

  assign code_address = generator_write ? generator_address : replica_address;

  code_ram code_memory (
    .clk,
    .address(code_address),
    .write(generator_write),
    .write_word(generator_word),
    .read_word(code_word),
    .scrub_address,
    .scrub_read,
    .scrub_write,
    .scrub_write_word,
    .scrub_read_word
  );

  // scrubbing runs while a loaded code is in use, and the replica port reads on
  // every clock, so its address always counts as a functional read
  ram_scrubber #(
    .DATA_BITS(32),
    .WORDS(acq_pkg::CODE_WORDS),
    .ADDRESS_BITS(9),
    .INTERVAL(SCRUB_INTERVAL)
  ) code_scrubber (
    .clk,
    .rst,
    .enable(code_ready),
    .functional_address(replica_address),
    .functional_write_address(generator_address),
    .functional_read(1'b1),
    .functional_write(generator_write),
    .scrub_address,
    .scrub_read,
    .scrub_read_word,
    .scrub_write,
    .scrub_write_word,
    .corrected(scrub_corrected),
    .uncorrectable(scrub_uncorrectable)
  );

  replica_generator #(.LEAD_CLOCKS(LEAD_CLOCKS)) replica_source (
    .clk,
    .rst,
    .start(generator_start),
    .base(pass_params.base),
    .code_rate(pass_params.code_rate),
    .nh_index(pass_params.nh_index),
    .nh_pattern(pass_params.nh_pattern),
    .ready(replica_ready),
    .step(generator_step),
    .code_address(replica_address),
    .code_word,
    .code_corrected,
    .code_uncorrectable,
    .replica
  );

  // replica and scrub decodes, saturating
  function automatic logic [15:0] count_up(logic [15:0] count, logic [1:0] events);
    logic [16:0] sum;
    sum = 17'(count) + 17'(events[0]) + 17'(events[1]);
    return sum[16] ? '1 : sum[15:0];
  endfunction

  voted_register #(.WIDTH(16)) ecc_code_corrected_register (
    .clk, .rst(counter_rst),
    .d(rst ? ecc_code_corrected : count_up(ecc_code_corrected, {code_corrected, scrub_corrected})),
    .q(ecc_code_corrected)
  );
  voted_register #(.WIDTH(16)) ecc_code_uncorrectable_register (
    .clk, .rst(counter_rst),
    .d(rst ? ecc_code_uncorrectable : count_up(ecc_code_uncorrectable, {code_uncorrectable, scrub_uncorrectable})),
    .q(ecc_code_uncorrectable)
  );

  // blocks and segments
  logic timer_accumulate, timer_first, timer_last;

  pass_timer timer (
    .clk,
    .rst,
    .start(timer_start),
    .block_start(pass_params.block_start),
    .blocks(pass_params.blocks),
    .step(timer_step),
    .accumulate(timer_accumulate),
    .segment_first(timer_first),
    .segment_last(timer_last),
    .complete(blocks_complete),
    .dump_segment,
    .dump_block
  );

  // samples and flags meet the replica two clocks after the step, and lead
  // clocks reach the lanes without accumulation, which clears their sums
  // before the first block
  logic step_delayed, accumulate_delayed, first_delayed, last_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_delayed <= 1'b0;
      accumulate_delayed <= 1'b0;
      first_delayed <= 1'b0;
      last_delayed <= 1'b0;
      advance <= 1'b0;
      accumulate <= 1'b0;
      segment_first <= 1'b0;
      segment_last <= 1'b0;
    end else begin
      step_delayed <= replica_step;
      accumulate_delayed <= sample_step && timer_accumulate;
      first_delayed <= timer_first;
      last_delayed <= timer_last;
      advance <= step_delayed;
      accumulate <= accumulate_delayed;
      segment_first <= first_delayed;
      segment_last <= last_delayed;
    end
    for (int i = 0; i < 4; i++) begin
      wiped_i[i] <= carrier_i[i];
      wiped_q[i] <= carrier_q[i];
    end
  end

endmodule
