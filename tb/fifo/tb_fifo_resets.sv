`timescale 1ns / 1ps

module tb_fifo_resets #(
  parameter real RUN_TIME = 60000.0
);

  fifo_reset_bench #(
    .NAME("eight words, write faster"), .WIDTH(20), .DEPTH_LOG2(3), .COPIES(1), .STREAM(0),
    .WRITE_SHORTEST(6.1), .WRITE_LONGEST(7.7), .READ_SHORTEST(9.3), .READ_LONGEST(12.9),
    .PHASE(1000.0), .RESET_INTERVAL(1500.0), .RUN_TIME(RUN_TIME)
  ) eight_write_faster ();

  fifo_reset_bench #(
    .NAME("eight words, read faster"), .WIDTH(20), .DEPTH_LOG2(3), .COPIES(1), .STREAM(1),
    .WRITE_SHORTEST(10.1), .WRITE_LONGEST(13.7), .READ_SHORTEST(5.9), .READ_LONGEST(7.3),
    .PHASE(1000.0), .RESET_INTERVAL(1500.0), .RUN_TIME(RUN_TIME)
  ) eight_read_faster ();

  fifo_reset_bench #(
    .NAME("eight words, three copies, write faster"), .WIDTH(20), .DEPTH_LOG2(3), .COPIES(3), .STREAM(2),
    .WRITE_SHORTEST(6.3), .WRITE_LONGEST(7.9), .READ_SHORTEST(8.7), .READ_LONGEST(11.3),
    .PHASE(1000.0), .RESET_INTERVAL(1500.0), .RUN_TIME(RUN_TIME)
  ) eight_copies_write_faster ();

  fifo_reset_bench #(
    .NAME("sixteen words, three copies, read faster"), .WIDTH(20), .DEPTH_LOG2(4), .COPIES(3), .STREAM(3),
    .WRITE_SHORTEST(9.7), .WRITE_LONGEST(12.1), .READ_SHORTEST(6.6), .READ_LONGEST(8.2),
    .PHASE(1500.0), .RESET_INTERVAL(2000.0), .RUN_TIME(RUN_TIME)
  ) sixteen_copies_read_faster ();

  fifo_reset_bench #(
    .NAME("sixteen words, three copies, ratio crossing one"), .WIDTH(20), .DEPTH_LOG2(4), .COPIES(3),
    .STREAM(4), .WRITE_SHORTEST(7.3), .WRITE_LONGEST(10.9), .READ_SHORTEST(7.9), .READ_LONGEST(10.1),
    .PHASE(1500.0), .RESET_INTERVAL(2000.0), .RUN_TIME(RUN_TIME)
  ) sixteen_copies_crossing ();

  // the design's FIFOs: replay (sram_clk to corr_clk) and capture (fe_clk to sram_clk)
  fifo_reset_bench #(
    .NAME("512 x 36, three copies, write faster"), .WIDTH(36), .DEPTH_LOG2(9), .COPIES(3), .STREAM(5),
    .WRITE_SHORTEST(7.9), .WRITE_LONGEST(8.8), .READ_SHORTEST(12.7), .READ_LONGEST(14.1),
    .PHASE(20000.0), .RESET_INTERVAL(10000.0), .RUN_TIME(4.0 * RUN_TIME)
  ) design_write_faster ();

  fifo_reset_bench #(
    .NAME("512 x 36, three copies, read faster"), .WIDTH(36), .DEPTH_LOG2(9), .COPIES(3), .STREAM(6),
    .WRITE_SHORTEST(23.1), .WRITE_LONGEST(25.9), .READ_SHORTEST(7.7), .READ_LONGEST(9.1),
    .PHASE(30000.0), .RESET_INTERVAL(16000.0), .RUN_TIME(4.0 * RUN_TIME)
  ) design_read_faster ();

  int seed;
  int errors = 0;
  int written = 0;
  int read = 0;
  int discarded = 0;
  int write_resets = 0;
  int read_resets = 0;
  int late_skews = 0;
  int early_skews = 0;
  int exact_write = 0;
  int exact_read = 0;

  `define ADD_RESET_COUNTS(bench) \
    bench.report(); \
    errors += bench.errors; \
    written += bench.written; \
    read += bench.read; \
    discarded += bench.discarded; \
    write_resets += bench.write_resets; \
    read_resets += bench.read_resets; \
    late_skews += bench.late_skews; \
    early_skews += bench.early_skews; \
    exact_write += bench.exact_write; \
    exact_read += bench.exact_read;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    wait (eight_write_faster.finished && eight_read_faster.finished && eight_copies_write_faster.finished
          && sixteen_copies_read_faster.finished && sixteen_copies_crossing.finished
          && design_write_faster.finished && design_read_faster.finished);
    `ADD_RESET_COUNTS(eight_write_faster)
    `ADD_RESET_COUNTS(eight_read_faster)
    `ADD_RESET_COUNTS(eight_copies_write_faster)
    `ADD_RESET_COUNTS(sixteen_copies_read_faster)
    `ADD_RESET_COUNTS(sixteen_copies_crossing)
    `ADD_RESET_COUNTS(design_write_faster)
    `ADD_RESET_COUNTS(design_read_faster)
    $display({"fifo resets: %s, seed %0d, %0d words written and %0d read, %0d discarded by resets, ",
              "%0d write and %0d read resets, %0d late and %0d early synchronizer copies, ",
              "%0d write and %0d read clocks compared with the reference, %0d errors"},
             errors == 0 ? "passed" : "failed", seed, written, read, discarded, write_resets, read_resets,
             late_skews, early_skews, exact_write, exact_read, errors);
    if (errors != 0)
      $fatal(1, "fifo reset test failed");
    $finish;
  end

endmodule
