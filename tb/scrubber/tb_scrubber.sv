`timescale 1ns / 1ps

module tb_scrubber;

  localparam int CLOCKS = 300000;

  logic done [2];
  int   errors [2];

  // as the code ram and as the result map, each on its own clock
  scrubber_bench #(
    .WAIT_FOR_IDLE(0),
    .WORDS        (16),
    .ADDRESS_BITS (4),
    .CLOCKS       (CLOCKS),
    .HALF_PERIOD  (5.0)
  ) without_wait (
    .done  (done[0]),
    .errors(errors[0])
  );

  scrubber_bench #(
    .WAIT_FOR_IDLE(1),
    .WORDS        (24),
    .ADDRESS_BITS (5),
    .CLOCKS       (CLOCKS),
    .HALF_PERIOD  (6.5)
  ) with_wait (
    .done  (done[1]),
    .errors(errors[1])
  );

  initial begin
    wait (done[0] && done[1]);
    #100;
    if (errors[0] + errors[1] != 0) begin
      $display("scrubber: failed, %0d errors", errors[0] + errors[1]);
      $fatal(1);
    end
    $display("scrubber: passed");
    $finish;
  end

endmodule
