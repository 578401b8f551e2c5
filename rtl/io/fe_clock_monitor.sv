module fe_clock_monitor #(
  parameter int LOSS_CYCLES = 100,
  parameter int WINDOW_CYCLES = 500,
  parameter int COUNT_LOW = 408,
  parameter int COUNT_HIGH = 411,
  parameter int CLEAR_COUNT = 128,
  parameter int STALL_CYCLES = 5
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [2:0][3:0] fe_phase,
  output logic       fe_lost,
  output logic       irregular
);

  // each copy of the count through its own synchronizer, voted bit by bit
  logic [2:0][3:0] phase_copies;
  logic [3:0] phase_gray, phase;

  for (genvar copy = 0; copy < 3; copy++) begin : phase_copy
    logic [3:0] meta, synchronized;

    (* keep, cdc = "gray" *) always_ff @(posedge clk)
      meta <= fe_phase[copy];

    (* keep *) always_ff @(posedge clk)
      synchronized <= meta;

    assign phase_copies[copy] = synchronized;
  end

  assign phase_gray = (phase_copies[0] & phase_copies[1]) | (phase_copies[1] & phase_copies[2])
                    | (phase_copies[0] & phase_copies[2]);

  assign phase = {phase_gray[3], ^phase_gray[3:2], ^phase_gray[3:1], ^phase_gray};

  // triplicated state
  logic [3:0] last_phase;
  logic [6:0] idle_cycles, idle_next;
  logic [7:0] run_count, run_next;
  logic [2:0] stall_cycles, stall_next;
  logic       lost_next;
  logic [8:0] window_timer, timer_next;
  logic [9:0] count_a, count_b, count_a_next, count_b_next;
  logic       valid_a, valid_b, valid_a_next, valid_b_next;
  logic       irregular_next;

  voted_register #(.WIDTH(4)) last_phase_register (.clk, .rst, .d(phase), .q(last_phase));
  voted_register #(.WIDTH(7)) idle_register (.clk, .rst, .d(idle_next), .q(idle_cycles));
  voted_register #(.WIDTH(8)) run_register (.clk, .rst, .d(run_next), .q(run_count));
  voted_register #(.WIDTH(3)) stall_register (.clk, .rst, .d(stall_next), .q(stall_cycles));
  voted_register #(.WIDTH(1), .RESET_VALUE(1'b1)) lost_register (.clk, .rst, .d(lost_next), .q(fe_lost));
  voted_register #(.WIDTH(9)) timer_register (.clk, .rst, .d(timer_next), .q(window_timer));
  voted_register #(.WIDTH(10)) count_a_register (.clk, .rst, .d(count_a_next), .q(count_a));
  voted_register #(.WIDTH(10)) count_b_register (.clk, .rst, .d(count_b_next), .q(count_b));
  voted_register #(.WIDTH(1)) valid_a_register (.clk, .rst, .d(valid_a_next), .q(valid_a));
  voted_register #(.WIDTH(1)) valid_b_register (.clk, .rst, .d(valid_b_next), .q(valid_b));
  voted_register #(.WIDTH(1)) irregular_register (.clk, .rst, .d(irregular_next), .q(irregular));

  logic [3:0] delta;
  logic [9:0] total_a, total_b;
  logic       end_a, end_b;

  assign delta = phase - last_phase;
  assign total_a = count_a + 10'(delta);
  assign total_b = count_b + 10'(delta);
  assign end_a = window_timer == 9'(WINDOW_CYCLES - 1);
  assign end_b = window_timer == 9'(WINDOW_CYCLES / 2 - 1);

  always_comb begin
    idle_next = idle_cycles;
    run_next = run_count;
    stall_next = stall_cycles;
    lost_next = fe_lost;

    // loss
    if (delta == '0) begin
      if (idle_cycles != 7'(LOSS_CYCLES))
        idle_next = idle_cycles + 1'b1;
    end else
      idle_next = '0;
    if (idle_next == 7'(LOSS_CYCLES))
      lost_next = 1'b1;

    // release
    if (fe_lost) begin
      if (delta == '0) begin
        stall_next = stall_cycles + 1'b1;
        if (stall_next == 3'(STALL_CYCLES)) begin
          stall_next = '0;
          run_next = '0;
        end
      end else begin
        stall_next = '0;
        run_next = run_count + 8'(delta);
        if (run_next >= 8'(CLEAR_COUNT) && idle_next != 7'(LOSS_CYCLES))
          lost_next = 1'b0;
      end
    end else begin
      run_next = '0;
      stall_next = '0;
    end
  end

  // two window sets half a window apart, so that every gap shorter than
  // half a window lies inside one of them
  always_comb begin
    timer_next = end_a ? '0 : window_timer + 1'b1;
    count_a_next = end_a ? '0 : total_a;
    count_b_next = end_b ? '0 : total_b;
    valid_a_next = end_a ? ~fe_lost : valid_a & ~fe_lost;
    valid_b_next = end_b ? ~fe_lost : valid_b & ~fe_lost;
    irregular_next = 1'b0;
    if (end_a && valid_a && !lost_next && (total_a < 10'(COUNT_LOW) || total_a > 10'(COUNT_HIGH)))
      irregular_next = 1'b1;
    if (end_b && valid_b && !lost_next && (total_b < 10'(COUNT_LOW) || total_b > 10'(COUNT_HIGH)))
      irregular_next = 1'b1;
  end

endmodule
