  // an accumulator cell flipped once in the pass written to one map entry, when its cells are complete
  int accumulator_flip_entry = -1;
  int accumulator_flip_word = 200;
  int accumulator_flip_bit = 29;
  bit accumulator_flipped = 0;

  always @(negedge dut.core.correlator.back.clk)
    if (accumulator_flip_entry >= 0 && !accumulator_flipped && dut.core.correlator.back.scan_start &&
        int'(dut.core.correlator.back.pass_entry) == accumulator_flip_entry) begin
      dut.core.correlator.back.unit[0].accumulator.cell_group[0].bank.words[accumulator_flip_word][accumulator_flip_bit] ^= 1'b1;
      accumulator_flipped = 1;
      note($sformatf("accumulator cell word %0d flipped at bit %0d in the pass of map entry %0d",
                     accumulator_flip_word, accumulator_flip_bit, accumulator_flip_entry));
    end

  // synchronizer skew: one random copy of a synchronizer takes an edge a clock late, by putting its first
  // stage back for one clock after it took the edge; +sync_skew_copies=2 delays two copies, which the
  // checks of the scenario must catch
  bit sync_skew = 0;
  int sync_skew_copies = 1;
  int pps_skews = 0;
  int reset_skews = 0;

  initial
    void'($value$plusargs("sync_skew_copies=%d", sync_skew_copies));

  task automatic delay_pps_copy(int copy);
    case (copy)
      0: begin
        wait (dut.core.capture.pps_copy[0].pps_synchronizer.chain[0]);
        @(negedge dut.fe_clk) dut.core.capture.pps_copy[0].pps_synchronizer.chain[0] = 1'b0;
      end
      1: begin
        wait (dut.core.capture.pps_copy[1].pps_synchronizer.chain[0]);
        @(negedge dut.fe_clk) dut.core.capture.pps_copy[1].pps_synchronizer.chain[0] = 1'b0;
      end
      default: begin
        wait (dut.core.capture.pps_copy[2].pps_synchronizer.chain[0]);
        @(negedge dut.fe_clk) dut.core.capture.pps_copy[2].pps_synchronizer.chain[0] = 1'b0;
      end
    endcase
  endtask

  always @(posedge pps)
    if (sync_skew) begin
      int first;
      first = int'(next_random() % 3);
      fork
        delay_pps_copy(first);
        if (sync_skew_copies > 1)
          delay_pps_copy((first + 1) % 3);
      join
      pps_skews++;
      note($sformatf("pps synchronizer copy %0d delayed by one clock%s", first,
                     sync_skew_copies > 1 ? $sformatf(", and copy %0d", (first + 1) % 3) : ""));
    end

  // the board reset synchronizers of every domain, at each release
  // the simulator raises no event on a port bound to a replicated top-level input, so the ctrl_clk and
  // fe_clk releases are taken from reset_n itself
  `define SKEW_RESET(scope, clock, release) \
    always @(release) \
      if (sync_skew) begin \
        int copy; \
        copy = int'(next_random() % 3); \
        case (copy) \
          0: begin wait (!scope.chain_a[0]); @(negedge clock) scope.chain_a[0] = 1'b1; end \
          1: begin wait (!scope.chain_b[0]); @(negedge clock) scope.chain_b[0] = 1'b1; end \
          default: begin wait (!scope.chain_c[0]); @(negedge clock) scope.chain_c[0] = 1'b1; end \
        endcase \
        reset_skews++; \
        note($sformatf("reset synchronizer copy %0d of %s delayed by one clock", copy, `"scope`")); \
      end

  `SKEW_RESET(dut.resets.ctrl_board_reset, dut.ctrl_clk, posedge dut.resets.reset_n)
  `SKEW_RESET(dut.resets.fe_board_reset, dut.fe_clk, posedge dut.resets.reset_n)
  `SKEW_RESET(dut.resets.sram_board_reset, dut.sram_clk, negedge dut.resets.sram_board_reset.reset_in[0])
  `SKEW_RESET(dut.resets.corr_board_reset, dut.corr_clk, negedge dut.resets.corr_board_reset.reset_in[0])
  `undef SKEW_RESET

  // the request synchronizers of one link each way, one copy in turn taking each request a clock late;
  // a skew counts as seen when that copy alone is still low a clock after the others rose, and every
  // copy must then take the voted request in the same clock
  int link_skews = 0;
  int link_skews_seen = 0;
  int link_skews_aligned = 0;

  `define SKEW_LINK(scope, clock) \
    always @(posedge scope.src_request) \
      if (sync_skew) begin \
        int copy; \
        copy = link_skews % 3; \
        link_skews++; \
        case (copy) \
          0: begin \
            wait (scope.destination_copy[0].request_sync.chain[0]); \
            @(negedge clock) scope.destination_copy[0].request_sync.chain[0] = 1'b0; \
          end \
          1: begin \
            wait (scope.destination_copy[1].request_sync.chain[0]); \
            @(negedge clock) scope.destination_copy[1].request_sync.chain[0] = 1'b0; \
          end \
          default: begin \
            wait (scope.destination_copy[2].request_sync.chain[0]); \
            @(negedge clock) scope.destination_copy[2].request_sync.chain[0] = 1'b0; \
          end \
        endcase \
        @(negedge clock); \
        if (scope.request_dst_copies == (3'b111 & ~(3'b001 << copy))) \
          link_skews_seen++; \
        @(negedge clock); \
        if (scope.seen_copies == 3'b111) \
          link_skews_aligned++; \
      end

  `SKEW_LINK(dut.core.corr_command_link.link, dut.corr_clk)
  `SKEW_LINK(dut.core.pass_report_link.link, dut.ctrl_clk)
  `undef SKEW_LINK
