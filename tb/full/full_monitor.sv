`timescale 1ns / 1fs

module full_monitor (
  input logic        fe_clk,
  input logic        pps,
  input logic        sram_a_clk,
  input logic [20:0] sram_a_addr,
  input logic        sram_a_ce_n,
  input logic        sram_a_we_n,
  input logic        sram_a_adv_ld_n,
  input logic        sram_b_clk,
  input logic [20:0] sram_b_addr,
  input logic        sram_b_ce_n,
  input logic        sram_b_we_n,
  input logic        sram_b_adv_ld_n,
  input logic        sram_a_scrub,
  input logic        sram_b_scrub,
  input logic        irq_a,
  input logic        corr_clk,
  input logic        sample_step,
  input logic        pass_done,
  input logic        map_clear
);

  import "DPI-C" function real full_wall_seconds();
  import tb_pkg::tb_check;

  localparam int CAPTURE_WORDS = 4194304;
  localparam longint PASS_CLOCKS = 64'd7340032;
  localparam real CORR_MHZ = 75.0;
  localparam int RATE_FIRST_WORD = 262144;
  localparam int RATE_LAST_WORD = CAPTURE_WORDS - 262144;

  function automatic void check(bit condition, string what);
    tb_check(int'(condition), what);
  endfunction

  function automatic void report(string what);
    $display("full: [%0.3f ms, %0.0f s wall] %s", $realtime / 1.0e6, full_wall_seconds(), what);
    $fflush();
  endfunction

  // a shortened capture or another budget only for showing that the checks can fail
  int  capture_check_words = CAPTURE_WORDS;
  real overhead_budget_us = 1000.0;
  real capture_ns;

  initial begin
    void'($value$plusargs("capture_check_words=%d", capture_check_words));
    void'($value$plusargs("overhead_budget_us=%f", overhead_budget_us));
    capture_ns = 1.0e9 * 7.0 * real'(capture_check_words) / 20.46e6;
  end

  // simulation speed
  real wall_start = 0.0;
  real wall_mark = 0.0;
  realtime sim_mark = 0;

  initial begin
    wall_start = full_wall_seconds();
    forever begin
      #(50.0e6);
      report($sformatf("speed %0.3f ms of simulated time per wall second over the last 50 ms",
                       50.0 / (full_wall_seconds() - wall_mark)));
      wall_mark = full_wall_seconds();
    end
  end

  // capture at the pins
  realtime pps_time = -1;
  longint  fe_cycles = 0;
  longint  pps_cycle = -1;
  longint  last_write_cycle = -1;
  int      writes = 0;
  realtime first_write = -1;
  realtime last_write = -1;
  bit      pps_before = 0;
  bit      capture_reported = 0;

  always @(posedge fe_clk) begin
    if (pps && !pps_before && pps_time < 0) begin
      pps_time = $realtime;
      pps_cycle = fe_cycles;
    end
    pps_before = pps;
    fe_cycles++;
  end

  // pins are unknown until the srams' clocks start, so writes count from the PPS edge
  function automatic void count_write();
    if (pps_time < 0)
      return;
    writes++;
    if (first_write < 0)
      first_write = $realtime;
    last_write = $realtime;
    last_write_cycle = fe_cycles;
  endfunction

  function automatic void report_capture();
    real duration;
    real rate;
    if (capture_reported || writes == 0 || pps_time < 0)
      return;
    capture_reported = 1;
    duration = last_write - pps_time;
    rate = real'(writes - 1) / (last_write - first_write) * 1.0e3;
    report($sformatf("capture: %0d words written, PPS edge at %0.3f us, first write %0.3f us after it, last write %0.6f s after it (%0d fe_clk cycles), %0.4f Mword/s",
                     writes, pps_time / 1.0e3, (first_write - pps_time) / 1.0e3, duration / 1.0e9,
                     last_write_cycle - pps_cycle, rate));
    if (writes == capture_check_words) begin
      check(duration >= capture_ns && duration <= capture_ns + 20.0e3,
            $sformatf("capture ends %0.3f us after %0.7f s from the PPS edge", (duration - capture_ns) / 1.0e3,
                      capture_ns / 1.0e9));
      check(rate > 2.9225 && rate < 2.9255, $sformatf("capture write rate %0.4f Mword/s is 20.46 / 7", rate));
    end
  endfunction

  // passes: a pass starts with the first replay read of address 0 at the pins of either SRAM, since
  // SRAM B's first read can come in the same step as SRAM A's or before it
  int      passes = 0;
  bit      pass_open = 0;
  realtime pass_start = 0;
  realtime previous_end = -1;
  int      reads = 0;
  realtime rate_first_time = 0;
  realtime rate_last_time = 0;
  realtime last_read = 0;
  longint  corr_cycle = 0;
  longint  steps = 0;
  longint  first_step = -1;
  longint  last_step = -1;
  realtime first_step_time = 0;
  realtime last_step_time = 0;
  realtime done_time = -1;
  realtime search_start = -1;
  real     overhead_worst = 0.0;
  real     overhead_total = 0.0;
  int      overheads = 0;
  real     wall_pass_start = 0.0;

  function automatic void close_pass();
    longint span;
    real replay_ns;
    real pin_rate;
    real step_rate;
    if (!pass_open)
      return;
    pass_open = 0;
    span = last_step - first_step + 1;
    replay_ns = real'(span) * 1.0e3 / CORR_MHZ;
    step_rate = 4.0 * real'(steps) / replay_ns * 1.0e3;
    pin_rate = reads >= RATE_LAST_WORD
               ? 7.0 * real'(RATE_LAST_WORD - RATE_FIRST_WORD) / (rate_last_time - rate_first_time) * 1.0e3 : 0.0;
    report($sformatf("pass %0d: %0d reads at the pins, %0d correlator steps over %0d clocks (%0.4f ms), %0.3f Msps at the correlator, %0.3f Msps at the pins, result %0.1f us after the last step, %0.1f s wall",
                     passes, reads, steps, span, replay_ns / 1.0e6, step_rate, pin_rate,
                     done_time < 0 ? -1.0 : (done_time - last_step_time) / 1.0e3,
                     full_wall_seconds() - wall_pass_start));
    check(reads == CAPTURE_WORDS, $sformatf("pass %0d reads %0d words at the SRAM pins", passes, reads));
    check(steps == PASS_CLOCKS, $sformatf("pass %0d takes %0d steps of four samples", passes, steps));
    check(span == steps, $sformatf("pass %0d replays without a stall (%0d clocks)", passes, span));
    check(pin_rate > 299.7 && pin_rate < 300.3, $sformatf("pass %0d reads %0.3f Msps at the SRAM pins", passes, pin_rate));
    check(done_time > last_step_time, $sformatf("pass %0d reports its result", passes));
    previous_end = last_step_time;
  endfunction

  function automatic void open_pass();
    real overhead;
    close_pass();
    if (previous_end >= 0) begin
      overhead = $realtime - previous_end;
      overhead_total += overhead;
      overheads++;
      if (overhead > overhead_worst)
        overhead_worst = overhead;
      report($sformatf("overhead from the last step of pass %0d to the start of pass %0d: %0.1f us", passes,
                       passes + 1, overhead / 1.0e3));
      check(overhead <= overhead_budget_us * 1.0e3, $sformatf("overhead before pass %0d of %0.1f us is within %0.0f us",
                                                               passes + 1, overhead / 1.0e3, overhead_budget_us));
    end else if (search_start >= 0) begin
      report($sformatf("first pass starts %0.1f us after the search's map clear", ($realtime - search_start) / 1.0e3));
    end
    passes++;
    pass_open = 1;
    pass_start = $realtime;
    reads = 0;
    steps = 0;
    first_step = -1;
    last_step = -1;
    done_time = -1;
    wall_pass_start = full_wall_seconds();
    report($sformatf("pass %0d starts", passes));
  endfunction

  // a pass opens on the first read of address 0 at either SRAM
  function automatic void count_read(logic [20:0] address);
    if (address == '0 && !(pass_open && reads < 64))
      open_pass();
    if (pass_open)
      reads++;
    if (reads == RATE_FIRST_WORD)
      rate_first_time = $realtime;
    if (reads == RATE_LAST_WORD)
      rate_last_time = $realtime;
    last_read = $realtime;
  endfunction

  // scrub reads are left out of the pass; the controller's scrub flag is registered with the
  // cycle's control levels, a clock ahead of the pins, and the SRAM clock rises mid-cycle, so the
  // flag taken at one SRAM clock edge belongs to the pins seen at the next
  bit scrub_a_at_pins = 0;
  bit scrub_b_at_pins = 0;

  always @(posedge sram_a_clk) begin
    if (!sram_a_ce_n && !sram_a_adv_ld_n) begin
      if (!sram_a_we_n) begin
        count_write();
      end else begin
        report_capture();
        if (!scrub_a_at_pins)
          count_read(sram_a_addr);
      end
    end
    scrub_a_at_pins = sram_a_scrub;
  end

  always @(posedge sram_b_clk) begin
    if (!sram_b_ce_n && !sram_b_adv_ld_n) begin
      if (!sram_b_we_n) begin
        count_write();
      end else if (!scrub_b_at_pins) begin
        count_read(sram_b_addr);
      end
    end
    scrub_b_at_pins = sram_b_scrub;
  end

  always @(posedge corr_clk) begin
    if (map_clear && search_start < 0)
      search_start = $realtime;
    if (pass_open && sample_step) begin
      if (first_step < 0) begin
        first_step = corr_cycle;
        first_step_time = $realtime;
      end
      last_step = corr_cycle;
      last_step_time = $realtime;
      steps++;
    end
    if (pass_open && pass_done && done_time < 0)
      done_time = $realtime;
    corr_cycle++;
  end

  // the search ends with its interrupt
  bit irq_before = 0;

  always @(posedge corr_clk) begin
    if (irq_a && !irq_before && passes == 0)
      report_capture();
    if (irq_a && !irq_before && passes > 0) begin
      close_pass();
      report($sformatf("search done interrupt %0.1f us after the last step of pass %0d", ($realtime - previous_end) / 1.0e3,
                       passes));
      if (overheads > 0)
        report($sformatf("overhead between passes: %0d measured, mean %0.1f us, largest %0.1f us", overheads,
                         overhead_total / overheads / 1.0e3, overhead_worst / 1.0e3));
      if (search_start >= 0)
        report($sformatf("search from its map clear to the interrupt: %0.3f ms for %0d passes",
                         ($realtime - search_start) / 1.0e6, passes));
      report($sformatf("simulated %0.3f ms in %0.0f s wall, %0.3f ms per wall second", $realtime / 1.0e6,
                       full_wall_seconds() - wall_start, $realtime / 1.0e6 / (full_wall_seconds() - wall_start)));
    end
    irq_before = irq_a;
  end

endmodule
