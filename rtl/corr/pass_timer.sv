module pass_timer (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [24:0] block_start,
  input  logic [7:0] blocks,
  input  logic step,
  output logic accumulate,
  output logic segment_first,
  output logic segment_last,
  output logic complete,
  output logic [4:0] dump_segment,
  output logic [7:0] dump_block
);

  localparam int SEGMENT_CLOCKS = acq_pkg::BLOCK_CLOCKS / acq_pkg::SEGMENTS;
  localparam int SEGMENT_EXCESS = acq_pkg::BLOCK_CLOCKS % acq_pkg::SEGMENTS;

  typedef enum logic [1:0] {IDLE, LEAD, BLOCK, DONE} state_t;

  state_t state;
  logic [22:0] lead;
  logic [10:0] remaining;
  logic [4:0] segment, excess;
  logic [7:0] block, last_block, penultimate_block;

  // the ends of the lead, segment and block counts are flags formed a clock ahead, so that no count
  // comparison stands before the state
  logic lead_last, remaining_last, segment_final, block_final;

  assign accumulate = state == BLOCK;
  assign segment_last = state == BLOCK && remaining_last;
  assign complete = state == DONE;

  // segment s starts floor(51150 s / 32) clocks into the block, and excess
  // holds 14 s mod 32, whose carry on adding 14 makes the segment 1,599
  // clocks long instead of 1,598
  logic [5:0] excess_next, excess_after;

  always_comb begin
    excess_next = 6'(excess) + 6'(SEGMENT_EXCESS);
    excess_after = 6'(excess_next[4:0]) + 6'(SEGMENT_EXCESS);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (start) begin
      lead <= block_start[24:2];
      lead_last <= block_start[24:2] == 23'd1;
      segment <= '0;
      segment_final <= acq_pkg::SEGMENTS == 1;
      block <= '0;
      block_final <= blocks == 8'd1;
      excess <= '0;
      remaining <= 11'(SEGMENT_CLOCKS);
      remaining_last <= SEGMENT_CLOCKS == 1;
      last_block <= blocks - 1'b1;
      penultimate_block <= blocks - 8'd2;
      segment_first <= 1'b1;
      if (blocks == '0)
        state <= DONE;
      else if (block_start[24:2] == '0)
        state <= BLOCK;
      else
        state <= LEAD;
    end else if (step) begin
      case (state)
        LEAD: begin
          lead <= lead - 1'b1;
          lead_last <= lead == 23'd2;
          if (lead_last)
            state <= BLOCK;
        end
        BLOCK: begin
          segment_first <= segment_last;
          if (segment_last) begin
            dump_segment <= segment;
            dump_block <= block;
            segment <= segment + 1'b1;
            segment_final <= segment == 5'(acq_pkg::SEGMENTS - 2);
            excess <= excess_next[4:0];
            remaining <= 11'(SEGMENT_CLOCKS) + 11'(excess_after[5]);
            remaining_last <= 1'b0;
            if (segment_final) begin
              block <= block + 1'b1;
              block_final <= block == penultimate_block;
              if (block_final)
                state <= DONE;
            end
          end else begin
            remaining <= remaining - 1'b1;
            remaining_last <= remaining == 11'd2;
          end
        end
        default: ;
      endcase
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      assert ((state != LEAD || lead_last == (lead == 23'd1))
              && (state != BLOCK || (remaining_last == (remaining == 11'd1)
                                     && segment_final == (segment == 5'(acq_pkg::SEGMENTS - 1))
                                     && block_final == (block == last_block))))
        else $error("timer ends formed ahead differ");
`endif

endmodule
