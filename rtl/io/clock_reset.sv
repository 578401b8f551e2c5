module clock_reset (
  input  logic       reset_n,
  input  logic       pll_locked,
  input  logic       fe_clk,
  input  logic       sram_clk,
  input  logic       corr_clk,
  input  logic       ctrl_clk,
  input  logic [2:0][2:0] domain_reset_copies,
  input  logic       fe_clock_lost,
  output logic       fe_rst,
  output logic       sram_rst,
  output logic       corr_rst,
  output logic       ctrl_rst,
  output logic [2:0] fe_reset_source,
  output logic [2:0] sram_reset_source,
  output logic [2:0] corr_reset_source,
  output logic [2:0] sram_counter_source,
  output logic [2:0] corr_counter_source,
  output logic [2:0] domain_in_reset
);

  logic board_reset;

  assign board_reset = ~reset_n | ~pll_locked;

  // control-domain requests, one register for each copy and each domain, and each copy into its
  // own synchronizer chain
  logic [2:0] fe_request, sram_request, corr_request;

  for (genvar copy = 0; copy < 3; copy++) begin : request_copy
    logic fe, sram, corr;

    (* keep *) always_ff @(posedge ctrl_clk) begin
      fe <= domain_reset_copies[copy][0] | fe_clock_lost;
      sram <= domain_reset_copies[copy][1];
      corr <= domain_reset_copies[copy][2];
    end

    assign fe_request[copy] = fe;
    assign sram_request[copy] = sram;
    assign corr_request[copy] = corr;
  end

  // domain resets, each the union of a board and a request synchronizer, registered in three
  // source copies (source_copy below); the sources go to registered copies beside each unit of the
  // domain, and the copies here serve the in-reset levels and the testbench, so every flip-flop of a
  // domain still sees its reset on the same edge
  logic fe_board_rst, sram_board_rst, corr_board_rst;
  logic fe_request_rst, sram_request_rst, corr_request_rst;

  // control keeps its state through a lock loss so the host can read why the capture ended
  reset_sync ctrl_board_reset (.clk(ctrl_clk), .reset_in({3{~reset_n}}), .rst(ctrl_rst));

  reset_sync sram_board_reset (.clk(sram_clk), .reset_in({3{board_reset}}), .rst(sram_board_rst));

  // the sram counters and word counts keep running through a lock loss, as the control block does,
  // so that a capture ended by the loss still reports the words it wrote
  logic sram_counter_rst;

  reset_sync sram_counter_reset (.clk(sram_clk), .reset_in({3{~reset_n}}), .rst(sram_counter_rst));
  reset_sync sram_request_reset (.clk(sram_clk), .reset_in(sram_request), .rst(sram_request_rst));
  reset_copies sram_reset_copies (.clk(sram_clk), .reset_in(sram_reset_source), .rst(sram_rst), .rst_next());

  reset_sync corr_board_reset (.clk(corr_clk), .reset_in({3{board_reset}}), .rst(corr_board_rst));
  reset_sync corr_request_reset (.clk(corr_clk), .reset_in(corr_request), .rst(corr_request_rst));
  reset_copies corr_reset_copies (.clk(corr_clk), .reset_in(corr_reset_source), .rst(corr_rst), .rst_next());

  reset_sync fe_board_reset (.clk(fe_clk), .reset_in({3{~reset_n}}), .rst(fe_board_rst));
  reset_sync fe_request_reset (.clk(fe_clk), .reset_in(fe_request), .rst(fe_request_rst));
  reset_copies fe_reset_copies (.clk(fe_clk), .reset_in(fe_reset_source), .rst(fe_rst), .rst_next());

  // three registered copies of each source, all loaded from the voted synchronizer outputs, so
  // a delayed synchronizer copy delays no source copy alone. Each copy drives one first-stage copy
  // of every reset copy unit of its domain, so the nets across the die leave flip-flops. The
  // counter sources reset the counters that only a board reset clears, through reset copy units
  // beside the counters, so they leave reset on the same edge as the rest of their domain.
  for (genvar copy = 0; copy < 3; copy++) begin : source_copy
    // verilator lint_off PROCASSINIT
    logic fe = 1'b1;
    logic sram = 1'b1;
    logic corr = 1'b1;
    logic sram_counter = 1'b1;
    logic corr_counter = 1'b1;
    // verilator lint_on PROCASSINIT

    (* keep *) always_ff @(posedge fe_clk)
      fe <= fe_board_rst | fe_request_rst;

    (* keep *) always_ff @(posedge sram_clk) begin
      sram <= sram_board_rst | sram_request_rst;
      sram_counter <= sram_counter_rst;
    end

    (* keep *) always_ff @(posedge corr_clk) begin
      corr <= corr_board_rst | corr_request_rst;
      corr_counter <= corr_board_rst;
    end

    assign fe_reset_source[copy] = fe;
    assign sram_reset_source[copy] = sram;
    assign corr_reset_source[copy] = corr;
    assign sram_counter_source[copy] = sram_counter;
    assign corr_counter_source[copy] = corr_counter;
  end

  // in-reset levels in ctrl_clk, three copies voted after their synchronizers
  logic [2:0][2:0] in_reset_copies;

  for (genvar copy = 0; copy < 3; copy++) begin : state_copy
    logic fe_held, sram_held, corr_held;

    (* keep *) always_ff @(posedge fe_clk)
      fe_held <= fe_rst;

    (* keep *) always_ff @(posedge sram_clk)
      sram_held <= sram_rst;

    (* keep *) always_ff @(posedge corr_clk)
      corr_held <= corr_rst;

    sync_bit fe_state (.clk(ctrl_clk), .d(fe_held), .q(in_reset_copies[copy][0]));
    sync_bit sram_state (.clk(ctrl_clk), .d(sram_held), .q(in_reset_copies[copy][1]));
    sync_bit corr_state (.clk(ctrl_clk), .d(corr_held), .q(in_reset_copies[copy][2]));
  end

  assign domain_in_reset = (in_reset_copies[0] & in_reset_copies[1]) | (in_reset_copies[1] & in_reset_copies[2])
                         | (in_reset_copies[0] & in_reset_copies[2]);

endmodule
