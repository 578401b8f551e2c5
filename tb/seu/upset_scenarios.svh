    // an accumulator cell of the rerun flipped, so the third run equals the original and confirms it
    task automatic scenario_rerun_upset();
      bit finished;
      int best;
      int mismatches;
      int unsigned threshold;
      logic [31:0] data;
      logic [31:0] word_2;
      run_values_t rerun;
      run_values_t original;
      prepare_confirmation();
      threshold = 32'(integer_setting("high_threshold"));
      clear_upsets();
      work_out_confirmation(threshold);
      require(expected_candidates.size() == 1, "one pass above the threshold");
      best = expected_candidates[0];
      original = model_runs[best];

      // +rerun_upset_entry moves the flip to another run, which the checks below must catch
      accumulator_flip_entry = 336;
      void'($value$plusargs("rerun_upset_entry=%d", accumulator_flip_entry));
      reg_write(THRESHOLD, threshold);
      run_search("rerun upset", finished);
      if (!finished)
        return;
      check(accumulator_flipped, "rerun upset: accumulator cell flipped during the rerun");

      // the rerun differs and the third run equals the original
      reg_read(RESULT_MAP + 4 * 336, data);
      rerun.peak = longint'(data);
      reg_read(RESULT_MAP + 4 * 336 + 1, data);
      rerun.floor[31:0] = data;
      reg_read(RESULT_MAP + 4 * 336 + 2, word_2);
      rerun.floor[63:32] = {16'h0, word_2[15:0]};
      rerun.peak_cell = int'(word_2[23:16]);
      rerun.peak_bin = int'(word_2[29:24]);
      check(!same_run(rerun, original), $sformatf("rerun upset: rerun differs from the original (peak %0d, floor %0d)",
                                                 rerun.peak, rerun.floor));
      compare_run("rerun upset: third run", 337, original, mismatches);
      check_value("rerun upset: third run words differing from the original", mismatches, 0);

      // confirmed with the original's values, after one candidate and three runs
      expect_register("rerun upset: RESULT_STATUS", RESULT_STATUS, {16'h0, 8'd1, 5'h0, 1'b0, 1'b1, 1'b1});
      expect_register("rerun upset: RESULT_PASS", RESULT_PASS, best);
      expect_register("rerun upset: RESULT_PEAK", RESULT_PEAK, 32'(original.peak));
      expect_register("rerun upset: RESULT_FLOOR_LOW", RESULT_FLOOR_LOW, original.floor[31:0]);
      expect_register("rerun upset: RESULT_FLOOR_HIGH", RESULT_FLOOR_HIGH, original.floor[47:32]);
      expect_register("rerun upset: RESULT_CELL", RESULT_CELL,
                      {7'h0, 7'(best % 84), 2'(best / 84), 2'h0, 6'(original.peak_bin), 8'(original.peak_cell)});
      expect_register("rerun upset: RESULT_DELAY", RESULT_DELAY, model_delays[best]);
      expect_register("rerun upset: RESULT_FREQUENCY", RESULT_FREQUENCY, model_frequencies[best]);
      expect_register("rerun upset: SEARCH_PROGRESS", SEARCH_PROGRESS, search_entries.size() + 2);
      check_truth("rerun upset");
    endtask

    // search_short with one synchronizer copy a clock late at the pps edge, at every reset release
    // and at every request of two links
    task automatic scenario_sync_skew();
      sync_skew = 1;
      scenario_search("sync skew");
      check_value("sync skew: pps edges with a delayed copy", pps_skews, 1);
      check_value("sync skew: reset releases with a delayed copy", reset_skews, 4);
      check(link_skews >= 6, $sformatf("sync skew: link requests with a delayed copy (%0d)", link_skews));
      check_value("sync skew: link requests whose delayed copy lagged the others", link_skews_seen, link_skews);
      check_value("sync skew: link requests taken by every copy in one clock", link_skews_aligned, link_skews);
    endtask
