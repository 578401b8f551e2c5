    // single-upset campaign run: the flips of one plan over a search_short-like capture and search

    typedef struct {
      realtime at;
      string   kind;
      string   event_name;
      string   clock;
      string   name;
      int      bit_index;
      int      word;
      int      id;
      int      copy_ids [$];
    } register_flip_t;

    register_flip_t register_flips [$];
    bit seu_flips_done = 0;
    int seu_failed_flips = 0;
    int seu_agreed_flips = 0;
    int seu_unresolved = 0;

    task automatic clock_negedge(string clock);
      case (clock)
        "fe_clk": @(negedge dut.fe_clk);
        "sram_clk": @(negedge dut.sram_clk);
        "corr_clk": @(negedge dut.corr_clk);
        default: @(negedge dut.ctrl_clk);
      endcase
    endtask

    task automatic domain_release(string clock);
      case (clock)
        "fe_clk": @(negedge dut.resets.fe_rst);
        "sram_clk": @(negedge dut.resets.sram_rst);
        "corr_clk": @(negedge dut.resets.corr_rst);
        default: @(negedge dut.resets.ctrl_rst);
      endcase
    endtask

    function automatic int open_target(string name, int bit_index);
      int id;
      if (!target_ids.exists(name))
        target_ids[name] = seu_open(name);
      id = target_ids[name];
      if (id < 0 || bit_index >= seu_bits(id)) begin
        require(0, $sformatf("seu: %s bit %0d not found in the simulation", name, bit_index));
        seu_unresolved++;
        return -1;
      end
      return id;
    endfunction

    // datapath bits are flipped through hierarchical names (datapath_flips.svh), not VPI, and a RAM
    // word is named with its index counted from the lowest
    function automatic int open_datapath(string name, int bit_index, output int word);
      word = -1;
`ifdef SEU_DATAPATH
      begin
        int target;
        int open;
        string base;
        datapath_table();
        base = name;
        if (!datapath_targets.exists(name) && name.len() > 2 && name[name.len() - 1] == "]") begin
          for (open = name.len() - 2; open > 0 && name[open] != "["; open--)
            ;
          if (open > 0) begin
            word = name.substr(open + 1, name.len() - 2).atoi();
            base = name.substr(0, open - 1);
          end
        end
        target = datapath_targets.exists(base) ? datapath_targets[base] : -1;
        if (target >= 0 && (datapath_words[target] == 0) == (word < 0) && word < datapath_words[target]
            && bit_index < datapath_bits[target])
          return target;
      end
`endif
      require(0, $sformatf("seu: %s bit %0d not found in the simulation", name, bit_index));
      seu_unresolved++;
      return -1;
    endfunction

    // plan lines: register|datapath <ns> <event> <clock> <name> <bit> <copies> <copy>..., ram <ns> <memory> <word> <bit> <width>
    function automatic bit read_plan(string path);
      int file;
      string line;
      file = $fopen(path, "r");
      if (file == 0) begin
        require(0, $sformatf("seu: cannot open plan %s", path));
        return 0;
      end
      while ($fgets(line, file) > 0) begin
        string tokens [$];
        real at_ns;
        split_line(line, tokens);
        if (tokens.size() == 0)
          continue;
        if (!parse_number(tokens[1], at_ns)) begin
          require(0, $sformatf("seu: unparsed plan line '%s'", line));
          continue;
        end
        if ((tokens[0] == "register" || tokens[0] == "datapath") && tokens.size() >= 7) begin
          register_flip_t flip;
          int copies;
          flip.at = at_ns;
          flip.kind = tokens[0];
          flip.event_name = tokens[2];
          flip.clock = tokens[3];
          flip.name = tokens[4];
          flip.bit_index = tokens[5].atoi();
          copies = tokens[6].atoi();
          if (tokens.size() != 7 + copies) begin
            require(0, $sformatf("seu: unparsed plan line '%s'", line));
            continue;
          end
          if (flip.kind == "datapath")
            flip.id = open_datapath(flip.name, flip.bit_index, flip.word);
          else
            flip.id = open_target(flip.name, flip.bit_index);
          for (int copy = 0; copy < copies; copy++) begin
            int id;
            id = open_target(tokens[7 + copy], flip.bit_index);
            if (id >= 0)
              flip.copy_ids.push_back(id);
          end
          if (flip.id >= 0)
            register_flips.push_back(flip);
        end else if (tokens[0] == "ram" && tokens.size() == 6) begin
          ram_flip_t flip;
          string memory;
          flip.at = at_ns;
          memory = tokens[2];
          flip.word = tokens[3].atoi();
          flip.bit_index = tokens[4].atoi();
          flip.width = tokens[5].atoi();
          flip.id = -1;
          flip.code = memory == "core.correlator.front.code_memory.memory";
          if (memory == "sram_a" || memory == "sram_b") begin
            sram_flips[memory == "sram_b"].push_back(flip);
            continue;
          end
          flip.id = open_target(memory, flip.word * flip.width + flip.bit_index);
          if (flip.id < 0)
            continue;
          if (flip.code || (memory.len() > 27 && memory.substr(0, 27) == "core.correlator.back.results"))
            corr_flips.push_back(flip);
          else
            other_flips.push_back(flip);
        end else
          require(0, $sformatf("seu: unparsed plan line '%s'", line));
      end
      $fclose(file);
      register_flips.sort(flip) with (flip.at);
      sram_flips[0].sort(flip) with (flip.at);
      sram_flips[1].sort(flip) with (flip.at);
      corr_flips.sort(flip) with (flip.at);
      other_flips.sort(flip) with (flip.at);
      note($sformatf("seu: %0d register flips, %0d sram, %0d corr_clk and %0d fifo word flips planned",
                     register_flips.size(), sram_flips[0].size() + sram_flips[1].size(), corr_flips.size(),
                     other_flips.size()));
      return 1;
    endfunction

    function automatic bit copies_agree(register_flip_t flip);
      int value;
      value = seu_read(flip.id, flip.bit_index);
      foreach (flip.copy_ids[index])
        if (seu_read(flip.copy_ids[index], flip.bit_index) != value)
          return 0;
      return 1;
    endfunction

    // a flip waits for its event after its time, a load for at most 2000 clocks, and a protected flip is
    // watched for one bound
    task automatic flip_registers();
      int bound;
      if (!$value$plusargs("seu_bound=%d", bound))
        bound = 256;
      foreach (register_flips[index]) begin
        register_flip_t flip;
        bit agreed;
        bit agreed_before;
        int clocks;
        flip = register_flips[index];
        if ($realtime < flip.at)
          #(flip.at - $realtime);
        case (flip.event_name)
          "pps": fork @(posedge pps); wait_us(200); join_any
          "reset": fork domain_release(flip.clock); wait_us(200); join_any
          "handshake": fork @(handshake_edge); wait_us(200); join_any
          "load": begin
            int initial_value;
            initial_value = seu_read(flip.id, flip.bit_index);
            for (int clock = 0; clock < 2000 && seu_read(flip.id, flip.bit_index) == initial_value; clock++)
              clock_negedge(flip.clock);
          end
          default: ;
        endcase
        disable fork;
        clock_negedge(flip.clock);
        if (flip.kind == "datapath") begin
`ifdef SEU_DATAPATH
          datapath_flip_target = flip.id;
          datapath_flip_word = flip.word;
          datapath_flip_bit = flip.bit_index;
          -> datapath_flip_event;
`endif
          note($sformatf("seu: datapath flip %s bit %0d (%s)", flip.name, flip.bit_index, flip.event_name));
          continue;
        end
        agreed_before = copies_agree(flip);
        void'(seu_flip(flip.id, flip.bit_index));
        agreed = 0;
        for (clocks = 1; clocks <= bound && flip.copy_ids.size() == 2; clocks++) begin
          clock_negedge(flip.clock);
          if (copies_agree(flip)) begin
            agreed = 1;
            break;
          end
        end
        if (agreed) begin
          seu_agreed_flips++;
          $display("seu: flip %s bit %0d (%s) agreed after %0d clocks", flip.name, flip.bit_index,
                   flip.event_name, clocks);
        end else begin
          seu_failed_flips++;
          $display("seu: flip %s bit %0d (%s) %s", flip.name, flip.bit_index, flip.event_name,
                   flip.copy_ids.size() != 2 ? $sformatf("has %0d copies", flip.copy_ids.size() + 1) :
                   $sformatf("copies still disagree after %0d clocks", bound));
        end
        require(agreed_before, $sformatf("seu: copies of %s bit %0d disagreed before the flip", flip.name,
                                         flip.bit_index));
        // a run stopped at its time-out still shows the flips made so far
        $fflush;
      end
      check_value("seu: register flips whose copies did not agree again within the bound", seu_failed_flips, 0);
      seu_flips_done = 1;
    endtask

    // every result of the search against the model, with the decodes of flipped words added to its counters
    task automatic seu_compare(string label, int file);
      int status;
      int mismatches;
      int unsigned mask;
      int first_window;
      int window_count;
      int entries [$];
      logic [31:0] data;
      logic [31:0] expected;
      int corrections [4];

      status = acq_model_search();
      check(status >= 0, $sformatf("%s: model search returns %0d", label, status));
      for (int address = RESULT_STATUS; address <= SEARCH_PROGRESS; address++) begin
        reg_read(address, data);
        check_value($sformatf("%s: register 0x%04h", label, address), data, acq_model_read_reg(address));
        $fdisplay(file, "register 0x%04h 0x%08h", address, data);
      end

      mask = configured_register(HYPOTHESIS_MASK, 32'hF);
      first_window = int'(configured_register(WINDOW_FIRST, 0));
      window_count = int'(configured_register(WINDOW_COUNT, 84));
      for (int hypothesis = 0; hypothesis < 4; hypothesis++)
        if (mask[hypothesis])
          for (int window = first_window; window < first_window + window_count; window++)
            entries.push_back(84 * hypothesis + window);
      for (int entry = 336; entry < 512; entry++) begin
        expected = acq_model_read_reg(RESULT_MAP + 4 * entry + 2);
        if (!expected[31])
          break;
        entries.push_back(entry);
      end
      mismatches = 0;
      foreach (entries[index])
        for (int word = 0; word < 4; word++) begin
          reg_read(RESULT_MAP + 4 * entries[index] + word, data);
          expected = acq_model_read_reg(RESULT_MAP + 4 * entries[index] + word);
          $fdisplay(file, "entry %0d word %0d 0x%08h", entries[index], word, data);
          if (word < 3 && data != expected) begin
            mismatches++;
            $display("tb: map entry %0d word %0d is 0x%08h, expected 0x%08h", entries[index], word, data, expected);
          end
        end
      check_value($sformatf("%s: map words differing from the model (%0d entries)", label, entries.size()),
                  mismatches, 0);

      // the counters reach ctrl_clk through a snapshot link and the scrubbers go on reading, so each
      // corrected count must lie between the decodes counted a link latency before its read and
      // those counted after it
      for (int address = ECC_SRAM_A; address <= ECC_RESULT_MAP; address++) begin
        int earlier_count, later_count, corrected;
        earlier_count = address == ECC_SRAM_A ? sram_corrections[0] : address == ECC_SRAM_B ? sram_corrections[1]
               : address == ECC_CODE_RAM ? code_corrections : map_corrections;
        wait_us(20);
        reg_read(address, data);
        corrections = '{sram_corrections[0], sram_corrections[1], code_corrections, map_corrections};
        later_count = corrections[address - ECC_SRAM_A];
        if (address == ECC_SRAM_A)
          $fdisplay(file, "decodes of flipped words %0d %0d %0d %0d", corrections[0], corrections[1],
                    corrections[2], corrections[3]);
        expected = address == ECC_RESULT_MAP ? 32'd0 : acq_model_read_reg(address);
        corrected = int'(data[15:0]) - int'(expected[15:0]);
        $fdisplay(file, "ecc 0x%04h 0x%08h", address, data);
        check_value($sformatf("%s: ECC register 0x%04h uncorrectable", label, address), data[31:16], expected[31:16]);
        check(corrected >= earlier_count && corrected <= later_count,
              $sformatf("%s: ECC register 0x%04h corrected %0d, decodes of flipped words %0d before and %0d after the read",
                        label, address, corrected, earlier_count, later_count));
      end

      reg_read(STATUS, data);
      $fdisplay(file, "status 0x%08h", data);
      expected = acq_model_read_reg(RESULT_STATUS);
      check(data[STATUS_SEARCH_DONE] && data[STATUS_DETECTED] == expected[1],
            $sformatf("%s: STATUS done and detected bits (0x%0h)", label, data));
      reg_read(IRQ_STATUS, data);
      $fdisplay(file, "irq 0x%08h %0d %0d", data, irq_a, irq_b);
      check(data[0] && irq_a && !irq_b, $sformatf("%s: search done interrupt (IRQ_STATUS 0x%0h)", label, data));
    endtask

    task automatic scenario_seu();
      string plan;
      string results;
      int file;
      bit finished;
      if (!$value$plusargs("seu_plan=%s", plan) || !$value$plusargs("seu_results=%s", results)) begin
        require(0, "seu: +seu_plan and +seu_results are needed");
        return;
      end
      seu_capture_words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      if (!read_plan(plan))
        return;
      check_value("seu: plan names missing from the simulation", seu_unresolved, 0);
      if (seu_unresolved != 0 || $test$plusargs("seu_open_only")) begin
        link_sends_expected = 0;
        return;
      end
      file = $fopen(results, "w");
      require(file != 0, $sformatf("seu: cannot write %s", results));

      fork
        flip_registers();
      join_none
      power_up(0);
      configure();
      build_signal();
      full_capture("capture", 0);
      $display("seu: search start at %0.3f us", $realtime / MICROSECOND);
      run_search("seu", finished);
      $display("seu: search end at %0.3f us", $realtime / MICROSECOND);
      if (!finished)
        return;
      wait (seu_flips_done);
      note($sformatf("seu: %0d register flips agreed, %0d did not, %0d RAM words flipped", seu_agreed_flips,
                     seu_failed_flips, ram_flips_applied));
      seu_compare("seu", file);
      check_truth("seu");
      $fclose(file);
    endtask
