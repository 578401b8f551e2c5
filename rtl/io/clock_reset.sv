module clock_reset (
  input  logic       reset_n,
  input  logic       pll_locked,
  input  logic       fe_clk,
  input  logic       sram_clk,
  input  logic       corr_clk,
  input  logic       ctrl_clk,
  input  logic [2:0] domain_reset,
  input  logic       fe_clock_lost,
  output logic       fe_rst,
  output logic       sram_rst,
  output logic       corr_rst,
  output logic       ctrl_rst,
  output logic       sram_counter_rst,
  output logic       corr_counter_rst,
  output logic [2:0] domain_in_reset
);

  logic board_reset;

  assign board_reset = ~reset_n | ~pll_locked;

  // control-domain requests, one register each in front of its synchronizer
  logic fe_request, sram_request, corr_request;

  always_ff @(posedge ctrl_clk) begin
    fe_request <= domain_reset[0] | fe_clock_lost;
    sram_request <= domain_reset[1];
    corr_request <= domain_reset[2];
  end

  // domain resets, each the union of a board and a request synchronizer
  logic fe_board_rst, sram_board_rst, corr_board_rst;
  logic fe_request_rst, sram_request_rst, corr_request_rst;

  // control keeps its state through a lock loss so the host can read why the capture ended
  reset_sync ctrl_board_reset (.clk(ctrl_clk), .reset_in(~reset_n), .rst(ctrl_rst));

  reset_sync sram_board_reset (.clk(sram_clk), .reset_in(board_reset), .rst(sram_board_rst));
  reset_sync sram_request_reset (.clk(sram_clk), .reset_in(sram_request), .rst(sram_request_rst));
  reset_copies sram_reset_copies (.clk(sram_clk), .reset_in(sram_board_rst | sram_request_rst), .rst(sram_rst));

  reset_sync corr_board_reset (.clk(corr_clk), .reset_in(board_reset), .rst(corr_board_rst));
  reset_sync corr_request_reset (.clk(corr_clk), .reset_in(corr_request), .rst(corr_request_rst));
  reset_copies corr_reset_copies (.clk(corr_clk), .reset_in(corr_board_rst | corr_request_rst), .rst(corr_rst));

  reset_sync fe_board_reset (.clk(fe_clk), .reset_in(~reset_n), .rst(fe_board_rst));
  reset_sync fe_request_reset (.clk(fe_clk), .reset_in(fe_request), .rst(fe_request_rst));
  reset_copies fe_reset_copies (.clk(fe_clk), .reset_in(fe_board_rst | fe_request_rst), .rst(fe_rst));

  // counters that only a control-domain reset clears
  assign sram_counter_rst = sram_board_rst;
  assign corr_counter_rst = corr_board_rst;

  // in-reset levels in ctrl_clk
  logic fe_rst_held, sram_rst_held, corr_rst_held;

  always_ff @(posedge fe_clk)
    fe_rst_held <= fe_rst;

  always_ff @(posedge sram_clk)
    sram_rst_held <= sram_rst;

  always_ff @(posedge corr_clk)
    corr_rst_held <= corr_rst;

  sync_bit fe_state (.clk(ctrl_clk), .d(fe_rst_held), .q(domain_in_reset[0]));
  sync_bit sram_state (.clk(ctrl_clk), .d(sram_rst_held), .q(domain_in_reset[1]));
  sync_bit corr_state (.clk(ctrl_clk), .d(corr_rst_held), .q(domain_in_reset[2]));

endmodule
