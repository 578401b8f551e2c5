module lane_quadrant #(
  parameter int QUADRANT = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic advance,
  input  logic signed [4:0] wiped_i [4],
  input  logic signed [4:0] wiped_q [4],
  input  logic [66:0] replica,
  input  logic accumulate,
  input  logic segment_first,
  input  logic segment_last,
  output logic dump_valid,
  input  logic shadow_shift,
  output logic signed [16:0] shadow_i,
  output logic signed [16:0] shadow_q
);

  localparam int LANES = acq_pkg::QUADRANT_LANES;
  localparam int GROUPS = 8;
  localparam int GROUP_LANES = LANES / GROUPS;
  localparam int WIDTH = acq_pkg::SEGMENT_WIDTH;
  localparam int CLOCK_FIELD = 8;
  localparam int SUM_FIELD = WIDTH + 1;
  localparam int CLOCK_CHAIN = 4;
  localparam int SUM_CHAIN = 4;

  // input registers
  logic input_advance, input_accumulate, input_last;
  // packed, so that keep holds one set of input registers in each quadrant; as arrays they were
  // merged into one set that drove all four quadrants across the die
  logic [3:0][4:0] input_i, input_q;
  logic [66:0] input_replica;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      input_advance <= 1'b0;
      input_accumulate <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_advance <= advance;
      input_accumulate <= accumulate;
      input_last <= segment_last;
    end
    for (int i = 0; i < 4; i++) begin
      input_i[i] <= wiped_i[i];
      input_q[i] <= wiped_q[i];
    end
    input_replica <= replica;
  end

  // pair sums and differences, the same for every lane
  logic [1:0][5:0] sum_i, difference_i, sum_q, difference_q;
  logic [65:0] replica_change;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      sum_i[pair] = 6'($signed(input_i[2 * pair])) + 6'($signed(input_i[2 * pair + 1]));
      difference_i[pair] = 6'($signed(input_i[2 * pair])) - 6'($signed(input_i[2 * pair + 1]));
      sum_q[pair] = 6'($signed(input_q[2 * pair])) + 6'($signed(input_q[2 * pair + 1]));
      difference_q[pair] = 6'($signed(input_q[2 * pair])) - 6'($signed(input_q[2 * pair + 1]));
    end
    replica_change = input_replica[66:1] ^ input_replica[65:0];
  end

  // a lane sum restarts from zero after the segment's last clock, so the
  // first clock of the next segment needs no write path of its own
  logic [WIDTH-1:0] chain_i [LANES];
  logic [WIDTH-1:0] chain_q [LANES];
  logic loaded, fill;

  for (genvar group = 0; group < GROUPS; group++) begin : lane_group
    logic add, clear, load, sum_add, sum_clear, sum_load, sum_fill, shift;
    logic [1:0][5:0] group_sum_i, group_difference_i, group_sum_q, group_difference_q;
    logic [GROUP_LANES+2:0] group_replica;
    logic [GROUP_LANES+1:0] group_change;

    // one copy per group bounds the fan-out
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        add <= 1'b0;
        clear <= 1'b1;
        load <= 1'b0;
        sum_add <= 1'b0;
        sum_clear <= 1'b1;
        sum_load <= 1'b0;
        sum_fill <= 1'b0;
        shift <= 1'b0;
      end else begin
        add <= input_advance && input_accumulate;
        clear <= input_advance && (!input_accumulate || input_last);
        load <= input_advance && input_accumulate && input_last;
        sum_add <= add;
        sum_clear <= clear;
        sum_load <= load;
        sum_fill <= sum_load;

        // a shift in the two clocks of a load is dropped, so the head shows lane 0 at dump_valid
        shift <= shadow_shift && !sum_load && !sum_fill;
      end
      group_sum_i <= sum_i;
      group_difference_i <= difference_i;
      group_sum_q <= sum_q;
      group_difference_q <= difference_q;
      group_replica <= input_replica[GROUP_LANES * group +: GROUP_LANES + 3];
      group_change <= replica_change[GROUP_LANES * group +: GROUP_LANES + 2];
    end

    // neighbouring lanes share carry chains and I shares a chain with Q,
    // because every chain costs a feed-in and a feed-out cell, and the low bit
    // of each field brings its carry in and cuts the carry from the field below
    logic [2*CLOCK_FIELD*GROUP_LANES-1:0] first_operand, second_operand, clock_sum;
    logic [2*SUM_FIELD*GROUP_LANES-1:0] running, increment, total;

    for (genvar chain = 0; chain < GROUP_LANES / CLOCK_CHAIN; chain++) begin : clock_chain
      localparam int SPAN = 2 * CLOCK_FIELD * CLOCK_CHAIN;
      assign clock_sum[SPAN * chain +: SPAN] = first_operand[SPAN * chain +: SPAN] + second_operand[SPAN * chain +: SPAN];
    end

    for (genvar chain = 0; chain < GROUP_LANES / SUM_CHAIN; chain++) begin : sum_chain
      localparam int SPAN = 2 * SUM_FIELD * SUM_CHAIN;
      assign total[SPAN * chain +: SPAN] = running[SPAN * chain +: SPAN] + increment[SPAN * chain +: SPAN];
    end

    for (genvar member = 0; member < GROUP_LANES; member++) begin : lane
      localparam int INDEX = GROUP_LANES * group + member;
      localparam int NEXT = INDEX + 1 < LANES ? INDEX + 1 : INDEX;

      // samples 0 and 1 give +-(w0 + w1) or +-(w0 - w1), and 2 and 3 likewise,
      // with the negation split into a complement and a carry in
      logic first_sign, second_sign, clock_sign;
      logic [5:0] first_pair_i, second_pair_i, first_pair_q, second_pair_q;
      logic [6:0] clock_i, clock_q;
      logic [WIDTH-1:0] lane_i, lane_q;

      assign first_sign = group_replica[member + 3];
      assign second_sign = group_replica[member + 1];

      always_comb begin
        first_pair_i = (group_change[member + 2] ? group_difference_i[0] : group_sum_i[0]) ^ {6{first_sign}};
        second_pair_i = (group_change[member] ? group_difference_i[1] : group_sum_i[1]) ^ {6{second_sign}};
        first_pair_q = (group_change[member + 2] ? group_difference_q[0] : group_sum_q[0]) ^ {6{first_sign}};
        second_pair_q = (group_change[member] ? group_difference_q[1] : group_sum_q[1]) ^ {6{second_sign}};
      end

      assign first_operand[2 * CLOCK_FIELD * member +: 2 * CLOCK_FIELD]
           = {first_pair_q[5], first_pair_q, first_sign, first_pair_i[5], first_pair_i, first_sign};
      assign second_operand[2 * CLOCK_FIELD * member +: 2 * CLOCK_FIELD]
           = {second_pair_q[5], second_pair_q, first_sign, second_pair_i[5], second_pair_i, first_sign};

      always_ff @(posedge clk) begin
        clock_i <= clock_sum[2 * CLOCK_FIELD * member + 1 +: 7];
        clock_q <= clock_sum[2 * CLOCK_FIELD * member + CLOCK_FIELD + 1 +: 7];
        clock_sign <= second_sign;
      end

      assign running[2 * SUM_FIELD * member +: 2 * SUM_FIELD] = {lane_q, clock_sign, lane_i, clock_sign};
      assign increment[2 * SUM_FIELD * member +: 2 * SUM_FIELD]
           = {{(WIDTH-7){clock_q[6]}}, clock_q, clock_sign, {(WIDTH-7){clock_i[6]}}, clock_i, clock_sign};

      always_ff @(posedge clk) begin
        if (sum_clear) begin
          lane_i <= '0;
          lane_q <= '0;
        end else if (sum_add) begin
          lane_i <= total[2 * SUM_FIELD * member + 1 +: WIDTH];
          lane_q <= total[2 * SUM_FIELD * member + SUM_FIELD + 1 +: WIDTH];
        end
        if (sum_load) begin
          chain_i[INDEX] <= total[2 * SUM_FIELD * member + 1 +: WIDTH];
          chain_q[INDEX] <= total[2 * SUM_FIELD * member + SUM_FIELD + 1 +: WIDTH];
        end else if (shift) begin
          chain_i[INDEX] <= NEXT > INDEX ? chain_i[NEXT] : '0;
          chain_q[INDEX] <= NEXT > INDEX ? chain_q[NEXT] : '0;
        end
      end
    end
  end

  assign loaded = lane_group[0].sum_load;

  // dump strobe
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      fill <= loaded;
      dump_valid <= fill;
    end
  end

  // each group registers shadow_shift and shifts a clock late, which keeps the
  // far signal off the shadow registers, so until then the head is the second lane
  assign shadow_i = lane_group[0].shift ? chain_i[1] : chain_i[0];
  assign shadow_q = lane_group[0].shift ? chain_q[1] : chain_q[0];

endmodule
