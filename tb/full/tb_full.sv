`timescale 1ns / 1fs

module tb_full;

  tb_top #(.PASS_TIME_LIMIT(5500000)) bench ();

  full_monitor monitor (
    .fe_clk         (bench.fe_clk),
    .pps            (bench.pps),
    .sram_a_clk     (bench.sram_a_clk),
    .sram_a_addr    (bench.sram_a_addr),
    .sram_a_ce_n    (bench.sram_a_ce_n),
    .sram_a_we_n    (bench.sram_a_we_n),
    .sram_a_adv_ld_n(bench.sram_a_adv_ld_n),
    .sram_b_clk     (bench.sram_b_clk),
    .sram_b_addr    (bench.sram_b_addr),
    .sram_b_ce_n    (bench.sram_b_ce_n),
    .sram_b_we_n    (bench.sram_b_we_n),
    .sram_b_adv_ld_n(bench.sram_b_adv_ld_n),
    .sram_a_scrub   (bench.dut.core.sram.side_a.controller.issue_scrub),
    .sram_b_scrub   (bench.dut.core.sram.side_b.controller.issue_scrub),
    .irq_a          (bench.irq_a),
    .corr_clk       (bench.dut.corr_clk),
    .sample_step    (bench.dut.core.correlator.front.sample_step),
    .pass_done      (bench.dut.core.correlator.pass_done),
    .map_clear      (bench.dut.core.corr_command_valid
                     && bench.dut.core.corr_received.operation == control_pkg::CORR_MAP_CLEAR)
  );

endmodule
