module corr_back (
  input  logic clk,
  input  logic rst,
  input  logic map_rst,
  input  logic [2:0] counter_source,
  input  logic pass_start,
  input  logic [7:0] blocks,
  input  logic [8:0] map_entry,
  input  logic dump_valid,
  input  logic [4:0] dump_segment,
  input  logic [7:0] dump_block,
  output logic [3:0] shadow_shift,
  input  logic signed [16:0] shadow_i [4],
  input  logic signed [16:0] shadow_q [4],
  input  logic front_error,
  input  logic pass_abort,
  input  logic map_clear,
  output logic pass_done,
  output acq_pkg::pass_result_t pass_result,
  input  logic map_read,
  input  logic [8:0] map_entry_read,
  input  logic [1:0] map_word,
  output logic map_read_valid,
  output logic [31:0] map_read_data,
  output logic [15:0] ecc_map_corrected,
  output logic [15:0] ecc_map_uncorrectable
);
  import acq_pkg::*;

  localparam int DRAIN_FLUSH = 16;
  localparam int DRIFT_SETTLE = 15;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    SCAN,
    STORE,
    FINISH
  } state_t;

  state_t state;
  logic cancel;
  logic clear;
  logic [7:0] pass_blocks;
  logic [8:0] pass_entry;

  // pass control
  logic last_drained;
  logic scan_done;
  logic [31:0] peak;
  logic [7:0] peak_cell;
  logic [5:0] peak_bin;
  logic [47:0] floor;

  // pass state and cancel in three voted copies, each loading from the vote
  state_t state_next;
  logic cancel_next;
  logic [2:0] state_voted;

  always_comb begin
    state_next = state;
    cancel_next = 1'b0;
    if (pass_start) begin
      state_next = RUN;
      cancel_next = 1'b1;
    end else if (pass_abort) begin
      state_next = IDLE;
      cancel_next = 1'b1;
    end else begin
      case (state)
        RUN:
          if (front_error) begin
            state_next = STORE;
            cancel_next = 1'b1;
          end else if (last_drained) begin
            state_next = SCAN;
          end
        SCAN:
          if (front_error) begin
            state_next = STORE;
            cancel_next = 1'b1;
          end else if (scan_done) begin
            state_next = STORE;
          end
        STORE: state_next = FINISH;
        FINISH: state_next = IDLE;
        default: state_next = IDLE;
      endcase
    end
  end

  voted_register #(.WIDTH(3), .RESET_VALUE(3'(IDLE))) state_register (
    .clk, .rst, .d(3'(state_next)), .q(state_voted)
  );
  voted_register #(.WIDTH(1)) cancel_register (.clk, .rst, .d(cancel_next), .q(cancel));

  assign state = state_t'(state_voted);

  // the pass result is datapath, confined to the pass
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
      pass_result <= '0;
    end else begin
      pass_done <= 1'b0;
      if (!pass_start && !pass_abort) begin
        case (state)
          RUN, SCAN:
            if (front_error) begin
              pass_result <= '0;
              pass_result.valid <= 1'b1;
              pass_result.error <= 1'b1;
            end else if (state == SCAN && scan_done) begin
              pass_result.valid <= 1'b1;
              pass_result.error <= 1'b0;
              pass_result.peak_bin <= peak_bin;
              pass_result.peak_cell <= peak_cell;
              pass_result.floor <= floor;
              pass_result.peak <= peak;
            end
          FINISH: pass_done <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  // clear the accumulators one clock after a pass start, because the cancel it raises stops a clear
  always_ff @(posedge clk) begin
    if (rst) begin
      clear <= 1'b0;
    end else begin
      clear <= cancel && state == RUN;
    end
  end

  always_ff @(posedge clk)
    if (pass_start)
      pass_blocks <= blocks;

  voted_register #(.WIDTH(9)) pass_entry_register (
    .clk, .rst(1'b0), .d(pass_start ? map_entry : pass_entry), .q(pass_entry)
  );

  // block transforms
  logic transform_dump;
  logic [3:0] busy;
  logic drain_read;
  logic drain_buffer;
  logic [5:0] drain_lane;
  logic [5:0] drain_bin [4];
  logic [11:0] drain_tag;
  logic [3:0] magnitude_valid;
  logic [11:0] magnitude_tag [4];
  logic [23:0] magnitude [4];

  assign transform_dump = dump_valid && state == RUN;

  for (genvar q = 0; q < QUADRANTS; q++) begin : quadrant
    block_transform transform (
      .clk(clk),
      .rst(rst),
      .cancel(cancel),
      .dump_valid(transform_dump),
      .dump_segment(dump_segment),
      .dump_buffer(dump_block[0]),
      .shadow_shift(shadow_shift[q]),
      .shadow_i(shadow_i[q]),
      .shadow_q(shadow_q[q]),
      .busy(busy[q]),
      .drain_read(drain_read),
      .drain_buffer(drain_buffer),
      .drain_lane(drain_lane),
      .drain_bin(drain_bin[q]),
      .drain_tag(drain_tag),
      .magnitude_valid(magnitude_valid[q]),
      .magnitude_tag(magnitude_tag[q]),
      .magnitude(magnitude[q])
    );
  end

  // drain sequencer, one block behind the transforms
  logic pending;
  logic [7:0] pending_block;
  logic pending_last;
  logic draining;
  logic drain_last;
  logic drift_load;
  logic [7:0] drift_block;
  logic [4:0] settle;
  logic [5:0] step_lane;
  logic [1:0] step_rotation;
  logic [3:0] step_bin;
  logic [4:0] flush;
  logic flushing;
  logic [3:0] ready;
  logic issue;
  logic last_step;

  assign issue = draining && settle == 0 && &ready && !(|busy);
  assign last_step = step_lane == 6'(QUADRANT_LANES - 1) && step_rotation == 2'(QUADRANTS - 1) && step_bin == 4'(UNIT_BINS - 1);

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      pending <= 1'b0;
      draining <= 1'b0;
      drift_load <= 1'b0;
      drain_read <= 1'b0;
      flushing <= 1'b0;
      last_drained <= 1'b0;
    end else begin
      drift_load <= 1'b0;
      drain_read <= issue;
      last_drained <= 1'b0;

      if (transform_dump && dump_segment == 5'(SEGMENTS - 1)) begin
        pending <= 1'b1;
        pending_block <= dump_block;
        pending_last <= dump_block == pass_blocks - 1'b1;
      end else if (pending && !draining && !flushing && &ready) begin
        pending <= 1'b0;
      end

      if (pending && !draining && !flushing && &ready) begin
        draining <= 1'b1;
        drain_last <= pending_last;
        drain_buffer <= pending_block[0];
        drift_load <= 1'b1;
        drift_block <= pending_block;
        settle <= 5'(DRIFT_SETTLE);
        step_lane <= '0;
        step_rotation <= '0;
        step_bin <= '0;
      end else if (draining && settle != 0) begin
        settle <= settle - 1'b1;
      end else if (issue) begin
        if (last_step) begin
          draining <= 1'b0;
          flushing <= 1'b1;
          flush <= 5'(DRAIN_FLUSH);
        end
        if (step_bin == 4'(UNIT_BINS - 1)) begin
          step_bin <= '0;
          step_rotation <= step_rotation + 1'b1;
          if (step_rotation == 2'(QUADRANTS - 1)) begin
            step_lane <= step_lane + 1'b1;
          end
        end else begin
          step_bin <= step_bin + 1'b1;
        end
      end

      if (flushing) begin
        if (flush == 0) begin
          flushing <= 1'b0;
          last_drained <= drain_last;
        end else begin
          flush <= flush - 1'b1;
        end
      end
    end
  end

  // quadrant q drains bin (slot + 10 q) mod 40, so each unit takes one magnitude a step
  function automatic logic [5:0] drain_bin_of(input logic [1:0] rotation, input logic [3:0] bin);
    case (rotation)
      2'd0: return 6'(bin);
      2'd1: return 6'(bin) + 6'(UNIT_BINS);
      2'd2: return 6'(bin) + 6'(2 * UNIT_BINS);
      default: return 6'(bin) + 6'(3 * UNIT_BINS);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (issue) begin
      drain_lane <= step_lane;
      drain_tag <= {step_lane, step_rotation, step_bin};
      for (int q = 0; q < QUADRANTS; q++) begin
        drain_bin[q] <= drain_bin_of(step_rotation + 2'(q), step_bin);
      end
    end
  end

  // crossbar to the accumulators
  logic [3:0] update;
  logic [7:0] update_lane [4];
  logic [3:0] update_bin [4];
  logic [23:0] update_magnitude [4];
  logic [5:0] tag_lane;
  logic [1:0] tag_rotation;
  logic [3:0] tag_bin;

  assign {tag_lane, tag_rotation, tag_bin} = magnitude_tag[0];

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      update <= '0;
    end else begin
      update <= {4{&magnitude_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < ACCUMULATORS; u++) begin
      logic [1:0] source;
      source = 2'(u) - tag_rotation;
      update_lane[u] <= {source, tag_lane};
      update_bin[u] <= tag_bin;
      update_magnitude[u] <= magnitude[source];
    end
  end

  // accumulators and peak search
  logic scan_start;
  logic scan_read;
  logic [7:0] scan_cell;
  logic [3:0] scan_bin;
  logic [3:0] scan_valid;
  logic [31:0] scan_data [4];

  assign scan_start = last_drained && state == RUN;

  for (genvar u = 0; u < ACCUMULATORS; u++) begin : unit
    nc_accumulator #(.UNIT(u)) accumulator (
      .clk(clk),
      .rst(rst),
      .cancel(cancel),
      .clear(clear),
      .drift_load(drift_load),
      .block(drift_block),
      .blocks(pass_blocks),
      .ready(ready[u]),
      .update(update[u]),
      .lane(update_lane[u]),
      .bin(update_bin[u]),
      .magnitude(update_magnitude[u]),
      .scan_read(scan_read),
      .scan_cell(scan_cell),
      .scan_bin(scan_bin),
      .scan_valid(scan_valid[u]),
      .scan_data(scan_data[u])
    );
  end

  peak_search search (
    .clk(clk),
    .rst(rst),
    .cancel(cancel),
    .start(scan_start),
    .scan_read(scan_read),
    .scan_cell(scan_cell),
    .scan_bin(scan_bin),
    .scan_valid(&scan_valid),
    .scan_data(scan_data),
    .done(scan_done),
    .peak(peak),
    .peak_cell(peak_cell),
    .peak_bin(peak_bin),
    .floor(floor)
  );

  // result map
  logic map_write;
  logic [31:0] map_word_0, map_word_1, map_word_2;

  assign map_word_0 = pass_result.peak;
  assign map_word_1 = pass_result.floor[31:0];
  assign map_word_2 = {pass_result.valid, pass_result.error, pass_result.peak_bin, pass_result.peak_cell, pass_result.floor[47:32]};

  assign map_write = state == STORE;

  // the result map has reset copies of its own, because the back end's reset reaches the
  // transforms and the accumulators across the die and the map's reset stands in front of its
  // RAM port selects
  result_map results (
    .clk(clk),
    .rst(map_rst),
    .counter_source(counter_source),
    .clear(map_clear),
    .write(map_write),
    .write_entry(pass_entry),
    .write_data({map_word_2, map_word_1, map_word_0}),
    .read(map_read),
    .read_entry(map_entry_read),
    .read_word(map_word),
    .read_valid(map_read_valid),
    .read_data(map_read_data),
    .corrected_count(ecc_map_corrected),
    .uncorrectable_count(ecc_map_uncorrectable)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && state == RUN) begin
      assert (!(transform_dump && dump_segment == 5'(SEGMENTS - 1) && (pending || draining))) else $error("drain overrun");
    end
  end
`endif

endmodule
