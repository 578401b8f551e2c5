`timescale 1ns / 1fs

module tb_top #(
  parameter int WATCHDOG_TICK = 5000,
  parameter int PASS_TIME_LIMIT = 150000
);

  import tb_pkg::*;

  localparam real MICROSECOND = 1000.0;
  localparam real MILLISECOND = 1000000.0;
  localparam logic [31:0] ENGINE_ID = 32'hB31A0001;

  // board
  logic        osc_clk = 0;
  logic        reset_n = 0;
  wire         fe_clk;
  wire  [2:0]  fe_i;
  wire  [2:0]  fe_q;
  wire         pps;
  wire         sram_a_clk;
  wire  [20:0] sram_a_addr;
  wire  [35:0] sram_a_dq;
  wire         sram_a_ce_n;
  wire         sram_a_we_n;
  wire         sram_a_adv_ld_n;
  wire         sram_a_oe_n;
  wire  [3:0]  sram_a_bw_n;
  wire         sram_b_clk;
  wire  [20:0] sram_b_addr;
  wire  [35:0] sram_b_dq;
  wire         sram_b_ce_n;
  wire         sram_b_we_n;
  wire         sram_b_adv_ld_n;
  wire         sram_b_oe_n;
  wire  [3:0]  sram_b_bw_n;
  wire         spi_a_sck;
  wire         spi_a_cs_n;
  wire         spi_a_mosi;
  wire         spi_a_miso;
  wire         spi_b_sck;
  wire         spi_b_cs_n;
  wire         spi_b_mosi;
  wire         spi_b_miso;
  wire         irq_a;
  wire         irq_b;

  always #20.0 osc_clk = ~osc_clk;

  acq_top #(
    .WATCHDOG_TICK  (WATCHDOG_TICK),
    .PASS_TIME_LIMIT(PASS_TIME_LIMIT)
  ) dut (
    .fe_clk         (fe_clk),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .pps            (pps),
    .osc_clk        (osc_clk),
    .sram_a_clk     (sram_a_clk),
    .sram_a_addr    (sram_a_addr),
    .sram_a_dq      (sram_a_dq),
    .sram_a_ce_n    (sram_a_ce_n),
    .sram_a_we_n    (sram_a_we_n),
    .sram_a_adv_ld_n(sram_a_adv_ld_n),
    .sram_a_oe_n    (sram_a_oe_n),
    .sram_a_bw_n    (sram_a_bw_n),
    .sram_b_clk     (sram_b_clk),
    .sram_b_addr    (sram_b_addr),
    .sram_b_dq      (sram_b_dq),
    .sram_b_ce_n    (sram_b_ce_n),
    .sram_b_we_n    (sram_b_we_n),
    .sram_b_adv_ld_n(sram_b_adv_ld_n),
    .sram_b_oe_n    (sram_b_oe_n),
    .sram_b_bw_n    (sram_b_bw_n),
    .spi_a_sck      (spi_a_sck),
    .spi_a_cs_n     (spi_a_cs_n),
    .spi_a_mosi     (spi_a_mosi),
    .spi_a_miso     (spi_a_miso),
    .spi_b_sck      (spi_b_sck),
    .spi_b_cs_n     (spi_b_cs_n),
    .spi_b_mosi     (spi_b_mosi),
    .spi_b_miso     (spi_b_miso),
    .irq_a          (irq_a),
    .irq_b          (irq_b),
    .reset_n        (reset_n)
  );

  front_end_model front_end (
    .fe_clk(fe_clk),
    .fe_i  (fe_i),
    .fe_q  (fe_q),
    .pps   (pps)
  );

  sram_model sram_a (
    .clk     (sram_a_clk),
    .addr    (sram_a_addr),
    .dq      (sram_a_dq),
    .ce_n    (sram_a_ce_n),
    .we_n    (sram_a_we_n),
    .adv_ld_n(sram_a_adv_ld_n),
    .oe_n    (sram_a_oe_n),
    .bw_n    (sram_a_bw_n)
  );

  sram_model sram_b (
    .clk     (sram_b_clk),
    .addr    (sram_b_addr),
    .dq      (sram_b_dq),
    .ce_n    (sram_b_ce_n),
    .we_n    (sram_b_we_n),
    .adv_ld_n(sram_b_adv_ld_n),
    .oe_n    (sram_b_oe_n),
    .bw_n    (sram_b_bw_n)
  );

  spi_host host_a (
    .sck (spi_a_sck),
    .cs_n(spi_a_cs_n),
    .mosi(spi_a_mosi),
    .miso(spi_a_miso)
  );

  spi_host host_b (
    .sck (spi_b_sck),
    .cs_n(spi_b_cs_n),
    .mosi(spi_b_mosi),
    .miso(spi_b_miso)
  );

  // check bookkeeping

  function automatic void check(bit condition, string what);
    tb_check(int'(condition), what);
  endfunction

  function automatic void check_value(string what, longint got, longint expected);
    tb_check(int'(got == expected), $sformatf("%s (0x%0h, expected 0x%0h)", what, got, expected));
  endfunction

  // a failure that adds no pass, for per-frame checks
  function automatic void require(bit condition, string what);
    tb_require(int'(condition), what);
  endfunction

  function automatic void note(string what);
    $display("tb: [%0.3f us] %s", $realtime / MICROSECOND, what);
  endfunction

  // cleared by a run that only looks up names and sends no traffic
  bit link_sends_expected = 1;

  task automatic finish_run();
`ifndef NETLIST_SIM
    if (link_sends_expected)
      require(tb_link_sends() > 0, "no link send checked against busy");
`endif
    tb_finish();
  endtask

  // configuration

  string scenario = "";
  real setting [string];
  string synth_keys [$];
  real synth_values [$];
  int register_addresses [$];
  int unsigned register_values [$];

  function automatic int register_address(string name);
    case (name)
      "IRQ_ENABLE": return IRQ_ENABLE;
      "WATCHDOG_TIMEOUT": return WATCHDOG_TIMEOUT;
      "G2_INIT": return G2_INIT;
      "DOPPLER": return DOPPLER;
      "NH_PATTERN": return NH_PATTERN;
      "PRED_DELAY": return PRED_DELAY;
      "PRED_NH_INDEX": return PRED_NH_INDEX;
      "THRESHOLD": return THRESHOLD;
      "REQUANT_THRESHOLD": return REQUANT_THRESHOLD;
      "CAPTURE_WORDS": return CAPTURE_WORDS;
      "BLOCKS_PER_PASS": return BLOCKS_PER_PASS;
      "WINDOW_FIRST": return WINDOW_FIRST;
      "WINDOW_COUNT": return WINDOW_COUNT;
      "HYPOTHESIS_MASK": return HYPOTHESIS_MASK;
      default: return -1;
    endcase
  endfunction

  function automatic void set_defaults();
    setting["seed"] = 1;
    setting["time_limit_ms"] = 100;
    setting["pre_samples"] = 4096;
    setting["pps_lead_edges"] = 2048;
    setting["truth_delay"] = 0;
    setting["truth_tolerance"] = -1;
    setting["short_capture_words"] = 3000;
    setting["flips_a"] = 0;
    setting["flips_b"] = 0;
    setting["double_flips"] = 0;
    setting["stall_stretch"] = 8;
    setting["stall_start_us"] = 300;
    setting["late_start_us"] = 20;
    setting["loss_after_words"] = 1000;
    setting["loss_us"] = 40;
    setting["gap_after_words"] = 1500;
    setting["gap_us"] = 1;
    setting["reset_us"] = 5;
    setting["reset_after_words"] = 1000;
    setting["pll_loss_us"] = 30;
    setting["pass_reset_us"] = 600;
    setting["drift_ppm"] = 100;
    setting["drift_period_us"] = 700;
    setting["watchdog_timeout"] = 10;
    setting["abort_after_words"] = 1000;
    setting["high_threshold"] = 32'hC000;
    setting["fe_scan_first_us"] = 19.7;
    setting["fe_scan_last_us"] = 19.9;
    setting["sram_scan_first_us"] = 20.72;
    setting["sram_scan_last_us"] = 20.78;
    setting["map_scan_first_us"] = 10.74;
    setting["map_scan_last_us"] = 10.84;
    setting["map_entry"] = 168;
    setting["scrub_walks"] = 3.5;
    setting["clear_cut_entry"] = 100;
    setting["stall_after_us"] = 100;
    setting["stall_us"] = 30;
    setting["abort_trials"] = 8;
    setting["abort_into_pass_us"] = 3;
    setting["abort_step_ns"] = 4.2;
    setting["command_trials"] = 16;
    setting["capture_abort_into_pass_us"] = 0.5;
    setting["held_trials"] = 10;
    setting["held_after_words"] = 100;
    setting["confirm_runs"] = 17;
    setting["sram_walks"] = 2;
    setting["scrub_abort_words"] = 40;
    setting["scrub_trials"] = 6;
    setting["scrub_end_stretch"] = 8;
    setting["collision_stretch"] = 600;
    setting["collision_pps_lead_edges"] = 64;
    setting["scrub_reset_trials"] = 12;
    setting["scrub_ahead_words"] = 7000;
    setting["count_trials"] = 6;
    setting["count_step_ns"] = 57;
    setting["count_reset_after_us"] = 24;
    setting["count_pps_samples"] = 300;
    setting["count_done_min_us"] = 0.87;
    setting["count_done_max_us"] = 0.92;
    setting["count_irq_min_us"] = 0.91;
    setting["count_irq_max_us"] = 0.96;
    setting["spi_phases"] = 8;
    setting["spi_period_ns"] = 201.25;
    setting["spi_high_ns"] = 22.9;
    setting["spi_setup_ns"] = 2.6;
    setting["spi_hold_ns"] = 22.9;
    setting["spi_lead_ns"] = 22.9;
    setting["spi_lag_ns"] = 22.9;
    setting["spi_gap_ns"] = 20.3;
    setting["spi_merged_gap_ns"] = 0;
    setting["spi_miso_min_ns"] = 40;
    setting["spi_miso_max_ns"] = 60;
  endfunction

  function automatic bit parse_number(string text, output real value);
    bit digits;
    value = 0.0;
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
      for (int index = 2; index < text.len(); index++) begin
        byte character;
        character = text[index];
        if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
              (character >= "A" && character <= "F")))
          return 0;
      end
      value = real'(text.substr(2, text.len() - 1).atohex());
      return 1;
    end
    digits = 0;
    for (int index = 0; index < text.len(); index++) begin
      byte character;
      character = text[index];
      if (character >= "0" && character <= "9")
        digits = 1;
      else if (!(character == "-" || character == "+" || character == "." || character == "e" ||
                 character == "E"))
        return 0;
    end
    if (!digits)
      return 0;
    value = text.atoreal();
    return 1;
  endfunction

  function automatic bit apply_setting(string key, string text, string origin);
    real value;
    if (!parse_number(text, value)) begin
      require(0, $sformatf("%s: value '%s' of %s is not a number", origin, text, key));
      return 0;
    end
    if (key.len() > 6 && key.substr(0, 5) == "synth.") begin
      synth_keys.push_back(key.substr(6, key.len() - 1));
      synth_values.push_back(value);
      return 1;
    end
    if (key.len() > 4 && key.substr(0, 3) == "reg.") begin
      int address;
      address = register_address(key.substr(4, key.len() - 1));
      if (address < 0) begin
        require(0, $sformatf("%s: no writable register %s", origin, key));
        return 0;
      end
      register_addresses.push_back(address);
      register_values.push_back(int'(longint'(value)));
      return 1;
    end
    if (!setting.exists(key)) begin
      require(0, $sformatf("%s: unknown setting %s", origin, key));
      return 0;
    end
    setting[key] = value;
    return 1;
  endfunction

  // whitespace-separated words before any comment
  function automatic void split_line(string line, ref string tokens [$]);
    string word;
    word = "";
    for (int index = 0; index <= line.len(); index++) begin
      byte character;
      character = index < line.len() ? line[index] : " ";
      if (character == "#")
        character = " ";
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word != "")
          tokens.push_back(word);
        word = "";
        if (index < line.len() && line[index] == "#")
          break;
      end else
        word = {word, string'(character)};
    end
  endfunction

  function automatic bit read_configuration(string path);
    int file;
    int line_number;
    bit ok;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      require(0, $sformatf("cannot open %s", path));
      return 0;
    end
    ok = 1;
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      string tokens [$];
      line_number++;
      split_line(line, tokens);
      if (tokens.size() == 0)
        continue;
      if (tokens.size() != 2) begin
        require(0, $sformatf("%s:%0d: expected a key and a value", path, line_number));
        ok = 0;
        continue;
      end
      if (!apply_setting(tokens[0], tokens[1], $sformatf("%s:%0d", path, line_number)))
        ok = 0;
    end
    $fclose(file);
    return ok;
  endfunction

  // +set=key=value,key=value
  function automatic bit read_overrides();
    string list;
    bit ok;
    int start;
    ok = 1;
    if (!$value$plusargs("set=%s", list))
      return 1;
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        string item;
        int equals;
        item = list.substr(start, index - 1);
        equals = -1;
        for (int position = 0; position < item.len(); position++)
          if (item[position] == "=" && equals < 0)
            equals = position;
        if (equals <= 0 || equals == item.len() - 1) begin
          require(0, $sformatf("+set item '%s' is not key=value", item));
          ok = 0;
        end else if (!apply_setting(item.substr(0, equals - 1), item.substr(equals + 1, item.len() - 1),
                                    "+set"))
          ok = 0;
        start = index + 1;
      end
    end
    return ok;
  endfunction

  function automatic int integer_setting(string key);
    return int'(longint'(setting[key]));
  endfunction

  function automatic bit synth_value(string key, output real value);
    value = 0.0;
    for (int index = synth_keys.size() - 1; index >= 0; index--)
      if (synth_keys[index] == key) begin
        value = synth_values[index];
        return 1;
      end
    return 0;
  endfunction

  function automatic int unsigned configured_register(int address, int unsigned reset_value);
    for (int index = register_addresses.size() - 1; index >= 0; index--)
      if (register_addresses[index] == address)
        return register_values[index];
    return reset_value;
  endfunction

  // deterministic random numbers
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // register access

  int owner_port = 0;
  logic [7:0] frame_status;
  logic [31:0] frame_data;
  bit frame_ok;

  task automatic frame_read(int port, int address);
    if (port == 0) begin
      host_a.read(address);
      frame_status = host_a.last_status;
      frame_data = host_a.last_data;
      frame_ok = host_a.last_miso_ok;
    end else begin
      host_b.read(address);
      frame_status = host_b.last_status;
      frame_data = host_b.last_data;
      frame_ok = host_b.last_miso_ok;
    end
  endtask

  task automatic frame_write(int port, int address, logic [31:0] data);
    if (port == 0) begin
      host_a.write(address, data);
      frame_status = host_a.last_status;
      frame_data = host_a.last_data;
      frame_ok = host_a.last_miso_ok;
    end else begin
      host_b.write(address, data);
      frame_status = host_b.last_status;
      frame_data = host_b.last_data;
      frame_ok = host_b.last_miso_ok;
    end
  endtask

  // one process performs every register frame of the owner, so the callers stay small
  int          bus_address;
  logic [31:0] bus_data;
  bit          bus_write = 0;
  bit          bus_pending = 0;

  initial begin
    forever begin
      wait (bus_pending);
      if (bus_write)
        frame_write(owner_port, bus_address, bus_data);
      else
        frame_read(owner_port, bus_address);
      require(frame_ok && !frame_status[SPI_CRC_ERROR] && frame_status[SPI_OWNER] &&
              !frame_status[SPI_NOT_OWNER],
              $sformatf("frame %0d to 0x%04h: response crc good %0d, status 0x%02h", bus_write,
                        bus_address, frame_ok, frame_status));
      bus_pending = 0;
    end
  end

  task automatic reg_read(int address, output logic [31:0] data);
    bus_address = address;
    bus_write = 0;
    bus_pending = 1;
    wait (!bus_pending);
    data = frame_data;
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    bus_address = address;
    bus_data = data;
    bus_write = 1;
    bus_pending = 1;
    wait (!bus_pending);
  endtask

  // configuration registers go to the engine and the model alike
  task automatic set_register(int address, logic [31:0] data);
    reg_write(address, data);
    acq_model_write_reg(address, data);
  endtask

  task automatic wait_us(real microseconds);
    #(microseconds * MICROSECOND);
  endtask

  // polls until (register & mask) == value, in one process like the frames
  int          poll_address;
  logic [31:0] poll_mask;
  logic [31:0] poll_value;
  logic [31:0] poll_other_value;
  real         poll_timeout_us;
  real         poll_interval_us;
  bit          poll_pending = 0;
  bit          poll_reached;
  logic [31:0] poll_data;

  initial begin
    forever begin
      realtime deadline;
      wait (poll_pending);
      deadline = $realtime + poll_timeout_us * MICROSECOND;
      poll_reached = 0;
      forever begin
        reg_read(poll_address, poll_data);
        if ((poll_data & poll_mask) == poll_value || (poll_data & poll_mask) == poll_other_value) begin
          poll_reached = 1;
          break;
        end
        if ($realtime > deadline)
          break;
        wait_us(poll_interval_us);
      end
      poll_pending = 0;
    end
  end

  task automatic wait_register(int address, logic [31:0] mask, logic [31:0] value, real timeout_us,
                               real interval_us, output bit reached, output logic [31:0] data,
                               input logic [31:0] other_value = 32'hFFFFFFFF);
    poll_address = address;
    poll_mask = mask;
    poll_value = value;
    poll_other_value = other_value;
    poll_timeout_us = timeout_us;
    poll_interval_us = interval_us;
    poll_pending = 1;
    wait (!poll_pending);
    reached = poll_reached;
    data = poll_data;
  endtask

  longint capture_pps_edge;
  realtime reset_released;
  real search_elapsed_us;
  int last_confirmations = 0;

  // sram_clk runs slow from a while after the search starts until it ends
  bit stall_requested = 0;

  initial begin
    forever begin
      wait (stall_requested);
      wait_us(setting["stall_start_us"]);
      sram_stretch = setting["stall_stretch"];
      note($sformatf("sram_clk divided by %0.1f", sram_stretch));
      wait (!stall_requested);
      sram_stretch = 1.0;
      note("sram_clk restored");
    end
  end

  // triangular sweeps of every clock
  bit drift_running = 0;
  real drift_peak = 0.0;

  function automatic real triangle(real phase);
    real fraction;
    fraction = phase - $floor(phase);
    return fraction < 0.5 ? 4.0 * fraction - 1.0 : 3.0 - 4.0 * fraction;
  endfunction

  initial begin
    wait (drift_running);
    forever begin
      real amplitude;
      real cycles;
      amplitude = setting["drift_ppm"];
      cycles = $realtime / (setting["drift_period_us"] * MICROSECOND);
      corr_ppm = amplitude * triangle(cycles);
      sram_ppm = amplitude * triangle(1.3 * cycles + 0.25);
      ctrl_ppm = amplitude * triangle(0.77 * cycles + 0.5);
      fe_ppm = amplitude * triangle(1.13 * cycles + 0.75);
      if (corr_ppm > drift_peak)
        drift_peak = corr_ppm;
      wait_us(1);
    end
  end

  // each miso change at port A dated from the falling sck or rising cs_n edge before it
  realtime miso_cause_time = 0;
  int      miso_cause = 0;
  bit      miso_watch = 0;
  int      miso_changes [2] = '{0, 0};
  int      miso_outside [2] = '{0, 0};
  int      miso_not_low = 0;
  real     miso_delay_min [2] = '{1.0e9, 1.0e9};
  real     miso_delay_max [2] = '{0.0, 0.0};

  always @(negedge spi_a_sck)
    if (!spi_a_cs_n) begin
      miso_cause_time = $realtime;
      miso_cause = 0;
    end

  always @(posedge spi_a_cs_n) begin
    miso_cause_time = $realtime;
    miso_cause = 1;
  end

  always @(spi_a_miso)
    if (miso_watch) begin
      real delay;
      delay = $realtime - miso_cause_time;
      miso_changes[miso_cause]++;
      if (delay < miso_delay_min[miso_cause])
        miso_delay_min[miso_cause] = delay;
      if (delay > miso_delay_max[miso_cause])
        miso_delay_max[miso_cause] = delay;
      if (delay < setting["spi_miso_min_ns"] - 0.001 || delay > setting["spi_miso_max_ns"] + 0.001) begin
        miso_outside[miso_cause]++;
        if (miso_outside[0] + miso_outside[1] <= 5)
          note($sformatf("miso changed %0.3f ns after a %s", delay,
                         miso_cause == 0 ? "falling sck edge" : "rising cs_n edge"));
      end
    end

  always @(posedge spi_a_cs_n)
    if (miso_watch) begin
      #(setting["spi_miso_max_ns"] + 0.001);
      if (spi_a_cs_n && spi_a_miso !== 1'b0)
        miso_not_low++;
    end

  // the netlist has no hierarchy to probe, so these runs need the RTL
`ifndef NETLIST_SIM
  // requests at the ports behind each domain reset
  port_probe ctrl_probe (.clk(dut.ctrl_clk), .rst(dut.resets.ctrl_rst), .request(!spi_a_cs_n));

  port_probe fe_probe (
    .clk    (dut.fe_clk),
    .rst    (dut.resets.fe_rst),
    .request(dut.core.fe_command_link.dst_seen && !dut.core.fe_command_link.dst_acknowledge)
  );

  port_probe sram_probe (
    .clk    (dut.sram_clk),
    .rst    (dut.resets.sram_rst),
    .request(dut.core.sram_command_link.link.dst_seen && !dut.core.sram_command_link.link.dst_acknowledge)
  );

  port_probe map_probe (.clk(dut.ctrl_clk), .rst(dut.core.domain_in_reset[2]), .request(dut.core.map_request_send));
`endif

  // upsets planted in the pass result of chosen map entries while corr_back is in STORE (3), the clock
  // before the entry is written and reported
  int upset_peak_add [int];
  int upset_floor_shift [int];
  int upsets_applied = 0;

`ifndef NETLIST_SIM
  always @(negedge dut.core.correlator.back.clk) begin
    int entry;
    entry = int'(dut.core.correlator.back.pass_entry);
    if (int'(dut.core.correlator.back.state) == 3 &&
        (upset_peak_add.exists(entry) || upset_floor_shift.exists(entry))) begin
      if (upset_peak_add.exists(entry))
        dut.core.correlator.back.pass_result.peak = dut.core.correlator.back.pass_result.peak +
                                                   32'(upset_peak_add[entry]);
      if (upset_floor_shift.exists(entry))
        dut.core.correlator.back.pass_result.floor = dut.core.correlator.back.pass_result.floor >>
                                                    upset_floor_shift[entry];
      upsets_applied++;
      note($sformatf("upset planted in the result of map entry %0d", entry));
    end
  end
`endif

  typedef struct {
    longint unsigned peak;
    longint unsigned floor;
    int peak_cell;
    int peak_bin;
  } run_values_t;

`ifndef NETLIST_SIM
  // replay fifos and their srams
  replay_probe #(.SIDE(0)) probe_a (
    .clk         (dut.sram_clk),
    .domain_reset(dut.resets.sram_rst),
    .pin_clk     (sram_a_clk),
    .ce_n        (sram_a_ce_n),
    .we_n        (sram_a_we_n),
    .adv_ld_n    (sram_a_adv_ld_n),
    .addr        (sram_a_addr),
    .write       (dut.core.replay_a_fifo.wr_en),
    .full        (dut.core.replay_a_fifo.wr_full),
    .in_reset    (dut.core.replay_a_fifo.wr_in_reset),
    .level       (dut.core.replay_a_fifo.wr_level),
    .data        (dut.core.replay_a_fifo.wr_data),
    .command     (dut.core.sram_command_valid && dut.core.sram_received.operation == 2'd1),
    .slot        (dut.core.sram.side_a.slot_valid),
    .issue_read  (dut.core.sram.side_a.controller.issue_valid && !dut.core.sram.side_a.controller.issue_write),
    .issue_scrub (dut.core.sram.side_a.controller.issue_scrub),
    .issue_address(dut.core.sram.side_a.controller.issue_address),
    .read_clk    (dut.corr_clk),
    .read        (dut.core.replay_a_fifo.rd_en),
    .empty       (dut.core.replay_a_fifo.rd_empty)
  );

  replay_probe #(.SIDE(1)) probe_b (
    .clk         (dut.sram_clk),
    .domain_reset(dut.resets.sram_rst),
    .pin_clk     (sram_b_clk),
    .ce_n        (sram_b_ce_n),
    .we_n        (sram_b_we_n),
    .adv_ld_n    (sram_b_adv_ld_n),
    .addr        (sram_b_addr),
    .write       (dut.core.replay_b_fifo.wr_en),
    .full        (dut.core.replay_b_fifo.wr_full),
    .in_reset    (dut.core.replay_b_fifo.wr_in_reset),
    .level       (dut.core.replay_b_fifo.wr_level),
    .data        (dut.core.replay_b_fifo.wr_data),
    .command     (dut.core.sram_command_valid && dut.core.sram_received.operation == 2'd1),
    .slot        (dut.core.sram.side_b.slot_valid),
    .issue_read  (dut.core.sram.side_b.controller.issue_valid && !dut.core.sram.side_b.controller.issue_write),
    .issue_scrub (dut.core.sram.side_b.controller.issue_scrub),
    .issue_address(dut.core.sram.side_b.controller.issue_address),
    .read_clk    (dut.corr_clk),
    .read        (dut.core.replay_b_fifo.rd_en),
    .empty       (dut.core.replay_b_fifo.rd_empty)
  );

  decode_probe #(.SIDE(0)) decode_a (
    .clk          (dut.sram_clk),
    .issue_read   (dut.core.sram.side_a.controller.issue_valid && !dut.core.sram.side_a.controller.issue_write),
    .issue_scrub  (dut.core.sram.side_a.controller.issue_scrub),
    .issue_address(dut.core.sram.side_a.controller.issue_address),
    .read_valid   (dut.core.sram.side_a.controller.read_valid),
    .read_scrub   (dut.core.sram.side_a.controller.read_scrub),
    .read_data    (dut.core.sram.side_a.controller.read_data)
  );

  decode_probe #(.SIDE(1)) decode_b (
    .clk          (dut.sram_clk),
    .issue_read   (dut.core.sram.side_b.controller.issue_valid && !dut.core.sram.side_b.controller.issue_write),
    .issue_scrub  (dut.core.sram.side_b.controller.issue_scrub),
    .issue_address(dut.core.sram.side_b.controller.issue_address),
    .read_valid   (dut.core.sram.side_b.controller.read_valid),
    .read_scrub   (dut.core.sram.side_b.controller.read_scrub),
    .read_data    (dut.core.sram.side_b.controller.read_data)
  );

  // the corr_clk side takes no words while both fifos read as empty to it
  bit stall_reader = 0;

  always @(stall_reader)
    if (stall_reader) begin
      force dut.core.replay_a_empty = 1'b1;
      force dut.core.replay_b_empty = 1'b1;
    end else begin
      release dut.core.replay_a_empty;
      release dut.core.replay_b_empty;
    end

  // sram accesses dated by grant and classed, for the scrub cases
  localparam int SCRUB_INTERVAL = 64;
  localparam int CAPTURE_WRITE = 1;
  localparam int REPLAY_READ = 2;
  localparam int SCRUB_READ = 3;
  localparam int WRITE_BACK = 4;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  scrub_probe scrub_a (
    .clk          (dut.sram_clk),
    .domain_reset (dut.resets.sram_rst),
    .pin_clk      (sram_a_clk),
    .ce_n         (sram_a_ce_n),
    .we_n         (sram_a_we_n),
    .adv_ld_n     (sram_a_adv_ld_n),
    .addr         (sram_a_addr),
    .capture_grant(dut.core.sram.side_a.controller.write_grant),
    .replay_grant (dut.core.sram.side_a.controller.read_grant),
    .scrub_grant  (dut.core.sram.side_a.controller.scrub_grant),
    .scrub_write  (dut.core.sram.side_a.controller.scrub_write_grant),
    .read_scrub   (dut.core.sram.side_a.controller.read_scrub),
    .read_cancel  (dut.core.sram.side_a.controller.read_cancel),
    .capturing    (dut.core.sram.capturing),
    .pass_start   (dut.core.sram.starting)
  );

  scrub_probe scrub_b (
    .clk          (dut.sram_clk),
    .domain_reset (dut.resets.sram_rst),
    .pin_clk      (sram_b_clk),
    .ce_n         (sram_b_ce_n),
    .we_n         (sram_b_we_n),
    .adv_ld_n     (sram_b_adv_ld_n),
    .addr         (sram_b_addr),
    .capture_grant(dut.core.sram.side_b.controller.write_grant),
    .replay_grant (dut.core.sram.side_b.controller.read_grant),
    .scrub_grant  (dut.core.sram.side_b.controller.scrub_grant),
    .scrub_write  (dut.core.sram.side_b.controller.scrub_write_grant),
    .read_scrub   (dut.core.sram.side_b.controller.read_scrub),
    .read_cancel  (dut.core.sram.side_b.controller.read_cancel),
    .capturing    (dut.core.sram.capturing),
    .pass_start   (dut.core.sram.starting)
  );

  // port A frame edges, the capture write grants and the sram_clk reset, dated for the reset sweep
  realtime select_fall_time = 0;
  realtime select_rise_time = 0;
  longint  select_rise_edge = 0;
  realtime irq_rise_time = 0;
  realtime last_write_grant_time = 0;
  realtime sram_reset_time = 0;
  bit      sram_reset_before = 0;

  always @(negedge spi_a_cs_n)
    select_fall_time = $realtime;

  always @(posedge spi_a_cs_n) begin
    select_rise_time = $realtime;
    select_rise_edge = front_end.edge_count;
  end

  always @(posedge irq_a)
    irq_rise_time = $realtime;

  // The register that a CAPTURE_STATUS read returns is dated here, since a read frame resolves no better
  // than a byte. It is sampled on the falling ctrl_clk edge, clear of the edge that loads it.
  realtime ctrl_rise_time = 0;
  realtime capture_done_time = 0;
  bit      capture_done_before = 0;

  always @(posedge dut.ctrl_clk)
    ctrl_rise_time = $realtime;

  always @(negedge dut.ctrl_clk) begin
    if (dut.core.controller.capture_state == 2'd3 && !capture_done_before)
      capture_done_time = ctrl_rise_time;
    capture_done_before = dut.core.controller.capture_state == 2'd3;
  end

  always @(posedge dut.sram_clk) begin
    if (dut.core.sram.side_a.controller.write_grant || dut.core.sram.side_b.controller.write_grant)
      last_write_grant_time = $realtime;
    if (dut.resets.sram_rst && !sram_reset_before)
      sram_reset_time = $realtime;
    sram_reset_before = dut.resets.sram_rst;
  end

  // code RAM words under watch, with the reads and write-backs of the scrub port while a word is upset
  localparam int CODE_RAM_WORDS = 320;

  int          upset_address [2] = '{-1, -1};
  logic [38:0] upset_word [2];
  int          upset_reads [2] = '{0, 0};
  int          upset_write_backs [2] = '{0, 0};
  longint      upset_read_cycle [2] = '{-1, -1};
  longint      walk_interval_min [2];
  longint      walk_interval_max [2];
  longint      corr_cycle = 0;

  function automatic logic [38:0] code_word(int address);
    return dut.core.correlator.front.code_memory.memory[address];
  endfunction

  function automatic void set_code_word(int address, logic [38:0] value);
    dut.core.correlator.front.code_memory.memory[address] = value;
  endfunction

  always @(posedge dut.corr_clk) begin
    for (int index = 0; index < 2; index++) begin
      if (upset_address[index] < 0)
        continue;
      if (dut.core.correlator.front.code_memory.scrub_read &&
          int'(dut.core.correlator.front.code_memory.scrub_address) == upset_address[index] &&
          code_word(upset_address[index]) == upset_word[index]) begin
        if (upset_read_cycle[index] >= 0) begin
          longint interval;
          interval = corr_cycle - upset_read_cycle[index];
          if (interval < walk_interval_min[index])
            walk_interval_min[index] = interval;
          if (interval > walk_interval_max[index])
            walk_interval_max[index] = interval;
        end
        upset_read_cycle[index] = corr_cycle;
        upset_reads[index]++;
      end
      if (dut.core.correlator.front.code_memory.scrub_write &&
          int'(dut.core.correlator.front.code_memory.scrub_address) == upset_address[index])
        upset_write_backs[index]++;
    end
    corr_cycle++;
  end

  function automatic void watch_code_word(int index, int address, logic [38:0] word);
    upset_address[index] = address;
    upset_word[index] = word;
    upset_reads[index] = 0;
    upset_write_backs[index] = 0;
    upset_read_cycle[index] = -1;
    walk_interval_min[index] = 64'h7FFF_FFFF_FFFF_FFFF;
    walk_interval_max[index] = 0;
  endfunction

  // one result map entry under watch, with its scrub reads while upset and its write-backs
  int                   map_upset_entry = -1;
  logic [103:0]         map_upset_word;
  int                   map_upset_reads = 0;
  int                   map_upset_write_backs = 0;

  function automatic logic [103:0] map_word(int entry);
    return dut.core.correlator.back.results.memory[entry];
  endfunction

  function automatic void set_map_word(int entry, logic [103:0] value);
    dut.core.correlator.back.results.memory[entry] = value;
  endfunction

  always @(posedge dut.corr_clk) begin
    if (map_upset_entry >= 0) begin
      if (dut.core.correlator.back.results.scrub_read &&
          int'(dut.core.correlator.back.results.scrub_address) == map_upset_entry &&
          map_word(map_upset_entry) == map_upset_word)
        map_upset_reads++;
      if (dut.core.correlator.back.results.scrub_write &&
          int'(dut.core.correlator.back.results.scrub_address) == map_upset_entry)
        map_upset_write_backs++;
    end
  end
`endif

`ifndef NETLIST_SIM
`include "seu/upset_monitors.svh"
`endif
`ifdef SEU_CAMPAIGN
`include "seu/seu_monitors.svh"
`endif

  // scenario steps live in a class so that Verilator keeps them as separate functions
  class bench;

    // bring-up

    task automatic power_up(bit quick_watchdog);
      logic [31:0] data;
      bit reached;
      reset_n = 0;
      wait_us(1);
      reset_n = 1;
      reset_released = $realtime;
      wait_us(4);
      for (int attempt = 0; attempt < 20; attempt++) begin
        host_a.read(ID);
        if (host_a.last_miso_ok && host_a.last_data == ENGINE_ID)
          break;
        wait_us(5);
      end
      reg_read(ID, data);
      check_value("ID after reset", data, ENGINE_ID);
      wait_register(STATUS, 32'h80, 32'h80, 50, 5, reached, data);
      check(reached, "PLL locked after reset");
      if (!quick_watchdog)
        reg_write(WATCHDOG_TIMEOUT, 32'hFFFF);
    endtask

    task automatic configure();
      acq_model_reset();
      acq_model_write_reg(WATCHDOG_TIMEOUT, 32'hFFFF);
      for (int index = 0; index < register_addresses.size(); index++)
        set_register(register_addresses[index], register_values[index]);
    endtask

    task automatic build_signal();
      int status;
      longint words;
      longint first;
      words = longint'(configured_register(CAPTURE_WORDS, 32'h400000));
      acq_synth_reset();
      for (int index = 0; index < synth_keys.size(); index++) begin
        status = acq_synth_set(synth_keys[index], synth_values[index]);
        require(status == 0, $sformatf("synthesizer accepts %s", synth_keys[index]));
      end
      first = -longint'(setting["pre_samples"]);
      status = acq_synth_build(first, 14 * words + 64 - first);
      check(status == 0, $sformatf("synthesizer builds samples %0d to %0d", first, 14 * words + 63));
      front_end.built_first = first;
      front_end.built_count = 14 * words + 64 - first;
      status = acq_model_capture();
      check(status == 0, "model capture");
    endtask

    // capture

    task automatic start_capture(logic [31:0] command = COMMAND_CAPTURE);
      logic [31:0] data;
      bit reached;
      sram_a.clear_counts();
      sram_b.clear_counts();
      reg_write(IRQ_STATUS, 32'hF);
      reg_write(COMMAND, command);
      wait_register(CAPTURE_STATUS, 32'h3, 32'h1, 100, 5, reached, data);
      require(reached, $sformatf("capture armed (CAPTURE_STATUS 0x%0h)", data));
      front_end.schedule_pps(longint'(setting["pps_lead_edges"]));
      capture_pps_edge = front_end.pps_edge;
    endtask

    // waits until the capture is idle or done
    task automatic wait_capture_end(int words, output logic [31:0] capture_status);
      bit reached;
      real timeout_us;
      timeout_us = (real'(words) * 14.0 + setting["pps_lead_edges"]) / 40.92 + 200.0;
      wait_register(CAPTURE_STATUS, 32'h3, 32'h0, timeout_us, 50, reached, capture_status, 32'h3);
      require(reached, $sformatf("capture ends within %0.0f us", timeout_us));
    endtask

    function automatic logic [35:0] stored_word(int word);
      return word[0] ? sram_b.memory[word >> 1] : sram_a.memory[word >> 1];
    endfunction

    function automatic int compare_capture(int first_word, int words);
      int mismatches;
      mismatches = 0;
      for (int word = first_word; word < first_word + words; word++) begin
        logic [35:0] expected;
        expected = 36'(acq_model_capture_word(word));
        if (stored_word(word) != expected) begin
          mismatches++;
          if (mismatches <= 5)
            $display("tb: word %0d is 0x%09h, expected 0x%09h", word, stored_word(word), expected);
        end
      end
      return mismatches;
    endfunction

    // a complete capture of the configured length, with its checks
    task automatic full_capture(string label, bit compare_words);
      logic [31:0] capture_status;
      logic [31:0] data;
      int words;
      words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      start_capture();
      wait_capture_end(words, capture_status);
      check(capture_status[2] && capture_status[1:0] == 3 && capture_status[5:3] == 0,
            $sformatf("%s: CAPTURE_STATUS complete (0x%0h)", label, capture_status));
      reg_read(CAPTURE_COUNT, data);
      check_value($sformatf("%s: CAPTURE_COUNT", label), data, words);
      reg_read(STATUS, data);
      check(data[STATUS_CAPTURE_VALID] && !data[STATUS_CAPTURING],
            $sformatf("%s: STATUS capture valid (0x%0h)", label, data));
      reg_read(IRQ_STATUS, data);
      check(data[1] && irq_a, $sformatf("%s: capture done interrupt (IRQ_STATUS 0x%0h, irq_a %0d)",
                                        label, data, irq_a));
      reg_write(IRQ_STATUS, 32'hF);
      if (compare_words)
        check_value($sformatf("%s: stored words differing from the model", label),
                    compare_capture(0, words), 0);
    endtask

    // search

    function automatic int search_passes();
      int unsigned mask;
      int passes;
      mask = configured_register(HYPOTHESIS_MASK, 32'hF);
      passes = 0;
      for (int hypothesis = 0; hypothesis < 4; hypothesis++)
        if (mask[hypothesis])
          passes += int'(configured_register(WINDOW_COUNT, 84));
      return passes;
    endfunction

    task automatic run_search(string label, output bit finished);
      logic [31:0] data;
      real pass_us;
      real timeout_us;
      realtime started;
      pass_us = real'(configured_register(CAPTURE_WORDS, 32'h400000)) * 7.0 / 4.0 / 75.0;
      timeout_us = real'(search_passes() + 4) * (3.0 * pass_us + 1500.0) + 200.0;
      reg_write(IRQ_STATUS, 32'hF);
      started = $realtime;
      reg_write(COMMAND, COMMAND_SEARCH);
      wait_register(STATUS, 32'h8, 32'h8, timeout_us, 100, finished, data);
      search_elapsed_us = ($realtime - started) / MICROSECOND;
      check(finished && !data[STATUS_SEARCHING],
            $sformatf("%s: search done (STATUS 0x%0h, %0.0f us)", label, data, search_elapsed_us));
    endtask

    // counts the model cannot know of, such as upsets planted in the code RAM
    logic [31:0] ecc_offset [int];

    // counts that a scenario compares itself, such as those of the scrubbed SRAM words
    bit ecc_checked_apart [int];

    // compares every result of the last search with the model's own search
    task automatic compare_search(string label, logic [31:0] status_extra = 0);
      int status;
      int mismatches;
      int confirmations;
      int unsigned mask;
      int first_window;
      int window_count;
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] status_word;

      status = acq_model_search();
      check(status >= 0, $sformatf("%s: model search returns %0d", label, status));

      for (int address = RESULT_STATUS; address <= SEARCH_PROGRESS; address++) begin
        reg_read(address, data);
        expected = acq_model_read_reg(address);
        if (address == RESULT_STATUS)
          expected |= status_extra;
        check_value($sformatf("%s: register 0x%04h", label, address), data, expected);
      end

      // pass entries
      mismatches = 0;
      mask = configured_register(HYPOTHESIS_MASK, 32'hF);
      first_window = int'(configured_register(WINDOW_FIRST, 0));
      window_count = int'(configured_register(WINDOW_COUNT, 84));
      for (int hypothesis = 0; hypothesis < 4; hypothesis++) begin
        if (!mask[hypothesis])
          continue;
        for (int window = first_window; window < first_window + window_count; window++) begin
          int differing;
          compare_entry(84 * hypothesis + window, differing);
          mismatches += differing;
        end
      end
      check_value($sformatf("%s: search map words differing from the model", label), mismatches, 0);

      // confirmation entries, as many as the model made
      mismatches = 0;
      confirmations = 0;
      for (int entry = 336; entry < 512; entry++) begin
        int differing;
        expected = acq_model_read_reg(RESULT_MAP + 4 * entry + 2);
        if (!expected[31])
          break;
        confirmations++;
        compare_entry(entry, differing);
        mismatches += differing;
      end
      last_confirmations = confirmations;
      check_value($sformatf("%s: confirmation map words differing from the model (%0d runs)", label,
                            confirmations), mismatches, 0);

      // the model keeps no result map, so its ECC total is 0 apart from the flips a scenario makes
      for (int address = ECC_SRAM_A; address <= ECC_RESULT_MAP; address++) begin
        if (ecc_checked_apart.exists(address))
          continue;
        reg_read(address, data);
        check_value($sformatf("%s: ECC register 0x%04h", label, address), data,
                    (address == ECC_RESULT_MAP ? 32'd0 : acq_model_read_reg(address))
                    + (ecc_offset.exists(address) ? ecc_offset[address] : 0));
      end

      reg_read(RESULT_STATUS, status_word);
      reg_read(STATUS, data);
      check(data[STATUS_SEARCH_DONE] && data[STATUS_DETECTED] == status_word[1],
            $sformatf("%s: STATUS done and detected bits (0x%0h)", label, data));
      reg_read(IRQ_STATUS, data);
      check(data[0] && irq_a == (owner_port == 0),
            $sformatf("%s: search done interrupt (IRQ_STATUS 0x%0h)", label, data));
      reg_write(IRQ_STATUS, 32'hF);
    endtask

    function automatic int unsigned model_entry_word(int entry, int word);
      return acq_model_read_reg(RESULT_MAP + 4 * entry + word);
    endfunction

    // returns the number of differing words of one map entry
    task automatic compare_entry(int entry, output int mismatches);
      logic [31:0] data;
      logic [31:0] expected;
      mismatches = 0;
      for (int word = 0; word < 4; word++) begin
        reg_read(RESULT_MAP + 4 * entry + word, data);
        expected = model_entry_word(entry, word);
        if (data != expected) begin
          mismatches++;
          $display("tb: map entry %0d word %0d is 0x%08h, expected 0x%08h", entry, word, data, expected);
        end
      end
    endtask

    // the reported cell must sit on the synthesized satellite
    task automatic check_truth(string label);
      real delay;
      real reported;
      real doppler;
      logic [31:0] data;
      if (setting["truth_tolerance"] < 0)
        return;
      reg_read(RESULT_STATUS, data);
      check(data[0] && data[1], $sformatf("%s: satellite detected (RESULT_STATUS 0x%0h)", label, data));
      reg_read(RESULT_DELAY, data);
      delay = setting["truth_delay"];
      reported = real'($signed(data)) / 16.0;
      check(reported >= delay - setting["truth_tolerance"] && reported <= delay + setting["truth_tolerance"],
            $sformatf("%s: RESULT_DELAY %0d (%0.4f samples) at the satellite's delay %0.2f", label, $signed(data),
                      reported, delay));
      if (synth_value("doppler_hz", doppler)) begin
        reg_read(RESULT_FREQUENCY, data);
        check(real'($signed(data)) >= 2.0 * doppler - 50.0 && real'($signed(data)) <= 2.0 * doppler + 50.0,
              $sformatf("%s: RESULT_FREQUENCY %0d within a bin of %0.1f Hz", label, $signed(data),
                        doppler));
      end
    endtask

    // scenarios

    task automatic scenario_capture_short();
      int words;
      power_up(0);
      configure();
      build_signal();
      words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      full_capture("capture", 1);
      check_value("SRAM A words written", sram_a.write_count, (words + 1) / 2);
      check_value("SRAM B words written", sram_b.write_count, words / 2);
      check_value("SRAM A highest address", sram_a.highest_written, (words + 1) / 2 - 1);
      check_value("SRAM B highest address", sram_b.highest_written, words / 2 - 1);
      check_value("SRAM burst cycles", sram_a.burst_count + sram_b.burst_count, 0);
    endtask

    task automatic scenario_search(string label);
      bit finished;
      power_up(0);
      configure();
      build_signal();
      full_capture("capture", 1);
      run_search(label, finished);
      if (finished) begin
        compare_search(label);
        check_truth(label);
      end
    endtask

    // full capture and full passes; preloading writes the model's capture into the srams after a short
    // capture has set capture-valid, which leaves the passes as they are and saves 1.4 s of simulation
    task automatic scenario_full_length(bit preload);
      bit finished;
      int words;
      logic [31:0] capture_status;
      power_up(0);
      configure();
      build_signal();
      words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      if (preload) begin
        reg_write(CAPTURE_WORDS, integer_setting("short_capture_words"));
        start_capture();
        wait_capture_end(integer_setting("short_capture_words"), capture_status);
        check(capture_status[2], $sformatf("short capture complete (0x%0h)", capture_status));
        check_value("short capture words differing from the model", compare_capture(0,
                    integer_setting("short_capture_words")), 0);
        reg_write(CAPTURE_WORDS, words);
        for (int word = 0; word < words; word++)
          if (word[0])
            sram_b.memory[word >> 1] = 36'(acq_model_capture_word(word));
          else
            sram_a.memory[word >> 1] = 36'(acq_model_capture_word(word));
        note($sformatf("%0d words of the model's capture preloaded", words));
      end else begin
        full_capture("full capture", 1);
      end
      run_search("full search", finished);
      note($sformatf("search took %0.1f us from its command to done", search_elapsed_us));
      if (finished) begin
        compare_search("full search");
        check_truth("full search");
      end
    endtask

    // the same search without and with a slow sram_clk
    task automatic scenario_stalls();
      bit finished;
      real unstalled_us;
      real pass_us;
      power_up(0);
      configure();
      build_signal();
      full_capture("capture", 0);
      run_search("unstalled", finished);
      if (!finished)
        return;
      compare_search("unstalled");
      unstalled_us = search_elapsed_us;
      stall_requested = 1;
      run_search("stalls", finished);
      stall_requested = 0;
      if (!finished)
        return;
      compare_search("stalls");
      check_truth("stalls");
      pass_us = real'(configured_register(CAPTURE_WORDS, 32'h400000)) * 7.0 / 4.0 / 75.0;
      check(search_elapsed_us > unstalled_us + 0.2 * pass_us * real'(search_passes() + last_confirmations),
            $sformatf("replay stalled: search took %0.0f us against %0.0f us unstalled", search_elapsed_us,
                      unstalled_us));
    endtask

    // picks a word of one SRAM not picked before, away from word 0
    int picked_words [int];

    function automatic int pick_word(int side);
      int words;
      int word;
      words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      do begin
        int addresses;
        addresses = side == 0 ? (words + 1) / 2 : words / 2;
        word = 2 * int'(next_random() % 32'(addresses - 1) + 1) + side;
      end while (picked_words.exists(word));
      picked_words[word] = 1;
      return word;
    endfunction

`ifndef NETLIST_SIM
    function automatic void flip_word(int word, logic [35:0] mask);
      if (word[0]) begin
        sram_b.flip(word >> 1, mask);
        decode_b.plant(word, mask);
      end else begin
        sram_a.flip(word >> 1, mask);
        decode_a.plant(word, mask);
      end
      acq_model_flip_bits(word, longint'(mask));
      note($sformatf("word %0d flipped by 0x%09h", word, mask));
    endfunction

    function automatic logic [31:0] decoded_counts(int side);
      return side == 0 ? decode_a.counts() : decode_b.counts();
    endfunction

    // a decoded read can reach the counters while a frame runs, so the frame is repeated until none did
    task automatic read_sram_ecc(int side, output logic [31:0] data, output logic [31:0] observed, output bit steady);
      steady = 0;
      for (int attempt = 0; attempt < 4 && !steady; attempt++) begin
        logic [31:0] previous;
        previous = decoded_counts(side);
        reg_read(ECC_SRAM_A + side, data);
        observed = decoded_counts(side);
        steady = observed == previous;
      end
    endtask

    // every decoded read of a word with one flipped bit adds one to [15:0], with two to [31:16]
    task automatic sram_ecc_check(string label);
      logic [31:0] data;
      logic [31:0] observed;
      bit steady;
      for (int side = 0; side < 2; side++) begin
        read_sram_ecc(side, data, observed, steady);
        check(steady && data == observed,
              $sformatf("%s: ECC register 0x%04h (0x%0h, decoded reads 0x%0h, steady over a frame %0d)", label,
                        ECC_SRAM_A + side, data, observed, steady));
      end
    endtask

    function automatic real walk_us(int side);
      return real'(side_words(side)) * 64.0 / 120.0;
    endfunction

    // waits until the scrub has read each word, finding it flipped when only one bit is
    task automatic wait_scrub(int words [2][$], realtime planted, output bit reached);
      realtime deadline;
      deadline = planted + (1.02 * (walk_us(0) > walk_us(1) ? walk_us(0) : walk_us(1)) + 20.0) * MICROSECOND;
      forever begin
        reached = 1;
        foreach (words[0][index])
          if ($countones(decode_a.flip_mask[words[0][index]]) == 1 ? decode_a.scrub_finds[words[0][index]] == 0
                                                                   : decode_a.scrub_reads[words[0][index]] == 0)
            reached = 0;
        foreach (words[1][index])
          if ($countones(decode_b.flip_mask[words[1][index]]) == 1 ? decode_b.scrub_finds[words[1][index]] == 0
                                                                   : decode_b.scrub_reads[words[1][index]] == 0)
            reached = 0;
        if (reached || $realtime > deadline)
          break;
        wait_us(10);
      end
      wait_us(1);
    endtask

    task automatic scenario_ecc();
      bit finished;
      bit reached;
      bit steady;
      int passes;
      int words [2][$];
      logic [31:0] earlier [2];
      logic [31:0] data;
      logic [31:0] observed;
      realtime planted;
      power_up(0);
      configure();
      build_signal();
      full_capture("capture", 1);
      decode_a.clear();
      decode_b.clear();
      decode_a.enabled = 1;
      decode_b.enabled = 1;
      ecc_checked_apart[ECC_SRAM_A] = 1;
      ecc_checked_apart[ECC_SRAM_B] = 1;

      // single flips, corrected on each pass until the scrub writes them back
      planted = $realtime;
      for (int side = 0; side < 2; side++)
        for (int flip = 0; flip < integer_setting(side == 0 ? "flips_a" : "flips_b"); flip++) begin
          words[side].push_back(pick_word(side));
          flip_word(words[side][flip], 36'd1 << (next_random() % 36));
        end
      run_search("single flips", finished);
      if (!finished)
        return;
      compare_search("single flips");
      sram_ecc_check("single flips");
      passes = search_passes() + last_confirmations;
      wait_scrub(words, planted, reached);
      check(reached, $sformatf("single flips: the scrub finds every flipped word within a walk of %0.0f us", walk_us(0)));

      // once on each pass before the scrub, once by the scrub, and not again
      for (int side = 0; side < 2; side++) begin
        int expected;
        int misread;
        int unscrubbed;
        int again;
        int differing;
        string name;
        expected = 0;
        misread = 0;
        unscrubbed = 0;
        again = 0;
        differing = 0;
        name = side == 0 ? "A" : "B";
        foreach (words[side][index]) begin
          int word;
          word = words[side][index];
          if (side == 0) begin
            expected += decode_a.replay_before_scrub[word] + decode_a.scrub_finds[word];
            misread += int'(decode_a.replay_reads[word] != passes);
            unscrubbed += int'(decode_a.scrub_finds[word] != 1);
            again += decode_a.flipped_after_scrub[word];
            differing += int'(stored_word(word) != (36'(acq_model_capture_word(word)) ^ decode_a.flip_mask[word]));
          end else begin
            expected += decode_b.replay_before_scrub[word] + decode_b.scrub_finds[word];
            misread += int'(decode_b.replay_reads[word] != passes);
            unscrubbed += int'(decode_b.scrub_finds[word] != 1);
            again += decode_b.flipped_after_scrub[word];
            differing += int'(stored_word(word) != (36'(acq_model_capture_word(word)) ^ decode_b.flip_mask[word]));
          end
        end
        check_value($sformatf("SRAM %s: flipped words not replayed once on each of %0d passes", name, passes), misread, 0);
        check_value($sformatf("SRAM %s: flipped words not found by exactly one scrub read", name), unscrubbed, 0);
        check_value($sformatf("SRAM %s: decoded reads of a flipped word after its scrub read", name), again, 0);
        check_value($sformatf("SRAM %s: flipped words differing from the capture after the scrub", name), differing, 0);
        read_sram_ecc(side, earlier[side], observed, steady);
        check(steady, $sformatf("ECC_SRAM_%s steady over a frame", name));
        check_value($sformatf("ECC_SRAM_%s after %0d passes and the scrub of %0d words", name, passes,
                              words[side].size()), earlier[side], expected);
      end

      // double flips on sample bits, used as read and counted on every decoded read
      words[0].delete();
      words[1].delete();
      planted = $realtime;
      for (int flip = 0; flip < integer_setting("double_flips"); flip++) begin
        int word;
        int first_bit;
        int second_bit;
        word = pick_word(flip % 2);
        words[flip % 2].push_back(word);
        first_bit = int'(next_random() % 35);
        do
          second_bit = int'(next_random() % 35);
        while (second_bit == first_bit);
        flip_word(word, (36'd1 << first_bit) | (36'd1 << second_bit));
      end
      run_search("double flips", finished);
      if (!finished)
        return;
      compare_search("double flips");
      sram_ecc_check("double flips");
      passes = search_passes() + last_confirmations;
      wait_scrub(words, planted, reached);
      check(reached, $sformatf("double flips: the scrub reads every flipped word within a walk of %0.0f us", walk_us(0)));
      for (int side = 0; side < 2; side++) begin
        int expected;
        int scrub_reads;
        int misread;
        int changed;
        string name;
        expected = 0;
        scrub_reads = 0;
        misread = 0;
        changed = 0;
        name = side == 0 ? "A" : "B";
        foreach (words[side][index]) begin
          int word;
          word = words[side][index];
          if (side == 0) begin
            expected += decode_a.flipped_reads[word];
            scrub_reads += decode_a.scrub_reads[word];
            misread += int'(decode_a.replay_reads[word] != passes ||
                            decode_a.flipped_reads[word] != decode_a.replay_reads[word] + decode_a.scrub_reads[word]);
          end else begin
            expected += decode_b.flipped_reads[word];
            scrub_reads += decode_b.scrub_reads[word];
            misread += int'(decode_b.replay_reads[word] != passes ||
                            decode_b.flipped_reads[word] != decode_b.replay_reads[word] + decode_b.scrub_reads[word]);
          end
          changed += int'(stored_word(word) != 36'(acq_model_capture_word(word)));
        end
        check_value($sformatf("SRAM %s: double-flipped words not read as flipped once on each of %0d passes and by the scrub",
                              name, passes), misread, 0);
        check_value($sformatf("SRAM %s: double-flipped words changed in the array", name), changed, 0);
        read_sram_ecc(side, data, observed, steady);
        check(steady, $sformatf("ECC_SRAM_%s steady over a frame after double flips", name));
        check_value($sformatf("ECC_SRAM_%s corrected after double flips", name), data[15:0] - earlier[side][15:0], 0);
        check_value($sformatf("ECC_SRAM_%s uncorrectable after double flips (%0d passes, %0d scrub reads)", name, passes,
                              scrub_reads), data[31:16] - earlier[side][31:16], expected);
      end
      check_value("decoded reads not seven cycles after a read of their kind left the arbiter",
                  decode_a.unmatched + decode_b.unmatched, 0);
      check_value("decoded reads returning neither the stored word nor its flipped bits restored",
                  decode_a.wrong_words + decode_b.wrong_words, 0);
      ecc_checked_apart.delete();
    endtask
`else
    task automatic scenario_ecc();
      require(0, "ecc follows the decoded reads at the SRAM controllers, which the netlist does not keep");
    endtask
`endif

    // reads a register through one port without the owner checks
    task automatic port_read(int port, int address, output logic [7:0] status, output logic [31:0] data,
                             output bit response_ok);
      frame_read(port, address);
      status = frame_status;
      data = frame_data;
      response_ok = frame_ok;
    endtask

    task automatic expect_register(string what, int address, logic [31:0] expected);
      logic [31:0] data;
      reg_read(address, data);
      check_value(what, data, expected);
    endtask

    task automatic scenario_spi_errors();
      logic [7:0] status;
      logic [31:0] data;
      bit response_ok;
      int reset_addresses [$];
      logic [31:0] reset_values [$];
      power_up(0);
      acq_model_reset();
      acq_model_write_reg(WATCHDOG_TIMEOUT, 32'hFFFF);

      // reset values from the register table, and the model's own
      reset_addresses = '{ID, DOMAIN_RESET, IRQ_STATUS, IRQ_ENABLE, WATCHDOG_TIMEOUT, G2_INIT, DOPPLER,
                          NH_PATTERN, PRED_DELAY, PRED_NH_INDEX, THRESHOLD, REQUANT_THRESHOLD,
                          CAPTURE_WORDS, BLOCKS_PER_PASS, WINDOW_FIRST, WINDOW_COUNT, HYPOTHESIS_MASK,
                          RESULT_STATUS, RESULT_DELAY, RESULT_FREQUENCY, RESULT_PEAK, RESULT_FLOOR_LOW,
                          RESULT_FLOOR_HIGH, RESULT_CELL, RESULT_PASS, SEARCH_PROGRESS, CAPTURE_STATUS,
                          CAPTURE_COUNT, ECC_SRAM_A, ECC_SRAM_B, ECC_CODE_RAM, ECC_RESULT_MAP, SPI_ERRORS};
      reset_values = '{32'hB31A0001, 0, 0, 32'h7, 32'hFFFF, 0, 0, 0, 0, 0, 32'h1AB0,
                       32'd95, 32'h400000, 142, 0, 84, 32'hF, 0, 0, 0, 0, 0,
                       0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
      for (int index = 0; index < reset_addresses.size(); index++) begin
        reg_read(reset_addresses[index], data);
        check(data == reset_values[index] && data == acq_model_read_reg(reset_addresses[index]),
              $sformatf("reset value of 0x%04h (0x%0h, table 0x%0h, model 0x%0h)", reset_addresses[index],
                        data, reset_values[index], acq_model_read_reg(reset_addresses[index])));
      end

      // good frames
      reg_write(THRESHOLD, 32'h1234);
      check(frame_status == 8'h02, $sformatf("write status byte 0x%02h", frame_status));
      expect_register("THRESHOLD written", THRESHOLD, 32'h1234);
      check(frame_status == 8'h02, $sformatf("read status byte 0x%02h", frame_status));

      // crc and command errors
      host_a.write_bad_crc(THRESHOLD, 32'h5555);
      check(host_a.last_miso_ok && host_a.last_status[SPI_CRC_ERROR] && host_a.last_data == 0,
            $sformatf("bad crc write reported (status 0x%02h)", host_a.last_status));
      host_a.read_bad_crc(ID);
      check(host_a.last_miso_ok && host_a.last_status[SPI_CRC_ERROR] && host_a.last_data == 0,
            $sformatf("bad crc read reported with data 0 (status 0x%02h, data 0x%0h)", host_a.last_status,
                      host_a.last_data));
      host_a.bad_command(8'h00, THRESHOLD, 32'h6666);
      check(host_a.last_miso_ok && host_a.last_status[SPI_CRC_ERROR],
            $sformatf("command 0x00 reported (status 0x%02h)", host_a.last_status));
      host_a.bad_command(8'h77, THRESHOLD, 32'h7777);
      check(host_a.last_miso_ok && host_a.last_status[SPI_CRC_ERROR],
            $sformatf("command 0x77 reported (status 0x%02h)", host_a.last_status));
      expect_register("THRESHOLD unchanged by bad frames", THRESHOLD, 32'h1234);
      expect_register("port A crc errors counted", SPI_ERRORS, 32'h00000004);

      // frames of other lengths
      host_a.write_length(THRESHOLD, 32'h4321, 7);
      host_a.write_length(THRESHOLD, 32'h4321, 13);
      host_a.write_length(THRESHOLD, 32'h4321, 15);
      host_a.write_length(THRESHOLD, 32'h4321, 14, 3);
      host_a.write_length(THRESHOLD, 32'h4321, 1);
      expect_register("THRESHOLD unchanged by frames of 7, 13, 15, 14.4 and 1 bytes", THRESHOLD, 32'h1234);
      expect_register("port A frame errors counted", SPI_ERRORS, 32'h00000504);

      // unmapped, read-only and reserved
      port_read(0, 16'h0006, status, data, response_ok);
      check(response_ok && status == 8'h0A && data == 0,
            $sformatf("unmapped 0x0006 reads 0 with status 0x0a (0x%02h, 0x%0h)", status, data));
      port_read(0, 16'h1800, status, data, response_ok);
      check(response_ok && status == 8'h0A && data == 0,
            $sformatf("unmapped 0x1800 reads 0 with status 0x0a (0x%02h, 0x%0h)", status, data));
      port_read(0, 16'hFFFF, status, data, response_ok);
      check(response_ok && status == 8'h0A && data == 0,
            $sformatf("unmapped 0xffff reads 0 with status 0x0a (0x%02h, 0x%0h)", status, data));
      reg_write(ID, 32'h0);
      expect_register("ID ignores writes", ID, 32'hB31A0001);
      reg_write(G2_INIT, 32'hFFFFFFFF);
      expect_register("G2_INIT reserved bits read 0", G2_INIT, 32'h1FFF);
      reg_write(THRESHOLD, 32'hFFFFFFFF);
      expect_register("THRESHOLD reserved bits read 0", THRESHOLD, 32'hFFFF);
      reg_write(THRESHOLD, 32'h1234);

      // port b is not the owner
      host_b.write(THRESHOLD, 32'h7777);
      check(host_b.last_miso_ok && host_b.last_status == 8'h04,
            $sformatf("port B write dropped with status 0x04 (0x%02h)", host_b.last_status));
      host_b.read(ID);
      check(host_b.last_miso_ok && host_b.last_status == 8'h04 && host_b.last_data == 0,
            $sformatf("port B read gives not-owner status and 0 (0x%02h, 0x%0h)", host_b.last_status,
                      host_b.last_data));
      expect_register("THRESHOLD unchanged by port B", THRESHOLD, 32'h1234);
      host_b.write_bad_crc(THRESHOLD, 32'h7777);
      check(host_b.last_miso_ok && host_b.last_status[SPI_CRC_ERROR] && !host_b.last_status[SPI_OWNER],
            $sformatf("port B bad crc reported (0x%02h)", host_b.last_status));
      host_b.write_length(THRESHOLD, 32'h7777, 12);
      expect_register("port B errors counted", SPI_ERRORS, 32'h01010504);

      // both ports at once
      host_b.build(8'h57, THRESHOLD, 32'h1357);
      host_b.request_bytes = 14;
      host_b.request_extra_bits = 0;
      host_b.request_pending = 1;
      reg_write(THRESHOLD, 32'h2468);
      wait (!host_b.request_pending);
      host_b.decode();
      check(host_b.last_miso_ok && host_b.last_status == 8'h04,
            $sformatf("port B frame beside port A dropped (0x%02h)", host_b.last_status));
      expect_register("port A write beside port B", THRESHOLD, 32'h2468);

      // counters saturate and survive the other domains' resets
      for (int frame = 0; frame < 300; frame++)
        host_b.write_length(THRESHOLD, 32'h7777, 1);
      expect_register("port B frame errors saturate", SPI_ERRORS, 32'hFF010504);
      reg_write(DOMAIN_RESET, 32'h7);
      wait_us(setting["reset_us"]);
      reg_write(DOMAIN_RESET, 32'h0);
      expect_register("SPI_ERRORS kept through domain resets", SPI_ERRORS, 32'hFF010504);
      expect_register("THRESHOLD kept through domain resets", THRESHOLD, 32'h2468);
    endtask

    task automatic wait_words(int words);
      wait (front_end.edge_count >= capture_pps_edge + 14 * longint'(words));
    endtask

    task automatic read_status(output logic [31:0] data);
      reg_read(STATUS, data);
    endtask

    task automatic scenario_fe_clock_loss();
      logic [31:0] data;
      logic [31:0] capture_status;
      logic [31:0] count;
      longint edges;
      int words;
      int bound;
      words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      fe_running = 0;
      power_up(0);
      configure();
      build_signal();

      // late start
      wait_us(setting["late_start_us"]);
      read_status(data);
      check(data[STATUS_FE_LOST], $sformatf("clock lost while absent after reset (STATUS 0x%0h)", data));
      fe_running = 1;
      wait_us(20);
      read_status(data);
      check(!data[STATUS_FE_LOST], $sformatf("loss clears once the clock runs (STATUS 0x%0h)", data));
      full_capture("late start", 1);

      // loss in mid-capture
      start_capture();
      wait_words(integer_setting("loss_after_words"));
      edges = front_end.edge_count - capture_pps_edge;
      fe_running = 0;
      note($sformatf("front-end clock stopped %0d edges after pps", edges));
      wait_us(10);
      read_status(data);
      check(data[STATUS_FE_LOST], $sformatf("clock lost while stopped (STATUS 0x%0h)", data));
      wait_capture_end(words, capture_status);
      check(capture_status[3] && !capture_status[2] && capture_status[1:0] != 1 && capture_status[1:0] != 2,
            $sformatf("capture ended by clock loss (CAPTURE_STATUS 0x%0h)", capture_status));
      reg_read(CAPTURE_COUNT, count);
      bound = int'(edges / 14);
      check(int'(count) > 0 && int'(count) <= bound + 1 && int'(count) >= bound - 64,
            $sformatf("CAPTURE_COUNT %0d near the %0d words before the loss", count, bound));
      check_value("words written before the loss differing from the model", compare_capture(0, int'(count)),
                  0);
      read_status(data);
      check(!data[STATUS_CAPTURE_VALID], $sformatf("capture not valid after loss (STATUS 0x%0h)", data));
      reg_read(IRQ_STATUS, data);
      check(irq_a && (data[1] || data[3]), $sformatf("loss raises an interrupt (IRQ_STATUS 0x%0h)", data));
      reg_write(IRQ_STATUS, 32'hF);
      wait_us(setting["loss_us"] - 10);
      fe_running = 1;
      wait_us(20);
      read_status(data);
      check(!data[STATUS_FE_LOST], $sformatf("loss clears after the clock returns (STATUS 0x%0h)", data));
      full_capture("after loss", 1);

      // short gap
      start_capture();
      wait_words(integer_setting("gap_after_words"));
      fe_running = 0;
      wait_us(setting["gap_us"]);
      fe_running = 1;
      note($sformatf("front-end clock stopped for %0.2f us", setting["gap_us"]));
      wait_capture_end(words, capture_status);
      check(capture_status[2] && capture_status[5] && !capture_status[3] && !capture_status[4],
            $sformatf("capture complete and irregular after a gap (CAPTURE_STATUS 0x%0h)", capture_status));
      read_status(data);
      check(data[STATUS_FE_IRREGULAR] && !data[STATUS_FE_LOST],
            $sformatf("STATUS irregular, not lost (0x%0h)", data));
      check_value("words around the gap differing from the model", compare_capture(0, words), 0);
      reg_write(IRQ_STATUS, 32'hF);
      full_capture("after gap", 0);
      read_status(data);
      check(!data[STATUS_FE_IRREGULAR], $sformatf("irregular flag cleared by a clean capture (0x%0h)", data));
    endtask

    // a capture cut by a reset
    task automatic reset_during_capture(string label, logic [31:0] reset_bits, output logic [31:0] capture_status);
      logic [31:0] data;
      int words;
      words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      start_capture();
      wait_words(integer_setting("reset_after_words"));
      reg_write(DOMAIN_RESET, reset_bits);
      wait_us(setting["reset_us"]);
      reg_write(DOMAIN_RESET, 0);
      read_status(data);
      note($sformatf("%s: first access after the reset gives STATUS 0x%0h", label, data));
      wait_capture_end(words, capture_status);
    endtask

    task automatic aborted_capture(string label, logic [31:0] reset_bits);
      logic [31:0] capture_status;
      logic [31:0] data;
      reset_during_capture(label, reset_bits, capture_status);
      check(capture_status[4] && !capture_status[2],
            $sformatf("%s: capture ended by the reset (CAPTURE_STATUS 0x%0h)", label, capture_status));
      reg_read(CAPTURE_COUNT, data);
      check(data < configured_register(CAPTURE_WORDS, 32'h400000),
            $sformatf("%s: CAPTURE_COUNT %0d short", label, data));
      read_status(data);
      check(!data[STATUS_CAPTURE_VALID], $sformatf("%s: capture not valid (STATUS 0x%0h)", label, data));
    endtask

    task automatic idle_reset(string label, logic [31:0] reset_bits);
      logic [31:0] data;
      reg_write(DOMAIN_RESET, reset_bits);
      wait_us(setting["reset_us"]);
      reg_write(DOMAIN_RESET, 0);
      read_status(data);
      check(data[STATUS_CAPTURE_VALID], $sformatf("%s: capture stays valid (STATUS 0x%0h)", label, data));
    endtask

    // a frame that straddles the end of the board reset changes nothing or completes
    task automatic reset_straddle(real offset_ns);
      logic [31:0] data;
      reg_write(THRESHOLD, 32'h1111);
      reset_n = 0;
      wait_us(1);
      host_a.build(8'h57, THRESHOLD, 32'h2222);
      host_a.request_bytes = 14;
      host_a.request_extra_bits = 0;
      if (offset_ns < 0) begin
        host_a.request_pending = 1;
        #(-offset_ns);
        reset_n = 1;
      end else begin
        reset_n = 1;
        #(offset_ns);
        host_a.request_pending = 1;
      end
      wait (!host_a.request_pending);
      reg_read(ID, data);
      check_value($sformatf("first frame after board reset (frame start %0.0f ns)", offset_ns), data, ENGINE_ID);
      reg_read(THRESHOLD, data);
      check(data == 32'h2222 || data == 32'h1AB0,
            $sformatf("frame across the reset release at %0.0f ns leaves THRESHOLD 0x%0h", offset_ns, data));
      reg_write(WATCHDOG_TIMEOUT, 32'hFFFF);
    endtask

    // a pass stopped by a reset runs again after its time limit, so the search still ends as the model's
    task automatic pass_reset(string label, logic [31:0] reset_bits, bit expect_time_limit);
      bit finished;
      logic [31:0] data;
      reg_write(IRQ_STATUS, 32'hF);
      reg_write(COMMAND, COMMAND_SEARCH);
      wait_us(setting["pass_reset_us"]);
      reg_write(DOMAIN_RESET, reset_bits);
      wait_us(setting["reset_us"]);
      reg_write(DOMAIN_RESET, 0);
      read_status(data);
      note($sformatf("%s: first access after the reset gives STATUS 0x%0h", label, data));
      wait_register(STATUS, 32'h8, 32'h8, 4.0 * pass_limit_us(), 100, finished, data);
      check(finished, $sformatf("%s: search ends (STATUS 0x%0h)", label, data));
      if (finished)
        compare_search(label, expect_time_limit ? 32'h8 : 32'h0);
    endtask

    function automatic real pass_limit_us();
      return real'(PASS_TIME_LIMIT) * 0.02;
    endfunction

    // a pass whose repeat is held in reset too is recorded as an error
    task automatic pass_error();
      bit finished;
      logic [31:0] data;
      reg_write(IRQ_STATUS, 32'hF);
      reg_write(COMMAND, COMMAND_SEARCH);
      wait_us(setting["pass_reset_us"]);
      reg_write(DOMAIN_RESET, 32'h4);
      wait_us(2.5 * pass_limit_us());
      reg_write(DOMAIN_RESET, 0);
      wait_register(STATUS, 32'h8, 32'h8, 4.0 * pass_limit_us(), 100, finished, data);
      check(finished, $sformatf("held corr_clk reset: search ends (STATUS 0x%0h)", data));
      reg_read(SEARCH_PROGRESS, data);
      check(data[24:16] == 1, $sformatf("held corr_clk reset: one pass error (SEARCH_PROGRESS 0x%0h)", data));
      reg_read(RESULT_STATUS, data);
      check(data[0] && !data[1] && data[3],
            $sformatf("held corr_clk reset: valid, not detected, time limit (RESULT_STATUS 0x%0h)", data));
    endtask

    // an abort stops the search, and the next one runs as the model's
    task automatic search_abort();
      bit finished;
      bit reached;
      logic [31:0] data;
      reg_write(IRQ_STATUS, 32'hF);
      reg_write(COMMAND, COMMAND_SEARCH);
      wait_us(setting["pass_reset_us"]);
      reg_write(COMMAND, COMMAND_ABORT);
      wait_register(STATUS, 32'h4, 32'h0, 2000, 50, reached, data);
      check(reached, $sformatf("abort stops the search (STATUS 0x%0h)", data));
      run_search("search after abort", finished);
      if (finished)
        compare_search("search after abort");
    endtask

    task automatic scenario_resets();
      logic [31:0] data;
      logic [31:0] capture_status;
      int long_words;
      int short_words;
      power_up(0);
      for (int offset = -1; offset <= 1; offset++)
        reset_straddle(100.0 * offset);
      configure();
      build_signal();
      long_words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      short_words = integer_setting("short_capture_words");
      set_register(CAPTURE_WORDS, short_words);
      register_addresses.push_back(CAPTURE_WORDS);
      register_values.push_back(short_words);

      // fe_clk reset in mid-capture, then a search that must be refused
      aborted_capture("fe_clk reset", 1);
      reg_write(IRQ_STATUS, 32'hF);
      reg_write(COMMAND, COMMAND_SEARCH);
      wait_us(20);
      reg_read(IRQ_STATUS, data);
      check(data[3], $sformatf("search without a valid capture is refused (IRQ_STATUS 0x%0h)", data));
      read_status(data);
      check(!data[STATUS_SEARCHING], $sformatf("no search runs (STATUS 0x%0h)", data));
      full_capture("capture after fe_clk reset", 1);

      // a capture command meeting a held fe_clk reset ends at once
      reg_write(DOMAIN_RESET, 32'h1);
      reg_write(IRQ_STATUS, 32'hF);
      reg_write(COMMAND, COMMAND_CAPTURE);
      wait_us(20);
      reg_read(CAPTURE_STATUS, capture_status);
      check(capture_status[4] && capture_status[1:0] != 1 && capture_status[1:0] != 2,
            $sformatf("capture command during an fe_clk reset ends with bit 4 (CAPTURE_STATUS 0x%0h)",
                      capture_status));
      reg_read(CAPTURE_COUNT, data);
      check_value("capture command during an fe_clk reset writes nothing", data, 0);
      reg_write(DOMAIN_RESET, 32'h0);
      full_capture("capture after the held fe_clk reset", 1);

      // sram_clk reset in mid-capture
      aborted_capture("sram_clk reset", 2);
      full_capture("capture after sram_clk reset", 1);

      // corr_clk is not on the capture path
      reset_during_capture("corr_clk reset", 4, capture_status);
      check(capture_status[2] && capture_status[1:0] == 3 && capture_status[5:3] == 0,
            $sformatf("corr_clk reset leaves the capture complete (CAPTURE_STATUS 0x%0h)", capture_status));
      check_value("words differing after a corr_clk reset", compare_capture(0, short_words), 0);

      // resets with a valid capture and nothing running
      idle_reset("idle fe_clk reset", 1);
      idle_reset("idle sram_clk reset", 2);
      idle_reset("idle corr_clk reset", 4);

      // pll lock loss in mid-capture
      start_capture();
      wait_words(integer_setting("reset_after_words"));
      pll_unlock = 1;
      wait_us(setting["pll_loss_us"] / 2);
      read_status(data);
      check(!data[STATUS_PLL_LOCKED], $sformatf("STATUS shows the lock loss (0x%0h)", data));
      wait_us(setting["pll_loss_us"] / 2);
      pll_unlock = 0;
      wait_us(5);
      wait_capture_end(short_words, capture_status);
      check(capture_status[4] && !capture_status[2],
            $sformatf("lock loss ends the capture (CAPTURE_STATUS 0x%0h)", capture_status));
      read_status(data);
      check(!data[STATUS_CAPTURE_VALID] && data[STATUS_PLL_LOCKED],
            $sformatf("capture not valid, PLL locked again (STATUS 0x%0h)", data));
      reg_read(CAPTURE_WORDS, data);
      check_value("control registers kept through the lock loss", data, short_words);
      if (data != short_words) begin
        reg_write(WATCHDOG_TIMEOUT, 32'hFFFF);
        for (int index = 0; index < register_addresses.size(); index++)
          reg_write(register_addresses[index], register_values[index]);
      end
      full_capture("capture after lock loss", 1);

      // resets during a pass
      set_register(CAPTURE_WORDS, long_words);
      register_addresses.push_back(CAPTURE_WORDS);
      register_values.push_back(long_words);
      full_capture("long capture", 1);
      pass_reset("fe_clk reset in a pass", 1, 0);
      pass_reset("corr_clk reset in a pass", 4, 1);
      pass_reset("sram_clk reset in a pass", 2, 1);
      search_abort();
      pass_error();

      // a board reset clears capture-valid
      reset_n = 0;
      wait_us(1);
      reset_n = 1;
      wait_us(4);
      read_status(data);
      check(!data[STATUS_CAPTURE_VALID], $sformatf("board reset clears capture valid (STATUS 0x%0h)", data));
    endtask

    task automatic scenario_drift();
      drift_running = 1;
      scenario_search("drift");
      check(drift_peak > 0.9 * setting["drift_ppm"],
            $sformatf("clocks swept to %0.1f ppm", drift_peak));
    endtask

    // waits for an interrupt pin; returns the time taken in microseconds or -1
    task automatic wait_irq(int port, real timeout_us, output real elapsed_us);
      realtime started;
      started = $realtime;
      elapsed_us = -1.0;
      while ($realtime - started < timeout_us * MICROSECOND) begin
        if ((port == 0 && irq_a) || (port == 1 && irq_b)) begin
          elapsed_us = ($realtime - started) / MICROSECOND;
          break;
        end
        #(100.0);
      end
    endtask

    task automatic feed(int rounds, real interval_us);
      for (int round = 0; round < rounds; round++) begin
        reg_write(WATCHDOG_KEY, WATCHDOG_KEY_VALUE);
        wait_us(interval_us);
      end
    endtask

    task automatic scenario_watchdog();
      logic [31:0] data;
      logic [7:0] status;
      bit response_ok;
      real timeout_us;
      real tick_us;
      real elapsed_us;
      real frame_us;
      int timeout;
      power_up(1);
      expect_register("WATCHDOG_TIMEOUT reset value", WATCHDOG_TIMEOUT, 1000);
      timeout = integer_setting("watchdog_timeout");
      reg_write(WATCHDOG_TIMEOUT, timeout);
      reg_write(WATCHDOG_TIMEOUT, 0);
      expect_register("WATCHDOG_TIMEOUT ignores 0", WATCHDOG_TIMEOUT, timeout);
      tick_us = real'(WATCHDOG_TICK) * 0.02;
      timeout_us = real'(timeout) * tick_us;
      frame_us = 14.0 * 8.0 * 2.0 * host_a.half_sck / MICROSECOND;

      // a fed watchdog keeps port A
      feed(6, timeout_us / 3.0);
      read_status(data);
      check(!data[STATUS_OWNER_B] && !irq_a && !irq_b,
            $sformatf("fed watchdog keeps port A (STATUS 0x%0h, irq %0d %0d)", data, irq_a, irq_b));

      // a wrong key does not restart it
      reg_write(WATCHDOG_KEY, WATCHDOG_KEY_VALUE);
      reg_write(WATCHDOG_KEY, 32'h12345678);
      wait_irq(1, 3.0 * timeout_us, elapsed_us);
      elapsed_us += frame_us;
      check(elapsed_us > timeout_us - tick_us - frame_us && elapsed_us < timeout_us + tick_us + frame_us,
            $sformatf("failover to B %0.1f us after the last key, timeout %0.1f us", elapsed_us, timeout_us));
      check(!irq_a, "irq_a low after failover");
      owner_port = 1;
      read_status(data);
      check(data[STATUS_OWNER_B], $sformatf("STATUS shows port B as owner (0x%0h)", data));
      reg_read(IRQ_STATUS, data);
      check(data[2], $sformatf("IRQ_STATUS failover set (0x%0h)", data));
      port_read(0, ID, status, data, response_ok);
      check(response_ok && status == 8'h04 && data == 0,
            $sformatf("port A now gets the not-owner status (0x%02h, 0x%0h)", status, data));
      frame_write(0, THRESHOLD, 32'h3333);
      check(frame_ok && frame_status == 8'h04, $sformatf("port A write dropped (0x%02h)", frame_status));
      expect_register("THRESHOLD unchanged by port A", THRESHOLD, 32'h1AB0);
      reg_write(THRESHOLD, 32'h4444);
      expect_register("port B writes take effect", THRESHOLD, 32'h4444);
      reg_write(IRQ_STATUS, 32'h4);
      wait_us(1);
      check(!irq_b, "irq_b falls when failover is cleared");

      // port B keeps ownership while it feeds, then loses it the same way
      feed(6, timeout_us / 3.0);
      read_status(data);
      check(data[STATUS_OWNER_B], $sformatf("fed watchdog keeps port B (STATUS 0x%0h)", data));
      reg_write(WATCHDOG_KEY, WATCHDOG_KEY_VALUE);
      wait_irq(0, 3.0 * timeout_us, elapsed_us);
      elapsed_us += frame_us;
      check(elapsed_us > timeout_us - tick_us - frame_us && elapsed_us < timeout_us + tick_us + frame_us,
            $sformatf("failover back to A %0.1f us after the last key", elapsed_us));
      check(!irq_b, "irq_b low after failover back");
      owner_port = 0;
      read_status(data);
      check(!data[STATUS_OWNER_B], $sformatf("STATUS shows port A as owner (0x%0h)", data));
      port_read(1, ID, status, data, response_ok);
      check(response_ok && status == 8'h04 && data == 0,
            $sformatf("port B gets the not-owner status again (0x%02h, 0x%0h)", status, data));

      // the pin follows IRQ_STATUS and IRQ_ENABLE
      reg_write(IRQ_ENABLE, 32'h3);
      wait_us(1);
      check(!irq_a, "irq_a low with failover masked");
      reg_write(IRQ_ENABLE, 32'h7);
      wait_us(1);
      check(irq_a, "irq_a high with failover enabled again");
      reg_write(IRQ_STATUS, 32'h4);
      wait_us(1);
      check(!irq_a, "irq_a falls when failover is cleared");
    endtask

    // host abort of a capture, then a capture and search as the model's
    task automatic scenario_capture_abort();
      logic [31:0] data;
      logic [31:0] capture_status;
      logic [31:0] count;
      bit reached;
      bit finished;
      int words;
      power_up(0);
      configure();
      build_signal();
      words = int'(configured_register(CAPTURE_WORDS, 32'h400000));

      // nothing runs, so the abort does nothing
      reg_write(IRQ_STATUS, 32'hF);
      reg_write(COMMAND, COMMAND_ABORT);
      wait_us(20);
      expect_register("idle abort: IRQ_STATUS", IRQ_STATUS, 0);
      expect_register("idle abort: CAPTURE_STATUS", CAPTURE_STATUS, 0);
      read_status(data);
      check(data[3:0] == 0, $sformatf("idle abort: nothing runs (STATUS 0x%0h)", data));

      // abort while armed, before the pps edge
      reg_write(COMMAND, COMMAND_CAPTURE);
      wait_register(CAPTURE_STATUS, 32'h3, 32'h1, 100, 5, reached, data);
      check(reached, $sformatf("capture armed (CAPTURE_STATUS 0x%0h)", data));
      reg_write(IRQ_STATUS, 32'hF);
      reg_write(COMMAND, COMMAND_ABORT);
      wait_register(CAPTURE_STATUS, 32'h3, 32'h3, 100, 5, reached, capture_status);
      check(reached && capture_status == 32'h3,
            $sformatf("armed abort: CAPTURE_STATUS done with no cause bit (0x%0h)", capture_status));
      expect_register("armed abort: CAPTURE_COUNT", CAPTURE_COUNT, 0);
      reg_read(IRQ_STATUS, data);
      check(data == 0 && !irq_a, $sformatf("armed abort: no interrupt (IRQ_STATUS 0x%0h, irq_a %0d)", data, irq_a));

      // abort in mid-capture
      start_capture();
      wait_words(integer_setting("abort_after_words"));
      reg_write(COMMAND, COMMAND_ABORT);
      wait_capture_end(words, capture_status);
      check(capture_status == 32'h3,
            $sformatf("capture abort: CAPTURE_STATUS done with no cause bit (0x%0h)", capture_status));
      reg_read(CAPTURE_COUNT, count);
      check(count > 0 && count < words, $sformatf("capture abort: CAPTURE_COUNT %0d short of %0d", count, words));
      check_value("capture abort: words written differing from the model", compare_capture(0, int'(count)), 0);
      read_status(data);
      check(!data[STATUS_CAPTURE_VALID] && !data[STATUS_CAPTURING],
            $sformatf("capture abort: capture not valid, not running (STATUS 0x%0h)", data));
      reg_read(IRQ_STATUS, data);
      check(data == 0 && !irq_a, $sformatf("capture abort: no interrupt (IRQ_STATUS 0x%0h, irq_a %0d)", data, irq_a));

      // capture and abort in one write during a capture: the command is refused and the abort acts
      start_capture();
      wait_words(integer_setting("abort_after_words"));
      reg_write(COMMAND, COMMAND_CAPTURE | COMMAND_ABORT);
      wait_capture_end(words, capture_status);
      check(capture_status == 32'h3,
            $sformatf("capture with abort during a capture: done with no cause bit (0x%0h)", capture_status));
      reg_read(CAPTURE_COUNT, count);
      check(count > 0 && count < words,
            $sformatf("capture with abort during a capture: CAPTURE_COUNT %0d short", count));
      reg_read(IRQ_STATUS, data);
      check(data == 32'h8, $sformatf("capture with abort during a capture: error only (IRQ_STATUS 0x%0h)", data));
      reg_write(IRQ_STATUS, 32'hF);

      // capture and abort in one write while idle: the capture is taken and the abort does nothing
      start_capture(COMMAND_CAPTURE | COMMAND_ABORT);
      wait_capture_end(words, capture_status);
      check(capture_status == 32'h7,
            $sformatf("capture with abort while idle: CAPTURE_STATUS complete (0x%0h)", capture_status));
      expect_register("capture with abort while idle: CAPTURE_COUNT", CAPTURE_COUNT, words);
      reg_read(IRQ_STATUS, data);
      check(data == 32'h2, $sformatf("capture with abort while idle: capture done only (IRQ_STATUS 0x%0h)", data));
      reg_write(IRQ_STATUS, 32'hF);
      check_value("capture with abort while idle: stored words differing from the model",
                  compare_capture(0, words), 0);

      // an abort after the capture completed is ignored
      reg_write(COMMAND, COMMAND_ABORT);
      wait_us(20);
      read_status(data);
      check(data[STATUS_CAPTURE_VALID] && !data[STATUS_CAPTURING],
            $sformatf("abort after completion: capture stays valid (STATUS 0x%0h)", data));
      expect_register("abort after completion: CAPTURE_STATUS", CAPTURE_STATUS, 32'h7);
      expect_register("abort after completion: IRQ_STATUS", IRQ_STATUS, 0);

      run_search("search after aborts", finished);
      if (finished) begin
        compare_search("search after aborts");
        check_truth("search after aborts");
      end
    endtask

    // confirmation with planted upsets

    int search_entries [$];
    run_values_t model_runs [int];
    logic [31:0] model_delays [int];
    logic [31:0] model_frequencies [int];

    function automatic run_values_t model_run(int entry);
      run_values_t values;
      logic [31:0] word_2;
      word_2 = model_entry_word(entry, 2);
      values.peak = longint'(model_entry_word(entry, 0));
      values.floor = {16'h0, word_2[15:0], model_entry_word(entry, 1)};
      values.peak_cell = int'(word_2[23:16]);
      values.peak_bin = int'(word_2[29:24]);
      return values;
    endfunction

    function automatic run_values_t planted(run_values_t values, int entry);
      run_values_t result;
      result = values;
      if (upset_peak_add.exists(entry))
        result.peak = longint'(32'(result.peak + longint'(upset_peak_add[entry])));
      if (upset_floor_shift.exists(entry))
        result.floor = result.floor >> upset_floor_shift[entry];
      return result;
    endfunction

    function automatic bit above_threshold(run_values_t values, int unsigned threshold);
      logic [95:0] left;
      logic [95:0] right;
      left = 96'(values.peak) * 96'(9760 * 4096);
      right = 96'(threshold) * 96'(values.floor);
      return left > right;
    endfunction

    function automatic bit ranks_before(run_values_t first, int first_entry, run_values_t second,
                                        int second_entry);
      logic [95:0] left;
      logic [95:0] right;
      left = 96'(first.peak) * 96'(second.floor);
      right = 96'(second.peak) * 96'(first.floor);
      return left > right || (left == right && first_entry < second_entry);
    endfunction

    function automatic bit same_run(run_values_t first, run_values_t second);
      return first.peak == second.peak && first.floor == second.floor && first.peak_cell == second.peak_cell &&
             first.peak_bin == second.peak_bin;
    endfunction

    // the outcome of one search worked through the confirmation table
    localparam int KEPT_CANDIDATES = 9;
    run_values_t expected_runs [int];
    int expected_candidates [$];
    int expected_order [$];
    int expected_tried;
    bit expected_upset;
    bit expected_limit;
    int expected_entry;
    int expected_pass;
    int expected_confirmations;
    int expected_held;
    int expected_held_entry;
    int expected_held_list [$];
    bit candidate_tried [int];
    bit selection_done;

    // best of the untried kept candidates and the held one, -1 when none is left
    function automatic int next_candidate();
      int pick;
      int pick_entry;
      pick = -1;
      pick_entry = -1;
      foreach (expected_candidates[index]) begin
        int candidate;
        int entry;
        if (index >= KEPT_CANDIDATES)
          break;
        candidate = expected_candidates[index];
        entry = candidate == expected_held ? expected_held_entry : candidate;
        if (candidate_tried.exists(candidate) && candidate != expected_held)
          continue;
        if (pick < 0 || ranks_before(expected_runs[entry], candidate, expected_runs[pick_entry], pick)) begin
          pick = candidate;
          pick_entry = entry;
        end
      end
      return pick;
    endfunction

    function automatic void work_out_confirmation(int unsigned threshold, bit limited = 1);
      int run_limit;
      expected_runs.delete();
      expected_candidates.delete();
      expected_order.delete();
      expected_held_list.delete();
      candidate_tried.delete();
      expected_tried = 0;
      expected_upset = 0;
      expected_limit = 0;
      expected_entry = -1;
      expected_pass = -1;
      expected_held = -1;
      expected_held_entry = -1;
      run_limit = limited ? integer_setting("confirm_runs") : 512 - 336;

      // candidates above threshold in descending ratio, ties to the lower entry
      foreach (search_entries[index]) begin
        int entry;
        int position;
        entry = search_entries[index];
        expected_runs[entry] = planted(model_runs[entry], entry);
        if (!above_threshold(expected_runs[entry], threshold))
          continue;
        position = expected_candidates.size();
        while (position > 0 && ranks_before(expected_runs[entry], entry, expected_runs[expected_candidates[position - 1]],
                                            expected_candidates[position - 1]))
          position--;
        expected_candidates.insert(position, entry);
      end

      // counted in class members, because Verilator 5.046 loses a local's updates made in this loop
      expected_confirmations = 0;
      selection_done = 0;
      while (!selection_done) begin
        int candidate;
        int rerun_entry;
        run_values_t original;
        run_values_t rerun;
        run_values_t third;
        candidate = next_candidate();

        // nothing left, the held candidate first, or no run left for the next candidate
        if (candidate < 0) begin
          selection_done = 1;
        end else if (candidate == expected_held) begin
          expected_entry = expected_held_entry;
          expected_pass = expected_held;
          selection_done = 1;
        end else if (expected_confirmations == run_limit) begin
          expected_limit = 1;
          selection_done = 1;
        end else begin
          original = expected_runs[candidate];
          candidate_tried[candidate] = 1;
          expected_tried++;
          expected_order.push_back(candidate);
          rerun_entry = 336 + expected_confirmations;
          rerun = planted(model_runs[candidate], rerun_entry);
          expected_runs[rerun_entry] = rerun;
          expected_confirmations++;
          if (same_run(rerun, original)) begin
            expected_entry = candidate;
            expected_pass = candidate;
            selection_done = 1;
          end else if (expected_confirmations == run_limit) begin
            expected_limit = 1;
            selection_done = 1;
          end else begin
            third = planted(model_runs[candidate], rerun_entry + 1);
            expected_runs[rerun_entry + 1] = third;
            expected_confirmations++;
            if (same_run(third, original)) begin
              expected_entry = candidate;
              expected_pass = candidate;
              selection_done = 1;
            end else if (same_run(third, rerun) && above_threshold(rerun, threshold)) begin
              expected_held = candidate;
              expected_held_entry = rerun_entry;
              expected_held_list.push_back(candidate);
            end else begin
              expected_upset = 1;
            end
          end
        end
      end

      // confirmation stopped with a candidate held
      if (expected_entry < 0 && expected_held >= 0) begin
        expected_entry = expected_held_entry;
        expected_pass = expected_held;
      end
    endfunction

    function automatic void clear_upsets();
      upset_peak_add.delete();
      upset_floor_shift.delete();
    endfunction

    function automatic int planned_upsets();
      int entries [int];
      foreach (upset_peak_add[entry])
        entries[entry] = 1;
      foreach (upset_floor_shift[entry])
        entries[entry] = 1;
      return entries.size();
    endfunction

    task automatic compare_run(string label, int entry, run_values_t values, output int mismatches);
      logic [31:0] expected [4];
      logic [31:0] data;
      expected[0] = 32'(values.peak);
      expected[1] = values.floor[31:0];
      expected[2] = {1'b1, 1'b0, 6'(values.peak_bin), 8'(values.peak_cell), values.floor[47:32]};
      expected[3] = 0;
      mismatches = 0;
      for (int word = 0; word < 4; word++) begin
        reg_read(RESULT_MAP + 4 * entry + word, data);
        if (data != expected[word]) begin
          mismatches++;
          $display("tb: %s: map entry %0d word %0d is 0x%08h, expected 0x%08h", label, entry, word, data,
                   expected[word]);
        end
      end
    endtask

    function automatic string entry_list(int entries [$]);
      string text;
      text = "";
      foreach (entries[index])
        text = {text, index == 0 ? "" : " ", $sformatf("%0d", entries[index])};
      return text;
    endfunction

    // one search with the planted upsets, checked against the worked-out outcome
    task automatic confirmation_case(string label, int unsigned threshold);
      bit finished;
      int mismatches;
      int passes;
      logic [31:0] data;
      logic [31:0] expected;
      run_values_t values;
      string held;
      string stop;
      work_out_confirmation(threshold);
      held = "none";
      if (expected_held_list.size() > 0)
        held = entry_list(expected_held_list);
      stop = "";
      if (expected_limit)
        stop = " at the run limit";
      note($sformatf("%s: candidates %s, tried %s in %0d runs, held %s, reported entry %0d%s", label,
                     entry_list(expected_candidates), entry_list(expected_order), expected_confirmations, held,
                     expected_entry, stop));
      reg_write(THRESHOLD, threshold);
      upsets_applied = 0;
      run_search(label, finished);
      if (!finished)
        return;
      check_value($sformatf("%s: upsets planted", label), upsets_applied, planned_upsets());

      // report
      expected = {16'h0, 8'(expected_tried), 4'h0, expected_limit, expected_upset, expected_entry >= 0, 1'b1};
      expect_register($sformatf("%s: RESULT_STATUS", label), RESULT_STATUS, expected);
      if (expected_entry >= 0) begin
        values = expected_runs[expected_entry];
        expect_register($sformatf("%s: RESULT_PASS", label), RESULT_PASS, expected_entry);
        expect_register($sformatf("%s: RESULT_PEAK", label), RESULT_PEAK, 32'(values.peak));
        expect_register($sformatf("%s: RESULT_FLOOR_LOW", label), RESULT_FLOOR_LOW, values.floor[31:0]);
        expect_register($sformatf("%s: RESULT_FLOOR_HIGH", label), RESULT_FLOOR_HIGH, values.floor[47:32]);
        expect_register($sformatf("%s: RESULT_CELL", label), RESULT_CELL,
                        {7'h0, 7'(expected_pass % 84), 2'(expected_pass / 84), 2'h0, 6'(values.peak_bin),
                         8'(values.peak_cell)});
        expect_register($sformatf("%s: RESULT_DELAY", label), RESULT_DELAY, model_delays[expected_pass]);
        expect_register($sformatf("%s: RESULT_FREQUENCY", label), RESULT_FREQUENCY,
                        model_frequencies[expected_pass]);
      end else begin
        for (int address = RESULT_DELAY; address <= RESULT_PASS; address++)
          expect_register($sformatf("%s: register 0x%04h with nothing confirmed", label, address), address, 0);
      end
      passes = search_entries.size();
      expect_register($sformatf("%s: SEARCH_PROGRESS", label), SEARCH_PROGRESS, passes + expected_confirmations);

      // map entries of the passes and of the confirmation runs, in the order of the candidates
      mismatches = 0;
      foreach (search_entries[index]) begin
        int differing;
        compare_run(label, search_entries[index], expected_runs[search_entries[index]], differing);
        mismatches += differing;
      end
      check_value($sformatf("%s: pass map words differing", label), mismatches, 0);
      mismatches = 0;
      for (int entry = 336; entry < 336 + expected_confirmations; entry++) begin
        int differing;
        compare_run(label, entry, expected_runs[entry], differing);
        mismatches += differing;
      end
      check_value($sformatf("%s: map words of %0d confirmation runs of passes %s differing", label,
                            expected_confirmations, entry_list(expected_order)), mismatches, 0);
      reg_read(RESULT_MAP + 4 * (336 + expected_confirmations) + 2, data);
      check(!data[31], $sformatf("%s: no confirmation run in map entry %0d (0x%08h)", label,
                                 336 + expected_confirmations, data));

      reg_read(STATUS, data);
      check(data[STATUS_SEARCH_DONE] && data[STATUS_DETECTED] == (expected_entry >= 0),
            $sformatf("%s: STATUS done and detected bits (0x%0h)", label, data));
      reg_read(IRQ_STATUS, data);
      check(data == 32'h1 && irq_a, $sformatf("%s: search done interrupt only (IRQ_STATUS 0x%0h)", label, data));
      reg_write(IRQ_STATUS, 32'hF);
      clear_upsets();
    endtask

    // capture, the model's undisturbed passes, and the report the model gives for each pass alone
    task automatic prepare_confirmation();
      int unsigned mask;
      int first_window;
      int window_count;
      int status;
      power_up(0);
      configure();
      build_signal();
      full_capture("capture", 1);
      status = acq_model_search();
      check(status >= 0, $sformatf("model search returns %0d", status));
      mask = configured_register(HYPOTHESIS_MASK, 32'hF);
      first_window = int'(configured_register(WINDOW_FIRST, 0));
      window_count = int'(configured_register(WINDOW_COUNT, 84));
      search_entries.delete();
      for (int hypothesis = 0; hypothesis < 4; hypothesis++)
        if (mask[hypothesis])
          for (int window = first_window; window < first_window + window_count; window++)
            search_entries.push_back(84 * hypothesis + window);
      foreach (search_entries[index])
        model_runs[search_entries[index]] = model_run(search_entries[index]);
      foreach (search_entries[index]) begin
        int entry;
        entry = search_entries[index];
        acq_model_write_reg(HYPOTHESIS_MASK, 1 << (entry / 84));
        acq_model_write_reg(WINDOW_FIRST, entry % 84);
        acq_model_write_reg(WINDOW_COUNT, 1);
        acq_model_write_reg(THRESHOLD, 0);
        status = acq_model_search();
        require(status >= 0 && acq_model_read_reg(RESULT_PASS) == entry,
                $sformatf("model search of entry %0d alone", entry));
        model_delays[entry] = acq_model_read_reg(RESULT_DELAY);
        model_frequencies[entry] = acq_model_read_reg(RESULT_FREQUENCY);
      end
    endtask

    task automatic scenario_confirm_upset();
      int unsigned threshold;
      int unsigned high_threshold;
      int best;
      int second;
      prepare_confirmation();
      threshold = configured_register(THRESHOLD, 32'h1AB0);
      high_threshold = 32'(integer_setting("high_threshold"));
      clear_upsets();
      work_out_confirmation(threshold);
      require(expected_candidates.size() >= 3, "at least three passes above threshold");
      best = expected_candidates[0];
      second = expected_candidates[1];
      work_out_confirmation(high_threshold);
      require(expected_candidates.size() == 1 && expected_candidates[0] == best,
              $sformatf("only entry %0d above the high threshold", best));

      // the original is upset, and the third run agrees with the rerun
      upset_peak_add[best] = 4096;
      confirmation_case("upset original", threshold);
      require(expected_entry == 336, "upset original: worked out as confirmed with the rerun's values");
      require(expected_held_list.size() == 1 && expected_held_list[0] == best && expected_tried == 1 &&
              expected_confirmations == 2, "upset original: worked out as held and first again, with no third try");
      check_truth("upset original");

      // the rerun is upset, and the third run agrees with the original
      upset_peak_add[336] = 4096;
      confirmation_case("upset rerun", threshold);
      require(expected_entry == best, "upset rerun: worked out as confirmed with the original values");
      check_truth("upset rerun");

      // a noise pass lifted above the true one, whose clean reruns agree below threshold
      upset_peak_add[second] = int'(model_runs[best].peak);
      confirmation_case("upset noise pass", high_threshold);
      require(expected_order.size() == 2 && expected_order[0] == second && expected_upset && expected_entry == best,
              "upset noise pass: worked out as rejected, then the true pass confirmed");

      // both confirmation runs of the first two candidates upset differently
      upset_peak_add[336] = 4096;
      upset_peak_add[337] = 8192;
      upset_peak_add[338] = 4096;
      upset_peak_add[339] = 8192;
      confirmation_case("upset confirmation runs", threshold);
      require(expected_order.size() == 3 && expected_upset && expected_entry == expected_order[2],
              "upset confirmation runs: worked out as two rejected, the third candidate confirmed");

      // a floor upset alone lifts a noise pass, and its clean rerun differs only in the floor
      upset_floor_shift[second] = 5;
      confirmation_case("upset noise floor", high_threshold);
      require(expected_order.size() == 2 && expected_order[0] == second && expected_upset && expected_entry == best,
              "upset noise floor: worked out as rejected, then the true pass confirmed");

      // the only candidate upset in both confirmation runs, so nothing is confirmed
      upset_peak_add[336] = 4096;
      upset_peak_add[337] = 8192;
      confirmation_case("upset sole candidate", high_threshold);
      require(expected_order.size() == 1 && expected_upset && expected_entry < 0,
              "upset sole candidate: worked out as rejected with no candidate left");

      // a second pass above threshold on its own lifted over the best, whose clean reruns hold it
      upset_peak_add[second] = int'(model_runs[best].peak);
      work_out_confirmation(threshold);
      require(expected_order.size() == 2 && expected_order[0] == second && expected_order[1] == best &&
              expected_held_list.size() == 1 && expected_held_list[0] == second && !expected_upset &&
              !expected_limit && expected_entry == best && expected_confirmations == 3,
              "upset second pass lifted: worked out as held, then the best confirmed by its rerun");
      confirmation_case("upset second pass lifted", threshold);
      check_truth("upset second pass lifted");

      // the same, with the best rejected, so the held pass is reported with its rerun's values
      upset_peak_add[second] = int'(model_runs[best].peak);
      upset_peak_add[338] = 4096;
      upset_peak_add[339] = 8192;
      work_out_confirmation(threshold);
      require(expected_order.size() == 2 && expected_order[0] == second && expected_order[1] == best &&
              expected_held_list.size() == 1 && expected_upset && !expected_limit && expected_entry == 336 &&
              expected_pass == second && expected_confirmations == 4,
              "held candidate reported after a rejection: worked out as the held pass reported from entry 336");
      confirmation_case("held candidate reported after a rejection", threshold);
    endtask


    // every confirmation run upset, so confirmation ends at its run limit with candidates left
    task automatic scenario_confirm_limit();
      int unsigned threshold;
      int runs;
      int last;
      int passes;
      int mismatches;
      bit finished;
      logic [31:0] data;
      prepare_confirmation();
      threshold = configured_register(THRESHOLD, 32'h1AB0);
      runs = integer_setting("confirm_runs");
      clear_upsets();
      for (int entry = 336; entry < 336 + runs; entry++)
        upset_peak_add[entry] = entry % 2 == 0 ? 4096 : 8192;
      work_out_confirmation(threshold, 0);
      require(expected_candidates.size() > (runs + 1) / 2,
              $sformatf("%0d candidates, more than the runs can try", expected_candidates.size()));
      require(expected_order.size() > (runs - 1) / 2 && expected_entry == expected_order[(runs - 1) / 2] &&
              expected_confirmations == runs + 1,
              "worked out without the run limit as the ninth candidate confirmed by its third run");
      work_out_confirmation(threshold);
      require(expected_order.size() == (runs + 1) / 2 && expected_entry < 0 && expected_upset && expected_limit &&
              expected_confirmations == runs, "worked out as nine tried and nothing confirmed at the run limit");
      note($sformatf("run limit: candidates %s", entry_list(expected_candidates)));

      upsets_applied = 0;
      run_search("run limit", finished);
      if (!finished)
        return;
      check_value("run limit: upsets planted", upsets_applied, runs);
      expect_register("run limit: RESULT_STATUS with the time or run limit bit", RESULT_STATUS,
                      {16'h0, 8'((runs + 1) / 2), 4'h0, 1'b1, 1'b1, 1'b0, 1'b1});
      for (int address = RESULT_DELAY; address <= RESULT_PASS; address++)
        expect_register($sformatf("run limit: register 0x%04h with nothing confirmed", address), address, 0);
      passes = search_entries.size();
      expect_register("run limit: SEARCH_PROGRESS", SEARCH_PROGRESS, passes + runs);

      mismatches = 0;
      for (int entry = 336; entry < 336 + runs; entry++) begin
        int differing;
        compare_run("run limit", entry, expected_runs[entry], differing);
        mismatches += differing;
      end
      check_value($sformatf("run limit: map words of %0d confirmation runs differing", runs), mismatches, 0);
      reg_read(RESULT_MAP + 4 * (336 + runs) + 2, data);
      check(!data[31], $sformatf("run limit: no confirmation run in map entry %0d (0x%08h)", 336 + runs, data));

      reg_read(STATUS, data);
      check(data[STATUS_SEARCH_DONE] && !data[STATUS_DETECTED],
            $sformatf("run limit: STATUS done and not detected (0x%0h)", data));
      reg_read(IRQ_STATUS, data);
      check(data == 32'h1 && irq_a, $sformatf("run limit: search done interrupt only (IRQ_STATUS 0x%0h)", data));
      reg_write(IRQ_STATUS, 32'hF);
      clear_upsets();

      // the ninth candidate lifted first and held, the others rejected, and the last rerun differs at the limit
      work_out_confirmation(threshold);
      last = expected_candidates[(runs - 1) / 2];
      upset_peak_add[last] = int'(model_runs[expected_candidates[0]].peak);
      for (int entry = 338; entry < 336 + runs; entry++)
        upset_peak_add[entry] = entry % 2 == 0 ? 4096 : 8192;
      work_out_confirmation(threshold);
      require(expected_order.size() == (runs + 1) / 2 && expected_order[0] == last && expected_held_list.size() == 1 &&
              expected_upset && expected_limit && expected_entry == 336 && expected_pass == last &&
              expected_confirmations == runs,
              "held at the run limit: worked out as the lifted pass held and reported after the limit");
      confirmation_case("held at the run limit", threshold);
    endtask

`ifndef NETLIST_SIM
    // accesses in the first clock after each domain's reset ends
    localparam longint NO_REQUEST = 64'h7FFF_FFFF_FFFF_FFFF;

    // a frame whose cs_n falls in the first ctrl_clk cycle after the board reset, or one cycle earlier
    int ctrl_release_edges = -1;

    task automatic ctrl_release_trial(int cycles_early);
      logic [31:0] data;
      logic [31:0] value;
      int edges;
      value = 32'h2000 + cycles_early;
      reset_n = 0;
      wait_us(1);
      host_a.build(8'h57, THRESHOLD, value);
      host_a.request_bytes = 14;
      host_a.request_extra_bits = 0;
      @(posedge dut.ctrl_clk);
      #2;
      reset_n = 1;
      ctrl_probe.clear();
      if (cycles_early == 0) begin
        edges = 0;
        while (dut.resets.ctrl_rst) begin
          @(posedge dut.ctrl_clk);
          edges++;
          #1;
        end
        ctrl_release_edges = edges;
      end else begin
        repeat (ctrl_release_edges - cycles_early) @(posedge dut.ctrl_clk);
        #1;
      end
      host_a.request_pending = 1;
      wait (!host_a.request_pending);
      host_a.decode();
      check_value($sformatf("board reset: cs_n falls %0d ctrl_clk cycles after the reset ends", -cycles_early),
                  ctrl_probe.offset(), -cycles_early);
      if (cycles_early == 0)
        check(host_a.last_miso_ok && host_a.last_status == 8'h02,
              $sformatf("board reset: frame in the first cycle answered (status 0x%02h)", host_a.last_status));
      reg_read(THRESHOLD, data);
      if (cycles_early == 0)
        check_value("board reset: write in the first cycle takes effect", data, value);
      else
        check(data == value || data == 32'h1AB0,
              $sformatf("board reset: frame from the last reset cycle acts whole or not at all (THRESHOLD 0x%0h)",
                        data));
      reg_write(WATCHDOG_TIMEOUT, 32'hFFFF);
    endtask

    // a capture command aimed at the end of an fe_clk or sram_clk reset
    bit slot_check = 0;

    task automatic capture_release_trial(string label, bit fe_side, real delay_us, output longint offset);
      logic [31:0] capture_status;
      bit reached;
      bit met_reset;
      int words;
      words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      sram_a.clear_counts();
      sram_b.clear_counts();
      if (slot_check) begin
        clear_probes();
        scramble_capture(words);
      end
      reg_write(IRQ_STATUS, 32'hF);

      // the fe_clk reset ends 128 fe_clk cycles after the clock returns, the sram_clk reset just after the lock
      if (fe_side) begin
        fe_running = 0;
        wait_us(3);
      end else begin
        pll_unlock = 1;
        wait_us(1);
      end
      fe_probe.clear();
      sram_probe.clear();
      fork
        begin
          wait_us(delay_us);
          if (fe_side)
            fe_running = 1;
          else
            pll_unlock = 0;
        end
      join_none
      reg_write(COMMAND, COMMAND_CAPTURE);
      wait_us(delay_us + 10.0 - 22.6);
      offset = fe_side ? fe_probe.offset() : sram_probe.offset();
      met_reset = fe_side ? fe_probe.met_reset : sram_probe.met_reset;
      note($sformatf("%s: capture request %0s cycles after the reset ends", label,
                     offset == NO_REQUEST ? "none" : $sformatf("%0d", offset)));

      // taken, or ended at once with nothing written
      reg_read(CAPTURE_STATUS, capture_status);
      if (!met_reset && offset >= 0 && offset < NO_REQUEST) begin
        check(capture_status[1:0] == 1, $sformatf("%s: request after the reset is taken (CAPTURE_STATUS 0x%0h)",
                                                  label, capture_status));
        front_end.schedule_pps(longint'(setting["pps_lead_edges"]));
        capture_pps_edge = front_end.pps_edge;
        wait_capture_end(words, capture_status);
        check(capture_status == 32'h7, $sformatf("%s: capture complete (CAPTURE_STATUS 0x%0h)", label,
                                                 capture_status));
        expect_register($sformatf("%s: CAPTURE_COUNT", label), CAPTURE_COUNT, words);
        check_value($sformatf("%s: stored words differing from the model", label), compare_capture(0, words), 0);
        if (slot_check)
          check(probe_a.first_slot_cycle >= 0 && probe_a.first_write_cycle == probe_a.first_slot_cycle,
                $sformatf("%s: first write granted in the cycle its word reaches the slot (grant %0d, slot %0d)", label,
                          probe_a.first_write_cycle, probe_a.first_slot_cycle));
      end else begin
        wait_register(CAPTURE_STATUS, 32'h3, 32'h3, 100, 5, reached, capture_status);
        check(reached && !capture_status[2] && (capture_status[3] || capture_status[4]),
              $sformatf("%s: capture ends at once (CAPTURE_STATUS 0x%0h)", label, capture_status));
        expect_register($sformatf("%s: CAPTURE_COUNT", label), CAPTURE_COUNT, 0);
        wait_us(50);
        check_value($sformatf("%s: SRAM words written", label), sram_a.write_count + sram_b.write_count, 0);
      end
      reg_write(IRQ_STATUS, 32'hF);
    endtask

    // a result map read aimed at the first ctrl_clk cycle that sees the corr_clk domain out of reset
    task automatic map_release_trial(string label, int entry, real delay_us, output longint offset);
      logic [7:0] status;
      logic [31:0] data;
      bit response_ok;
      pll_unlock = 1;
      wait_us(1);
      map_probe.clear();
      fork
        begin
          wait_us(delay_us);
          pll_unlock = 0;
        end
      join_none
      port_read(0, RESULT_MAP + 4 * entry, status, data, response_ok);
      offset = map_probe.offset();
      note($sformatf("%s: map read %0s cycles after the reset is seen to end", label,
                     offset == NO_REQUEST ? "none" : $sformatf("%0d", offset)));
      if (offset >= 0 && offset < NO_REQUEST)
        check(response_ok && status == 8'h02 && data == model_entry_word(entry, 0),
              $sformatf("%s: read served with the kept entry (status 0x%02h, 0x%0h, expected 0x%0h)", label, status,
                        data, model_entry_word(entry, 0)));
      else
        check(response_ok && status == 8'h0A && data == 0,
              $sformatf("%s: read refused while in reset (status 0x%02h, 0x%0h)", label, status, data));
      wait_us(5);
    endtask

    // steps the moment the clock or lock returns across the request, until the wanted offsets are seen
    int offsets_seen [longint];
    real boundary_ns;

    task automatic release_scan(string label, int kind, real first_us, real last_us, real step_ns,
                                longint wanted [$]);
      longint offset;
      int found;
      real last_request_us;
      offsets_seen.delete();
      boundary_ns = -1.0;
      last_request_us = -1.0;
      for (real delay_us = first_us; delay_us <= last_us + 1.0e-6; delay_us += step_ns / MICROSECOND) begin
        string trial;
        trial = $sformatf("%s at %0.4f us", label, delay_us);
        case (kind)
          0: capture_release_trial(trial, 1, delay_us, offset);
          1: capture_release_trial(trial, 0, delay_us, offset);
          default: map_release_trial(trial, integer_setting("map_entry"), delay_us, offset);
        endcase
        offsets_seen[offset] = 1;
        if (offset != NO_REQUEST)
          last_request_us = delay_us;
        else if (last_request_us >= 0.0 && boundary_ns < 0.0)
          boundary_ns = (delay_us - last_request_us) * MICROSECOND;
        found = 0;
        foreach (wanted[index])
          if (offsets_seen.exists(wanted[index]))
            found++;
        if (found == wanted.size() && (wanted.size() > 0 || boundary_ns >= 0.0))
          break;
      end
    endtask

    function automatic string offsets_text();
      string text;
      text = "";
      foreach (offsets_seen[offset])
        text = {text, text == "" ? "" : " ", offset == NO_REQUEST ? "none" : $sformatf("%0d", offset)};
      return text;
    endfunction

    task automatic scenario_reset_release();
      bit finished;
      bit reached;
      int long_words;
      int short_words;
      power_up(0);
      ctrl_release_trial(0);
      ctrl_release_trial(1);
      configure();
      build_signal();
      long_words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      short_words = integer_setting("short_capture_words");
      set_register(CAPTURE_WORDS, short_words);
      register_addresses.push_back(CAPTURE_WORDS);
      register_values.push_back(short_words);

      // fe_clk reset by the clock loss; the control block sends no arm before it sees the loss clear
      release_scan("fe_clk loss", 0, setting["fe_scan_first_us"], setting["fe_scan_last_us"], 1000.0 / 40.92 / 2.0,
                   '{});
      check(boundary_ns > 0.0 && boundary_ns < 1000.0 / 40.92,
            $sformatf("fe_clk loss: the last arm sent and the first one ended at once lie %0.1f ns apart (seen %s)",
                      boundary_ns, offsets_text()));

      // sram_clk reset by the lock loss
      release_scan("lock loss", 1, setting["sram_scan_first_us"], setting["sram_scan_last_us"], 1000.0 / 120.0 / 4.0,
                   '{0, -1});
      check(offsets_seen.exists(0), $sformatf("lock loss: a capture request in the first sram_clk cycle after the reset (seen %s)",
                                              offsets_text()));
      check(offsets_seen.exists(-1), $sformatf("lock loss: a capture request in the last sram_clk cycle of the reset (seen %s)",
                                               offsets_text()));

      // the result map behind the corr_clk reset, read as soon as the control block sees the reset end
      set_register(CAPTURE_WORDS, long_words);
      register_addresses.push_back(CAPTURE_WORDS);
      register_values.push_back(long_words);
      full_capture("long capture", 0);
      run_search("search", finished);
      if (!finished)
        return;
      compare_search("search");
      release_scan("lock loss map read", 2, setting["map_scan_first_us"], setting["map_scan_last_us"], 5.0, '{});
      check(boundary_ns > 0.0 && boundary_ns < 20.0,
            $sformatf("lock loss: the last map read served and the first one refused lie %0.1f ns apart (seen %s)",
                      boundary_ns, offsets_text()));
    endtask
`endif

    // the default timeout with the real millisecond tick, counted from the board reset
    task automatic scenario_watchdog_default();
      logic [31:0] data;
      logic [7:0] status;
      bit response_ok;
      real tick_us;
      real timeout_us;
      real elapsed_us;
      check_value("WATCHDOG_TICK of this build", WATCHDOG_TICK, 50000);
      power_up(1);
      expect_register("WATCHDOG_TIMEOUT reset value", WATCHDOG_TIMEOUT, 1000);
      read_status(data);
      check(!data[STATUS_OWNER_B] && !irq_b, $sformatf("port A owns the engine after reset (STATUS 0x%0h)", data));
      // timed in real milliseconds, so that a build with a shortened tick fails here
      tick_us = 1000.0;
      timeout_us = 1000.0 * tick_us;

      // no key is written, so the watchdog expires once from the reset
      for (int step = 1; step <= 11 && !irq_b; step++) begin
        wait_irq(1, 100.0 * tick_us, elapsed_us);
        note($sformatf("%0.0f ms after reset, irq_b %0d", ($realtime - reset_released) / MILLISECOND, irq_b));
      end
      elapsed_us = ($realtime - reset_released) / MICROSECOND;
      check(irq_b && elapsed_us > timeout_us - tick_us && elapsed_us < timeout_us + tick_us,
            $sformatf("irq_b raised %0.1f us after reset, default timeout %0.1f us", elapsed_us, timeout_us));
      check(!irq_a, "irq_a low after the default timeout");
      owner_port = 1;
      read_status(data);
      check(data[STATUS_OWNER_B], $sformatf("STATUS shows port B as owner (0x%0h)", data));
      reg_read(IRQ_STATUS, data);
      check(data[2], $sformatf("IRQ_STATUS failover set (0x%0h)", data));
      port_read(0, ID, status, data, response_ok);
      check(response_ok && status == 8'h04 && data == 0,
            $sformatf("port A gets the not-owner status (0x%02h, 0x%0h)", status, data));
      expect_register("port B reads the timeout", WATCHDOG_TIMEOUT, 1000);
    endtask


`ifndef NETLIST_SIM
    // code RAM scrubbing

    task automatic scenario_scrub_code();
      bit finished;
      int resting;
      int single_address;
      int double_address;
      int single_bit;
      int first_bit;
      int second_bit;
      longint walk_clocks;
      logic [38:0] single_original;
      logic [38:0] double_original;
      logic [38:0] double_mask;
      logic [31:0] earlier;
      logic [31:0] data;
      power_up(0);
      configure();
      build_signal();
      full_capture("capture", 0);
      run_search("first search", finished);
      if (!finished)
        return;
      compare_search("first search");
      check(dut.core.code_ready, "code ready after the first search");
      reg_read(ECC_CODE_RAM, earlier);

      // two words away from the one resting under the replica's port
      resting = int'(dut.core.correlator.front.code_memory.address);
      do
        single_address = int'(next_random() % CODE_RAM_WORDS);
      while (single_address == resting);
      do
        double_address = int'(next_random() % CODE_RAM_WORDS);
      while (double_address == resting || double_address == single_address);
      single_bit = int'(next_random() % 39);
      first_bit = int'(next_random() % 39);
      do
        second_bit = int'(next_random() % 39);
      while (second_bit == first_bit);
      double_mask = (39'd1 << first_bit) | (39'd1 << second_bit);

      // flipped between clocks, while the scrub port is on neither word
      do
        @(negedge dut.corr_clk);
      while (int'(dut.core.correlator.front.code_memory.scrub_address) == single_address ||
             int'(dut.core.correlator.front.code_memory.scrub_address) == double_address);
      single_original = code_word(single_address);
      double_original = code_word(double_address);
      set_code_word(single_address, single_original ^ (39'd1 << single_bit));
      set_code_word(double_address, double_original ^ double_mask);
      watch_code_word(0, single_address, single_original ^ (39'd1 << single_bit));
      watch_code_word(1, double_address, double_original ^ double_mask);
      note($sformatf("code RAM word %0d flipped at bit %0d, word %0d at bits %0d and %0d (replica port on word %0d)",
                     single_address, single_bit, double_address, first_bit, second_bit, resting));

      // a walk reads each of the 320 words once, one every 256 clocks
      walk_clocks = 256 * CODE_RAM_WORDS;
      wait_us(setting["scrub_walks"] * real'(walk_clocks) / 75.0);
      check_value("single flip: word corrected in the code RAM", code_word(single_address), single_original);
      check_value("single flip: scrub reads of the upset word", upset_reads[0], 1);
      check_value("single flip: scrub write-backs", upset_write_backs[0], 1);
      check_value("double flip: word left as it is", code_word(double_address), double_original ^ double_mask);
      check_value("double flip: scrub write-backs", upset_write_backs[1], 0);
      check(upset_reads[1] >= int'($floor(setting["scrub_walks"])) && upset_reads[1] <= int'($ceil(setting["scrub_walks"])),
            $sformatf("double flip: read once a walk (%0d reads in %0.1f walks)", upset_reads[1], setting["scrub_walks"]));
      check(walk_interval_min[1] == walk_clocks && walk_interval_max[1] == walk_clocks,
            $sformatf("double flip: read every %0d clocks (%0d to %0d)", walk_clocks, walk_interval_min[1],
                      walk_interval_max[1]));

      // the counter read half a walk away from the next read of the upset word
      wait (corr_cycle >= upset_read_cycle[1] + walk_clocks / 2);
      reg_read(ECC_CODE_RAM, data);
      check_value("ECC_CODE_RAM corrected: the single flip counted once", data[15:0] - earlier[15:0], 1);
      check_value("ECC_CODE_RAM uncorrectable: the double flip counted on each scrub read", data[31:16] - earlier[31:16],
                  upset_reads[1]);

      // the next search loads the code afresh
      run_search("second search", finished);
      if (!finished)
        return;
      ecc_offset[ECC_CODE_RAM] = {16'(upset_reads[1]), 16'(upset_reads[0])};
      compare_search("second search");
      check_truth("second search");
      check_value("double flip: word rewritten by the code load", code_word(double_address), double_original);
    endtask

    // result map scrubbing and the clear across a board reset

    task automatic scenario_scrub_map();
      bit finished;
      int entry;
      int flipped_bit;
      int mismatches;
      longint walk_clocks;
      logic [103:0] original;
      logic [31:0] earlier;
      logic [31:0] data;
      power_up(0);
      configure();
      build_signal();
      full_capture("capture", 0);
      run_search("search", finished);
      if (!finished)
        return;
      compare_search("search");
      reg_read(ECC_RESULT_MAP, earlier);

      // flipped between clocks, while the scrub port is elsewhere
      entry = integer_setting("map_entry");
      flipped_bit = int'(next_random() % 104);
      do
        @(negedge dut.corr_clk);
      while (int'(dut.core.correlator.back.results.scrub_address) == entry);
      original = map_word(entry);
      check(original != '0, $sformatf("map entry %0d written by the search", entry));
      set_map_word(entry, original ^ (104'd1 << flipped_bit));
      map_upset_word = original ^ (104'd1 << flipped_bit);
      map_upset_reads = 0;
      map_upset_write_backs = 0;
      map_upset_entry = entry;
      note($sformatf("result map entry %0d flipped at bit %0d (scrub port on entry %0d)", entry, flipped_bit,
                     int'(dut.core.correlator.back.results.scrub_address)));

      // a walk reads each of the 512 entries once, one every 256 clocks
      walk_clocks = 256 * 512;
      wait_us(setting["scrub_walks"] * real'(walk_clocks) / 75.0);
      check(map_word(entry) == original, $sformatf("map entry corrected in the RAM (0x%026h, expected 0x%026h)",
                                                   map_word(entry), original));
      check_value("scrub reads of the upset entry", map_upset_reads, 1);
      check_value("scrub write-backs of the entry", map_upset_write_backs, 1);
      reg_read(ECC_RESULT_MAP, data);
      check_value("ECC_RESULT_MAP corrected: the flip counted once", data[15:0] - earlier[15:0], 1);
      check_value("ECC_RESULT_MAP uncorrectable", data[31:16] - earlier[31:16], 0);
      ecc_offset[ECC_RESULT_MAP] = data;

      // a host read finds the entry clean
      compare_entry(entry, mismatches);
      check_value("map words differing from the model after the scrub", mismatches, 0);
      map_upset_entry = -1;
    endtask

    task automatic scenario_map_clear_reset();
      bit finished;
      bit reached;
      int entry;
      int cut_entry;
      int dirty;
      int mismatches;
      logic [7:0] status;
      logic [31:0] data;
      bit response_ok;
      power_up(0);
      configure();
      build_signal();
      full_capture("first capture", 0);
      run_search("first search", finished);
      if (!finished)
        return;
      compare_search("first search");
      entry = integer_setting("map_entry");
      check(map_word(entry) != 0, $sformatf("map entry %0d written by the first search", entry));

      // the board reset lands while the second search's clear is short of the entry
      cut_entry = integer_setting("clear_cut_entry");
      reg_write(IRQ_STATUS, 32'hF);
      reg_write(COMMAND, COMMAND_SEARCH);
      for (int clocks = 0; clocks < 75000; clocks++) begin
        @(posedge dut.corr_clk);
        if (dut.core.correlator.back.results.clearing &&
            int'(dut.core.correlator.back.results.clear_entry) >= cut_entry)
          break;
      end
      require(dut.core.correlator.back.results.clearing, "second search starts the map clear");
      note($sformatf("board reset with the map cleared up to entry %0d",
                     int'(dut.core.correlator.back.results.clear_entry)));
      power_up(0);

      // reads after the reset see a whole cleared map
      for (int word = 0; word < 4; word++) begin
        port_read(0, RESULT_MAP + 4 * entry + word, status, data, response_ok);
        check(response_ok && status == 8'h02 && data == 0,
              $sformatf("entry %0d word %0d after the reset reads 0 (status 0x%02h, 0x%0h)", entry, word, status,
                        data));
      end
      port_read(0, RESULT_MAP + 2, status, data, response_ok);
      check(response_ok && status == 8'h02 && data == 0,
            $sformatf("entry 0 word 2 after the reset reads 0 (status 0x%02h, 0x%0h)", status, data));
      dirty = 0;
      for (int index = 0; index < 512; index++)
        if (map_word(index) != 0)
          dirty++;
      check_value("map entries left uncleared in the RAM", dirty, 0);
      check(!dut.core.correlator.back.results.clearing, "map clear finished after the reset");

      // a new capture and search fill the map as before
      configure();
      build_signal();
      full_capture("second capture", 0);
      run_search("search after the reset", finished);
      if (!finished)
        return;
      compare_search("search after the reset");
      check_truth("search after the reset");
    endtask

    // code RAM corrections counted but not yet sent when corr_clk is reset
    task automatic scenario_corr_counter_reset();
      bit finished;
      int resting;
      int address;
      int flipped_bit;
      logic [38:0] original;
      logic [15:0] counted;
      logic [31:0] earlier;
      logic [31:0] data;
      power_up(0);
      configure();
      build_signal();
      full_capture("capture", 0);
      run_search("first search", finished);
      if (!finished)
        return;
      compare_search("first search");
      check(dut.core.code_ready, "code ready after the first search");
      reg_read(ECC_CODE_RAM, earlier);

      // snapshots are held back, so the count is certain to be pending when the reset comes
      force dut.core.corr_status_link.busy = 1'b1;
      resting = int'(dut.core.correlator.front.code_memory.address);
      do
        address = int'(next_random() % CODE_RAM_WORDS);
      while (address == resting);
      flipped_bit = int'(next_random() % 39);
      do
        @(negedge dut.corr_clk);
      while (int'(dut.core.correlator.front.code_memory.scrub_address) == address);
      counted = dut.core.ecc_code_corrected;
      original = code_word(address);
      set_code_word(address, original ^ (39'd1 << flipped_bit));
      watch_code_word(0, address, original ^ (39'd1 << flipped_bit));
      note($sformatf("code RAM word %0d flipped at bit %0d", address, flipped_bit));
      wait_us(1.2 * real'(256 * CODE_RAM_WORDS) / 75.0);
      check_value("scrub reads of the upset word", upset_reads[0], 1);
      check_value("correction counted in corr_clk", dut.core.ecc_code_corrected - counted, 1);
      reg_read(ECC_CODE_RAM, data);
      check_value("correction not yet in ECC_CODE_RAM", data[15:0] - earlier[15:0], 0);

      reg_write(DOMAIN_RESET, 32'h4);
      wait_us(2);
      check(dut.core.corr_rst, "corr_clk in reset");
      reg_write(DOMAIN_RESET, 32'h0);
      wait_us(2);
      check(!dut.core.corr_rst && !dut.core.code_ready, "corr_clk out of reset with the code unloaded");
      release dut.core.corr_status_link.busy;
      wait_us(5);
      reg_read(ECC_CODE_RAM, data);
      check_value("ECC_CODE_RAM corrected: the pending correction kept through the reset",
                  data[15:0] - earlier[15:0], 1);
      check_value("ECC_CODE_RAM uncorrectable", data[31:16] - earlier[31:16], 0);

      // the next search loads the code again and counts on from the kept total
      run_search("second search", finished);
      if (!finished)
        return;
      ecc_offset[ECC_CODE_RAM] = 32'd1;
      compare_search("second search");
      check_truth("second search");
    endtask

    // sram arbitration

    real frame_us = -1.0;
    real pass_delay_us = -1.0;
    real command_delay_us = -1.0;
    real reset_latency_us = -1.0;

    function automatic int side_words(int side);
      int words;
      words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      return side == 0 ? (words + 1) / 2 : words / 2;
    endfunction

    function automatic void clear_probes();
      probe_a.clear();
      probe_b.clear();
      probe_a.expected_pass_words = side_words(0);
      probe_b.expected_pass_words = side_words(1);
    endfunction

    // words left from an earlier capture of the same signal would hide a lost write
    function automatic void scramble_capture(int words);
      for (int word = 0; word < words; word++)
        if (word[0])
          sram_b.memory[word >> 1] = ~36'(acq_model_capture_word(word));
        else
          sram_a.memory[word >> 1] = ~36'(acq_model_capture_word(word));
    endfunction

    function automatic int fifo_level(int side);
      return side == 0 ? int'(dut.core.replay_a_fifo.wr_level) : int'(dut.core.replay_b_fifo.wr_level);
    endfunction

    task automatic probe_checks(string label);
      check_value($sformatf("%s: words entering a replay fifo with no pass running", label),
                  probe_a.stale_words + probe_b.stale_words, 0);
      check_value($sformatf("%s: replay words out of address order or differing from the capture", label),
                  probe_a.order_errors + probe_b.order_errors, 0);
      check_value($sformatf("%s: replay fifo overflows", label), probe_a.overflows + probe_b.overflows, 0);
      check_value($sformatf("%s: reads at the pins that left no read in the issue register (%0d scrub reads)", label,
                            probe_a.scrub_reads + probe_b.scrub_reads),
                  probe_a.unmatched_reads + probe_b.unmatched_reads, 0);
      check(probe_a.max_total <= 510 && probe_b.max_total <= 510,
            $sformatf("%s: words in the fifo plus reads in flight at most 510 (A %0d, B %0d)", label, probe_a.max_total,
                      probe_b.max_total));
    endtask

    task automatic wait_search_end(string label, output bit finished);
      logic [31:0] data;
      real pass_us;
      real timeout_us;
      pass_us = real'(configured_register(CAPTURE_WORDS, 32'h400000)) * 7.0 / 4.0 / 75.0;
      timeout_us = real'(search_passes() + 4) * (3.0 * pass_us + 1500.0) + 4.0 * pass_limit_us();
      wait_register(STATUS, 32'h8, 32'h8, timeout_us, 100, finished, data);
      check(finished && !data[STATUS_SEARCHING], $sformatf("%s: search done (STATUS 0x%0h)", label, data));
    endtask

    task automatic abort_search();
      logic [31:0] data;
      bit reached;
      reg_write(COMMAND, COMMAND_ABORT);
      wait_register(STATUS, 32'h4, 32'h0, 2000, 20, reached, data);
      require(reached, $sformatf("abort ends the search (STATUS 0x%0h)", data));
      wait_us(5);
    endtask

    task automatic stall_check(string label);
      probe_a.max_level = 0;
      probe_b.max_level = 0;
      wait_us(setting["stall_after_us"]);
      stall_reader = 1;
      wait_us(setting["stall_us"]);
      // the specification bounds the words plus reads in flight by 510 (checked with max_total). How many
      // of the last requests that a level of CREDIT_LEVEL (504) allows are granted depends on the phase of
      // the reader's last take against the every-other-cycle requests and on scrub reads, so the fill ends
      // between 505 and 510: a stalled FIFO must pass the credit level and stay within the bound
      check(probe_a.max_level >= 505 && probe_a.max_level <= 510 && probe_b.max_level >= 505 && probe_b.max_level <= 510,
            $sformatf("%s: with the reader stalled both replay fifos fill past the credit level to at most 510 words (A %0d, B %0d)",
                      label, probe_a.max_level, probe_b.max_level));
      stall_reader = 0;
    endtask

    // credit at the end of a pass and at its limit
    task automatic credit_part();
      bit finished;
      realtime started;
      realtime sent;
      int left [2];
      clear_probes();
      reg_write(IRQ_STATUS, 32'hF);
      started = $realtime;
      reg_write(COMMAND, COMMAND_SEARCH);
      sent = $realtime;
      frame_us = (sent - started) / MICROSECOND;
      wait (probe_a.pass_starts > 0);
      pass_delay_us = (probe_a.pass_start_time - sent) / MICROSECOND;
      command_delay_us = (probe_a.command_time - sent) / MICROSECOND;
      note($sformatf("pass command at the SRAM %0.3f us and first replay read %0.3f us after the search command",
                     command_delay_us, pass_delay_us));
      stall_check("credit limit");

      // the last read returns with words still in the fifos
      wait (probe_a.pass_reads >= side_words(0) && probe_b.pass_reads >= side_words(1));
      repeat (12) @(posedge dut.sram_clk);
      left[0] = fifo_level(0);
      left[1] = fifo_level(1);
      check(left[0] >= 2 && left[1] >= 2,
            $sformatf("credit at pass end: words left in the fifos after the last read returned (A %0d, B %0d)", left[0],
                      left[1]));
      probe_a.drain_watch = 1;
      probe_b.drain_watch = 1;
      for (int step = 0; step < 400 && (fifo_level(0) != 0 || fifo_level(1) != 0); step++)
        wait_us(0.5);
      wait_us(1);
      probe_a.drain_watch = 0;
      probe_b.drain_watch = 0;
      check(fifo_level(0) == 0 && fifo_level(1) == 0 && probe_a.drain_rises + probe_b.drain_rises == 0 &&
            probe_a.drain_jumps + probe_b.drain_jumps == 0,
            $sformatf("credit at pass end: the level falls by one a word to 0 (A %0d, B %0d, rises %0d, jumps %0d)",
                      fifo_level(0), fifo_level(1), probe_a.drain_rises + probe_b.drain_rises,
                      probe_a.drain_jumps + probe_b.drain_jumps));
      check(probe_a.pops == longint'(probe_a.fifo_writes) && probe_b.pops == longint'(probe_b.fifo_writes),
            $sformatf("credit at pass end: words taken equal words written (A %0d of %0d, B %0d of %0d)", probe_a.pops,
                      probe_a.fifo_writes, probe_b.pops, probe_b.fifo_writes));

      // the confirmation pass follows
      wait (probe_a.pass_starts > 1);
      stall_check("next pass");
      wait_search_end("credit", finished);
      if (!finished)
        return;
      compare_search("credit");
      check_truth("credit");
      probe_a.close_pass();
      probe_b.close_pass();
      check(probe_a.complete_passes == 2 && probe_b.complete_passes == 2,
            $sformatf("credit: both passes delivered every word (A %0d, B %0d)", probe_a.complete_passes,
                      probe_b.complete_passes));
      probe_checks("credit");
    endtask

    // a corr_clk reset alone, aimed at the replay fifo fill so that a read is granted in its first cycle
    task automatic abort_in_flight_part();
      bit finished;
      bit hit;
      real offset_ns;
      string label;
      label = "abort in flight";
      hit = 0;
      offset_ns = 0.0;
      for (int trial = 0; trial < integer_setting("abort_trials") && !hit; trial++) begin
        realtime sent;
        clear_probes();
        reg_write(IRQ_STATUS, 32'hF);
        reg_write(COMMAND, COMMAND_SEARCH);
        sent = $realtime;
        #((pass_delay_us + setting["abort_into_pass_us"] - frame_us) * MICROSECOND + offset_ns);
        reg_write(DOMAIN_RESET, 32'h4);
        sent = $realtime;
        wait_us(setting["reset_us"]);
        reg_write(DOMAIN_RESET, 32'h0);
        reset_latency_us = (probe_a.reset_first_time - sent) / MICROSECOND;
        hit = (probe_a.grant_at_reset_start && probe_a.grants_before_reset >= 7) ||
              (probe_b.grant_at_reset_start && probe_b.grants_before_reset >= 7);
        note($sformatf("%s trial %0d: fifo reset %0.3f us after the frame, grant in its first cycle A %0d B %0d, grants in the 16 cycles before A %0d B %0d",
                       label, trial, reset_latency_us, probe_a.grant_at_reset_start, probe_b.grant_at_reset_start,
                       probe_a.grants_before_reset, probe_b.grants_before_reset));
        if (!hit) begin
          abort_search();
          offset_ns += setting["abort_step_ns"];
        end
      end
      check(hit, $sformatf("%s: a replay read granted in the first cycle of the replay fifo reset", label));
      if (!hit)
        return;

      // the sequencer repeats the pass after its time limit
      wait_search_end(label, finished);
      if (!finished)
        return;
      compare_search(label, 32'h8);
      probe_a.close_pass();
      probe_b.close_pass();
      check(probe_a.complete_passes == 2 && probe_b.complete_passes == 2,
            $sformatf("%s: the repeated pass and the confirmation delivered every word (A %0d, B %0d)", label,
                      probe_a.complete_passes, probe_b.complete_passes));
      probe_checks(label);
    endtask

    // a corr_clk reset alone whose fifo reset meets the pass command at the SRAM controllers
    task automatic command_in_reset_part();
      bit finished;
      bit hit;
      real offset_ns;
      longint lead;
      string label;
      label = "pass command in fifo reset";
      hit = 0;
      offset_ns = 0.0;
      for (int trial = 0; trial < integer_setting("command_trials") && !hit; trial++) begin
        clear_probes();
        reg_write(IRQ_STATUS, 32'hF);
        reg_write(COMMAND, COMMAND_SEARCH);
        #((command_delay_us - reset_latency_us - frame_us) * MICROSECOND + offset_ns);
        reg_write(DOMAIN_RESET, 32'h4);
        wait_us(setting["reset_us"]);
        reg_write(DOMAIN_RESET, 32'h0);
        lead = probe_a.command_cycle < 0 ? 64'h7FFF_FFFF_FFFF_FFFF : probe_a.reset_first_cycle - probe_a.command_cycle;
        note($sformatf("%s trial %0d: fifo reset %0s cycles after the pass command", label, trial,
                       probe_a.command_cycle < 0 ? "none" : $sformatf("%0d", lead)));
        hit = probe_a.command_cycle >= 0 && lead == 0 && probe_b.reset_first_cycle == probe_a.reset_first_cycle;
        if (!hit) begin
          abort_search();
          if (probe_a.command_cycle < 0)
            offset_ns += 100.0;
          else if (lead > 2 || lead < -2)
            offset_ns -= 1000.0 / 120.0 * real'(lead);
          else
            offset_ns -= 0.5 * 1000.0 / 120.0 * real'(lead) + 1.0;
        end
      end
      check(hit, $sformatf("%s: the replay fifo reset begins in the cycle of the pass command", label));
      if (!hit)
        return;

      // the command is dropped, well before the pass time limit
      wait_us(50);
      check_value($sformatf("%s: replay reads at the pins", label), probe_a.reads_at_pins + probe_b.reads_at_pins, 0);
      check_value($sformatf("%s: words written into the replay fifos", label), probe_a.fifo_writes + probe_b.fifo_writes, 0);
      check(fifo_level(0) == 0 && fifo_level(1) == 0 && !dut.core.replay_a_fifo.wr_in_reset &&
            !dut.core.replay_b_fifo.wr_in_reset,
            $sformatf("%s: both fifos empty after their reset (levels %0d, %0d)", label, fifo_level(0), fifo_level(1)));

      wait_search_end(label, finished);
      if (!finished)
        return;
      compare_search(label, 32'h8);
      probe_checks(label);
    endtask

    // a host abort with reads in flight, and a capture as soon as the host can send one
    task automatic capture_after_abort_part();
      logic [31:0] capture_status;
      logic [31:0] data;
      bit reached;
      int words;
      string label;
      label = "capture after pass abort";
      words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      clear_probes();
      reg_write(IRQ_STATUS, 32'hF);
      reg_write(COMMAND, COMMAND_SEARCH);
      #((pass_delay_us + setting["capture_abort_into_pass_us"] - frame_us) * MICROSECOND);
      reg_write(COMMAND, COMMAND_ABORT);
      sram_a.clear_counts();
      sram_b.clear_counts();
      scramble_capture(words);
      reg_write(COMMAND, COMMAND_CAPTURE);
      probe_a.watch();
      probe_b.watch();
      check(probe_a.pass_starts == 1 && probe_a.complete_passes == 0 && probe_b.complete_passes == 0 &&
            probe_a.reset_first_cycle >= 0,
            $sformatf("%s: the abort cut the pass (%0d of %0d words)", label, probe_a.pass_words, side_words(0)));
      wait_register(CAPTURE_STATUS, 32'h3, 32'h1, 100, 5, reached, data);
      require(reached, $sformatf("%s: capture armed (CAPTURE_STATUS 0x%0h)", label, data));
      front_end.schedule_pps(longint'(setting["pps_lead_edges"]));
      capture_pps_edge = front_end.pps_edge;
      wait_capture_end(words, capture_status);
      check(capture_status == 32'h7, $sformatf("%s: capture complete (CAPTURE_STATUS 0x%0h)", label, capture_status));
      expect_register($sformatf("%s: CAPTURE_COUNT", label), CAPTURE_COUNT, words);
      check_value($sformatf("%s: stored words differing from the model", label), compare_capture(0, words), 0);
      check(probe_a.first_write_cycle > probe_a.reset_first_cycle && probe_b.first_write_cycle > probe_b.reset_first_cycle,
            $sformatf("%s: the capture begins after the replay fifo reset", label));
      check_value($sformatf("%s: replay reads granted after the capture command", label),
                  probe_a.reads_since_watch + probe_b.reads_since_watch, 0);
      check_value($sformatf("%s: words entering a replay fifo with no pass running", label),
                  probe_a.stale_words + probe_b.stale_words, 0);
      reg_write(IRQ_STATUS, 32'hF);
    endtask

    // the last capture write before an sram_clk reset, which lands all the same
    task automatic held_write_part();
      bit seen [5];
      int correction;
      int seen_count;
      string label;
      label = "held write";
      correction = 0;
      seen = '{default: 0};
      seen_count = 0;
      for (int trial = 0; trial < integer_setting("held_trials") && seen_count < 4; trial++) begin
        logic [31:0] capture_status;
        logic [31:0] data;
        int target;
        int writes;
        int last_side;
        int last_address;
        int late_writes;
        longint last_grant;
        longint reset_cycle;
        longint k;
        target = 1;
        while (seen[target])
          target++;
        clear_probes();
        scramble_capture(int'(configured_register(CAPTURE_WORDS, 32'h400000)));
        start_capture();
        wait_words(integer_setting("held_after_words"));

        // the sram_clk reset follows the lock loss by four clocks, aimed at the next grant on the other side
        writes = probe_a.writes_at_pins + probe_b.writes_at_pins;
        wait (probe_a.writes_at_pins + probe_b.writes_at_pins > writes);
        repeat (35 + target + correction) @(posedge dut.sram_clk);
        #1;
        pll_unlock = 1;
        wait_capture_end(int'(configured_register(CAPTURE_WORDS, 32'h400000)), capture_status);

        reset_cycle = probe_a.domain_reset_cycle;
        last_grant = -1;
        late_writes = 0;
        for (int side = 0; side < 2; side++)
          for (int index = 0; index < (side == 0 ? probe_a.pin_writes.size() : probe_b.pin_writes.size()); index++) begin
            longint granted;
            int address;
            granted = side == 0 ? probe_a.pin_writes[index].cycle : probe_b.pin_writes[index].cycle;
            address = side == 0 ? probe_a.pin_writes[index].address : probe_b.pin_writes[index].address;
            if (granted >= reset_cycle)
              late_writes++;
            else if (granted > last_grant) begin
              last_grant = granted;
              last_side = side;
              last_address = address;
            end
          end
        k = reset_cycle - last_grant;
        note($sformatf("%s trial %0d: sram_clk reset %0d cycles after the grant of word %0d", label, trial, k,
                       2 * last_address + last_side));
        check(last_grant >= 0 && reset_cycle > last_grant, $sformatf("%s trial %0d: a write granted before the reset", label, trial));
        if (last_grant >= 0) begin
          check_value($sformatf("%s: word %0d at its address after a reset %0d cycles after its grant", label,
                                2 * last_address + last_side, k),
                      stored_word(2 * last_address + last_side), 36'(acq_model_capture_word(2 * last_address + last_side)));
          check_value($sformatf("%s: words up to the held one differing from the model", label),
                      compare_capture(0, 2 * last_address + last_side + 1), 0);
        end
        check_value($sformatf("%s: writes at the pins granted in or after the first reset cycle", label), late_writes, 0);
        check_value($sformatf("%s: replay words returned", label), probe_a.fifo_writes + probe_b.fifo_writes, 0);
        check(capture_status[4] && !capture_status[2],
              $sformatf("%s: capture ended by the reset (CAPTURE_STATUS 0x%0h)", label, capture_status));
        read_status(data);
        check(!data[STATUS_CAPTURE_VALID], $sformatf("%s: capture-valid cleared (STATUS 0x%0h)", label, data));
        pll_unlock = 0;
        wait_us(10);
        reg_write(IRQ_STATUS, 32'hF);

        if (k >= 1 && k <= 4 && !seen[k]) begin
          seen[k] = 1;
          seen_count++;
        end
        if (k > 0 && k < 40)
          correction += target - int'(k);
      end
      check(seen_count == 4, $sformatf("%s: a reset in each of the 4 cycles from grant to landing (%0d%0d%0d%0d)", label,
                                       seen[1], seen[2], seen[3], seen[4]));
    endtask

    task automatic scenario_sram_directed();
      int long_words;
      int short_words;
      power_up(0);
      configure();
      build_signal();
      long_words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      full_capture("long capture", 1);
      credit_part();
      abort_in_flight_part();
      command_in_reset_part();

      // short captures from here on
      short_words = integer_setting("short_capture_words");
      set_register(CAPTURE_WORDS, short_words);
      register_addresses.push_back(CAPTURE_WORDS);
      register_values.push_back(short_words);
      capture_after_abort_part();
      held_write_part();

      // a capture command in the first sram_clk cycle after the reset
      slot_check = 1;
      release_scan("lock loss", 1, setting["sram_scan_first_us"], setting["sram_scan_last_us"], 1000.0 / 120.0 / 4.0,
                   '{0});
      check(offsets_seen.exists(0), $sformatf("lock loss: a capture request in the first sram_clk cycle after the reset (seen %s)",
                                              offsets_text()));
    endtask

    // CAPTURE_COUNT after an sram_clk reset swept across the capture write grants

    task automatic reset_count_trial(int trial, real offset_ns, output bit counted, output real grant_lead_ns);
      logic [31:0] capture_status;
      logic [31:0] count;
      logic [31:0] interrupts;
      realtime command_end;
      realtime reset_end;
      real frame_ns;
      real lead_ns;
      real done_us;
      real status_us;
      real waited_us;
      int seen;
      int words;
      string label;
      label = $sformatf("reset count trial %0d", trial);
      words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      scramble_capture(words);
      sram_a.clear_counts();
      sram_b.clear_counts();
      reg_write(IRQ_STATUS, 32'hF);

      // the command frame starts on an fe_clk edge, so that the pps and the writes keep their place
      @(posedge fe_clk);
      reg_write(COMMAND, COMMAND_CAPTURE);
      command_end = select_rise_time;
      frame_ns = select_rise_time - select_fall_time;
      front_end.pps_edge = select_rise_edge + longint'(setting["count_pps_samples"]);
      capture_pps_edge = front_end.pps_edge;

      // the reset frame ends the chosen time after the command frame
      lead_ns = command_end + setting["count_reset_after_us"] * MICROSECOND + offset_ns - frame_ns - $realtime;
      require(lead_ns >= 0.0, $sformatf("%s: reset frame can end %0.3f us after the command frame", label,
                                        setting["count_reset_after_us"] + offset_ns / MICROSECOND));
      if (lead_ns > 0.0)
        #(lead_ns);
      reg_write(DOMAIN_RESET, 32'h2);
      reset_end = select_rise_time;

      wait_irq(owner_port, 200, waited_us);
      done_us = irq_rise_time > reset_end ? (irq_rise_time - reset_end) / MICROSECOND : -1.0;
      status_us = capture_done_time > reset_end ? (capture_done_time - reset_end) / MICROSECOND : -1.0;
      reg_write(DOMAIN_RESET, 32'h0);
      reg_read(CAPTURE_STATUS, capture_status);
      reg_read(CAPTURE_COUNT, count);
      reg_read(IRQ_STATUS, interrupts);
      seen = int'(sram_a.write_count + sram_b.write_count);

      note($sformatf("%s: reset frame %0.3f us after the command frame, %0d writes seen, CAPTURE_COUNT %0d, CAPTURE_STATUS 0x%0h, irq_a %0.3f us after the reset frame",
                     label, (reset_end - command_end) / MICROSECOND, seen, count, capture_status, done_us));
      note($sformatf("%s: last write grant edge %0.1f ns and sram_clk reset %0.1f ns from the reset frame's cs_n edge",
                     label, last_write_grant_time - reset_end, sram_reset_time - reset_end));

      // early end by DOMAIN_RESET bit 1, interface Commands
      check(status_us >= setting["count_done_min_us"] && status_us <= setting["count_done_max_us"],
            $sformatf("%s: CAPTURE_STATUS done %0.4f us after the reset frame's cs_n edge (%0.3f to %0.3f us)", label,
                      status_us, setting["count_done_min_us"], setting["count_done_max_us"]));
      check(done_us >= setting["count_irq_min_us"] && done_us <= setting["count_irq_max_us"],
            $sformatf("%s: irq_a high %0.4f us after the reset frame's cs_n edge (%0.3f to %0.3f us)", label,
                      done_us, setting["count_irq_min_us"], setting["count_irq_max_us"]));

      check(waited_us >= 0.0 && done_us >= 0.0 && interrupts[1],
            $sformatf("%s: capture done interrupt after the reset frame (IRQ_STATUS 0x%0h)", label, interrupts));
      check(seen > 0 && seen < words, $sformatf("%s: the reset lands in mid-capture (%0d of %0d words)", label, seen,
                                                words));
      check_value($sformatf("%s: CAPTURE_STATUS", label), capture_status, 32'h13);
      check_value($sformatf("%s: CAPTURE_COUNT against the %0d writes seen at the SRAMs", label, seen), count, seen);
      check(sram_a.write_count == (seen + 1) / 2 && sram_b.write_count == seen / 2 &&
            sram_a.highest_written == int'(sram_a.write_count) - 1 &&
            sram_b.highest_written == int'(sram_b.write_count) - 1,
            $sformatf("%s: one write an address, in order (A %0d up to %0d, B %0d up to %0d)", label,
                      sram_a.write_count, sram_a.highest_written, sram_b.write_count, sram_b.highest_written));
      check_value($sformatf("%s: words written differing from the model", label), compare_capture(0, seen), 0);
      counted = count == seen;
      grant_lead_ns = sram_reset_time - last_write_grant_time;

      wait_us(5);
      reg_write(IRQ_STATUS, 32'hF);
    endtask

    task automatic scenario_sram_reset_count();
      int trials;
      int counted_trials;
      real closest_ns;
      power_up(0);
      configure();
      build_signal();
      trials = integer_setting("count_trials");
      counted_trials = 0;
      closest_ns = 1.0e9;
      for (int trial = 0; trial < trials; trial++) begin
        bit counted;
        real grant_lead_ns;
        reset_count_trial(trial, real'(trial) * setting["count_step_ns"], counted, grant_lead_ns);
        counted_trials += int'(counted);
        if (grant_lead_ns > 0.0 && grant_lead_ns < closest_ns)
          closest_ns = grant_lead_ns;
      end

      // a sweep that never brings a grant close to the reset proves nothing
      check(closest_ns <= 10.0 * 1000.0 / 120.0,
            $sformatf("reset count: a write granted within 10 sram_clk cycles before the reset (closest %0.1f ns)",
                      closest_ns));
      check(trials > 0 && counted_trials == trials,
            $sformatf("reset count: CAPTURE_COUNT equals the writes seen in %0d of %0d trials", counted_trials,
                      trials));
    endtask

    // port A frames at the host limits of the SPI frame table

    // The testbench pins have no pad, route or board delay, so the input spread and the device setup and
    // hold are absent, and miso is judged against the part of its budget in ctrl_clk periods. That part is
    // 2 to 3 periods, the third being the synchronizer's uncertainty.

    function automatic void shaped_frame_bytes(int offset, logic [7:0] command, int address, logic [31:0] data);
      host_a.build(command, address, data);
      for (int index = 0; index < 14; index++)
        host_a.shaped_sent[offset + index] = host_a.sent[index];
    endfunction

    // a value whose read response ends in a 1, so that miso must fall after the rising cs_n edge
    function automatic logic [31:0] value_ending_high(logic [31:0] mask);
      logic [7:0] response [16];
      logic [31:0] value;
      value = next_random() & mask;
      forever begin
        response[0] = 8'h02;
        response[1] = value[31:24];
        response[2] = value[23:16];
        response[3] = value[15:8];
        response[4] = value[7:0];
        if (crc8(response, 5) & 8'h01)
          return value;
        value = (value + 1) & mask;
      end
    endfunction

    int early_first_bits = 0;

    // A frame that starts the shortest cs_n high time and lead after another takes its first miso bit
    // 43.2 ns after the rising cs_n edge, before miso has to be low (44.0 to 70.4 ns at the pins, 40 to
    // 60 ns here), so that bit is counted and left out of the response check.
    task automatic shaped_write(string label, int address, logic [31:0] data, bit early_first_bit = 0);
      host_a.sck_high_at_end = 0;
      shaped_frame_bytes(0, 8'h57, address, data);
      host_a.shaped_transfer(14);
      if (early_first_bit) begin
        early_first_bits += int'(host_a.shaped_received[0][7]);
        host_a.shaped_received[0][7] = 1'b0;
      end
      host_a.shaped_decode();
      check(host_a.last_miso_ok && host_a.last_status == 8'h02,
            $sformatf("%s: write of 0x%04h answered with status 0x02 (0x%02h, response crc good %0d)", label,
                      address, host_a.last_status, host_a.last_miso_ok));
    endtask

    task automatic shaped_read(string label, int address, logic [31:0] expected);
      host_a.sck_high_at_end = 1;
      shaped_frame_bytes(0, 8'h52, address, 0);
      host_a.shaped_transfer(14);
      host_a.shaped_decode();
      check(host_a.last_miso_ok && host_a.last_status == 8'h02 && host_a.last_data == expected,
            $sformatf("%s: read of 0x%04h returns 0x%0h (0x%0h, status 0x%02h, response crc good %0d)", label,
                      address, expected, host_a.last_data, host_a.last_status, host_a.last_miso_ok));
      host_a.sck_high_at_end = 0;
    endtask

    task automatic scenario_spi_timing();
      logic [31:0] errors;
      int phases;
      power_up(0);
      host_a.period = setting["spi_period_ns"];
      host_a.high_time = setting["spi_high_ns"];
      host_a.setup_time = setting["spi_setup_ns"];
      host_a.hold_time = setting["spi_hold_ns"];
      host_a.lead_time = setting["spi_lead_ns"];
      host_a.lag_time = setting["spi_lag_ns"];
      note($sformatf("sck %0.3f MHz, high %0.1f ns, low %0.2f ns, mosi setup %0.1f and hold %0.1f ns, cs_n lead %0.1f and lag %0.1f ns, gap %0.1f ns",
                     1000.0 / host_a.period, host_a.high_time, host_a.period - host_a.high_time,
                     host_a.setup_time, host_a.hold_time, host_a.lead_time, host_a.lag_time,
                     setting["spi_gap_ns"]));
      miso_watch = 1;

      // Each round starts at its own phase of ctrl_clk, which the PLL stand-in keeps locked to osc_clk.
      // The bit period is not a whole number of ctrl_clk periods, so the edges of one frame walk through
      // every phase as well.
      phases = integer_setting("spi_phases");
      for (int phase = 0; phase < phases; phase++) begin
        logic [31:0] delay_value;
        logic [31:0] pattern_value;
        string label;
        label = $sformatf("phase %0d", phase);
        delay_value = value_ending_high(32'hFFFFFF);
        pattern_value = value_ending_high(32'hFFFFF);
        @(posedge osc_clk);
        #(0.37 + 20.0 * real'(phase) / real'(phases));

        // two frames at the shortest cs_n high time
        shaped_write(label, PRED_DELAY, delay_value);
        #(setting["spi_gap_ns"]);
        shaped_write(label, NH_PATTERN, pattern_value, 1);
        wait_us(1);
        shaped_read($sformatf("%s, first of two frames %0.1f ns apart", label, setting["spi_gap_ns"]), PRED_DELAY,
                    delay_value);
        wait_us(1);
        shaped_read($sformatf("%s, second of two frames %0.1f ns apart", label, setting["spi_gap_ns"]), NH_PATTERN,
                    pattern_value);
        wait_us(1);

        // the same two writes with cs_n kept low between them
        if (setting["spi_merged_gap_ns"] > 0.0) begin
          shaped_frame_bytes(0, 8'h57, PRED_DELAY, ~delay_value);
          host_a.shaped_transfer(14);
          #(setting["spi_merged_gap_ns"]);
          shaped_frame_bytes(0, 8'h57, NH_PATTERN, ~pattern_value);
          host_a.shaped_transfer(14);
        end else begin
          shaped_frame_bytes(0, 8'h57, PRED_DELAY, ~delay_value);
          shaped_frame_bytes(14, 8'h57, NH_PATTERN, ~pattern_value);
          host_a.shaped_transfer(28);
        end
        wait_us(1);
        shaped_read($sformatf("%s, merged frames lost", label), PRED_DELAY, delay_value);
        wait_us(1);
        shaped_read($sformatf("%s, merged frames lost", label), NH_PATTERN, pattern_value);
        wait_us(1);
        reg_read(SPI_ERRORS, errors);
        check_value($sformatf("%s: SPI_ERRORS with one frame error for each merged pair so far", label), errors,
                    32'((phase + 1) << 8));
        wait_us(1);
      end
      miso_watch = 0;
      note($sformatf("the second frame of a pair took a first miso bit of 1 in %0d of %0d pairs", early_first_bits,
                     phases));

      check(miso_changes[0] > 0 && miso_outside[0] == 0,
            $sformatf("miso changes %0.1f to %0.1f ns after a falling sck edge: %0d changes, %0.3f to %0.3f ns, %0d outside",
                      setting["spi_miso_min_ns"], setting["spi_miso_max_ns"], miso_changes[0], miso_delay_min[0],
                      miso_delay_max[0], miso_outside[0]));
      check(miso_changes[1] >= 4 * phases && miso_outside[1] == 0 && miso_not_low == 0,
            $sformatf("miso low %0.1f to %0.1f ns after a rising cs_n edge: %0d falls, %0.3f to %0.3f ns, %0d outside, %0d still high",
                      setting["spi_miso_min_ns"], setting["spi_miso_max_ns"], miso_changes[1], miso_delay_min[1],
                      miso_delay_max[1], miso_outside[1], miso_not_low));
    endtask

    // sram scrubbing

    function automatic int scrub_walk_clocks(int side);
      return side_words(side) * SCRUB_INTERVAL;
    endfunction

    function automatic logic [35:0] array_word(int side, int address);
      return side == 0 ? sram_a.memory[address] : sram_b.memory[address];
    endfunction

    function automatic logic [35:0] capture_word(int side, int address);
      return 36'(acq_model_capture_word(2 * address + side));
    endfunction

    function automatic void flip_array(int side, int address, logic [35:0] mask);
      if (side == 0)
        sram_a.flip(address, mask);
      else
        sram_b.flip(address, mask);
      note($sformatf("sram %s address %0d flipped by 0x%09h", side == 0 ? "A" : "B", address, mask));
    endfunction

    function automatic void clear_scrub_probes();
      scrub_a.clear();
      scrub_b.clear();
    endfunction

    function automatic longint sram_cycle();
      return scrub_a.cycle;
    endfunction

    function automatic int scrub_count(int side, int kind, longint first = 0, longint last = NEVER, int address = -1);
      return side == 0 ? scrub_a.count(kind, first, last, address) : scrub_b.count(kind, first, last, address);
    endfunction

    // the grant cycle and address of the first (or latest) access of one kind in a range, cycle -1 if none
    function automatic void scrub_find(int side, int kind, longint first, longint last, int address, bit latest,
                                       output longint cycle, output int found_address);
      int index;
      index = side == 0 ? scrub_a.find(kind, first, last, address, latest) : scrub_b.find(kind, first, last, address, latest);
      cycle = -1;
      found_address = -1;
      if (index >= 0) begin
        cycle = side == 0 ? scrub_a.accesses[index].cycle : scrub_b.accesses[index].cycle;
        found_address = side == 0 ? scrub_a.accesses[index].address : scrub_b.accesses[index].address;
      end
    endfunction

    function automatic int latest_scrub_address(int side);
      longint cycle;
      int address;
      scrub_find(side, SCRUB_READ, 0, NEVER, -1, 1, cycle, address);
      return address;
    endfunction

    // waits for an access of one kind to one address granted at or after a cycle; returns its grant cycle
    // or -1
    task automatic wait_scrub_event(int side, int kind, int address, longint after, real timeout_us, output longint cycle);
      realtime deadline;
      int found_address;
      deadline = $realtime + timeout_us * MICROSECOND;
      cycle = -1;
      while (cycle < 0 && $realtime < deadline) begin
        @(negedge dut.sram_clk);
        scrub_find(side, kind, after, NEVER, address, 0, cycle, found_address);
      end
    endtask

    task automatic wait_sram_cycle(longint cycle);
      while (sram_cycle() < cycle)
        @(negedge dut.sram_clk);
    endtask

    // the sram models wait out their output delays after each clock edge and miss any edge that comes
    // meanwhile, so sram_clk is slowed just after an edge and sped up only late in a slow cycle
    task automatic set_sram_stretch(real value);
      @(negedge dut.sram_clk);
      if (value < sram_stretch)
        #(0.99 * 1000.0 / 120.0 * sram_stretch);
      else
        #0.5;
      sram_stretch = value;
    endtask

    function automatic longint last_capture_write();
      longint cycle [2];
      int address;
      scrub_find(0, CAPTURE_WRITE, 0, NEVER, -1, 1, cycle[0], address);
      scrub_find(1, CAPTURE_WRITE, 0, NEVER, -1, 1, cycle[1], address);
      return cycle[0] > cycle[1] ? cycle[0] : cycle[1];
    endfunction

    task automatic read_ecc(output logic [31:0] counts [2]);
      reg_read(ECC_SRAM_A, counts[0]);
      reg_read(ECC_SRAM_B, counts[1]);
    endtask

    // capture with its status checked, the scrub probes cleared just before its command
    realtime command_sent;
    real command_latency_ns;

    task automatic scrub_capture(string label, output bit complete);
      logic [31:0] capture_status;
      logic [31:0] data;
      bit reached;
      clear_scrub_probes();
      sram_a.clear_counts();
      sram_b.clear_counts();
      reg_write(IRQ_STATUS, 32'hF);
      command_sent = $realtime;
      reg_write(COMMAND, COMMAND_CAPTURE);
      wait_register(CAPTURE_STATUS, 32'h3, 32'h1, 100, 5, reached, data);
      require(reached, $sformatf("%s: capture armed (CAPTURE_STATUS 0x%0h)", label, data));
      front_end.schedule_pps(longint'(setting["pps_lead_edges"]));
      capture_pps_edge = front_end.pps_edge;
      wait_capture_end(int'(configured_register(CAPTURE_WORDS, 32'h400000)), capture_status);
      complete = capture_status == 32'h7;
      check(complete, $sformatf("%s: capture complete (CAPTURE_STATUS 0x%0h)", label, capture_status));
      reg_write(IRQ_STATUS, 32'hF);
    endtask

    // after a complete capture: no scrub read from its third cycle to c + 9 for a last write in cycle c,
    // then word 0 first
    task automatic pause_checks(string label);
      longint begun;
      longint last_write;
      longint first_cycle [2];
      int first_address [2];
      begun = scrub_a.capture_first_cycle;
      last_write = last_capture_write();
      wait_sram_cycle(last_write + 10 + 2 * SCRUB_INTERVAL);
      for (int side = 0; side < 2; side++)
        scrub_find(side, SCRUB_READ, begun + 2, NEVER, -1, 0, first_cycle[side], first_address[side]);
      check(begun >= 0 && last_write > begun, $sformatf("%s: capture seen at the pins (first cycle %0d, last write %0d)",
                                                       label, begun, last_write));
      check_value($sformatf("%s: scrub reads granted from the third capture cycle to c + 9", label),
                  scrub_count(0, SCRUB_READ, begun + 2, last_write + 9) + scrub_count(1, SCRUB_READ, begun + 2, last_write + 9), 0);
      for (int side = 0; side < 2; side++) begin
        check(first_cycle[side] >= last_write + 10 && first_address[side] == 0,
              $sformatf("%s: first scrub read of SRAM %s after the capture at c + %0d, address %0d", label,
                        side == 0 ? "A" : "B", first_cycle[side] - last_write, first_address[side]));
      end
    endtask

    // flips ahead of the walk, corrected once or counted on every walk, and the walk's range and time
    task automatic walk_part();
      logic [31:0] earlier [2];
      logic [31:0] later [2];
      int single_address [2];
      int double_address [2];
      logic [35:0] single_mask [2];
      logic [35:0] double_mask [2];
      int walks;
      longint mark;
      walks = integer_setting("sram_walks");
      read_ecc(earlier);

      // flipped between clocks, well ahead of the walk
      @(negedge dut.sram_clk);
      mark = sram_cycle();
      for (int side = 0; side < 2; side++) begin
        int position;
        int first_bit;
        int second_bit;
        position = latest_scrub_address(side);
        single_address[side] = (position + 20) % side_words(side);
        double_address[side] = (position + 60) % side_words(side);
        first_bit = int'(next_random() % 36);
        do
          second_bit = int'(next_random() % 36);
        while (second_bit == first_bit);
        single_mask[side] = 36'd1 << (next_random() % 36);
        double_mask[side] = (36'd1 << first_bit) | (36'd1 << second_bit);
        flip_array(side, single_address[side], single_mask[side]);
        flip_array(side, double_address[side], double_mask[side]);
      end

      // the counters are read half a walk away from the reads of the double flips
      for (int side = 0; side < 2; side++) begin
        longint cycle;
        cycle = mark - 1;
        for (int walk = 0; walk < walks; walk++)
          wait_scrub_event(side, SCRUB_READ, double_address[side], cycle + 1, 2.0 * real'(scrub_walk_clocks(side)) / 120.0, cycle);
      end
      wait_sram_cycle(sram_cycle() + 1500);
      read_ecc(later);

      for (int side = 0; side < 2; side++) begin
        string name;
        int double_reads;
        longint previous;
        longint interval_min;
        longint interval_max;
        realtime previous_time;
        real interval_us;
        name = side == 0 ? "A" : "B";
        double_reads = scrub_count(side, SCRUB_READ, mark, NEVER, double_address[side]);
        check_value($sformatf("single flip in SRAM %s: word corrected in the array", name),
                    array_word(side, single_address[side]), capture_word(side, single_address[side]));
        check_value($sformatf("single flip in SRAM %s: write-backs", name),
                    scrub_count(side, WRITE_BACK, mark, NEVER, single_address[side]), 1);
        check_value($sformatf("single flip in SRAM %s: ECC_SRAM_%s corrected, counted once", name, name),
                    later[side][15:0] - earlier[side][15:0], 1);
        check_value($sformatf("double flip in SRAM %s: word left as it is", name),
                    array_word(side, double_address[side]), capture_word(side, double_address[side]) ^ double_mask[side]);
        check_value($sformatf("double flip in SRAM %s: write-backs", name),
                    scrub_count(side, WRITE_BACK, mark, NEVER, double_address[side]), 0);
        check_value($sformatf("double flip in SRAM %s: scrub reads, one a walk", name), double_reads, walks);
        check_value($sformatf("double flip in SRAM %s: ECC_SRAM_%s uncorrectable, once a walk", name, name),
                    later[side][31:16] - earlier[side][31:16], double_reads);

        // range of the walk
        check_value($sformatf("walk of SRAM %s: highest address read", name), side == 0 ? scrub_a.highest(SCRUB_READ, mark) :
                    scrub_b.highest(SCRUB_READ, mark), side_words(side) - 1);
        check_value($sformatf("walk of SRAM %s: reads beyond the capture", name),
                    (side == 0 ? sram_a.highest_read : sram_b.highest_read) >= side_words(side), 0);

        // time between two reads of the same word
        previous = -1;
        interval_min = NEVER;
        interval_max = 0;
        previous_time = 0;
        interval_us = 0.0;
        for (int index = 0; index < (side == 0 ? scrub_a.accesses.size() : scrub_b.accesses.size()); index++) begin
          longint cycle;
          int address;
          int kind;
          realtime seen;
          cycle = side == 0 ? scrub_a.accesses[index].cycle : scrub_b.accesses[index].cycle;
          address = side == 0 ? scrub_a.accesses[index].address : scrub_b.accesses[index].address;
          kind = side == 0 ? scrub_a.accesses[index].kind : scrub_b.accesses[index].kind;
          seen = side == 0 ? scrub_a.accesses[index].seen : scrub_b.accesses[index].seen;
          if (kind != SCRUB_READ || address != double_address[side] || cycle < mark)
            continue;
          if (previous >= 0) begin
            if (cycle - previous < interval_min)
              interval_min = cycle - previous;
            if (cycle - previous > interval_max)
              interval_max = cycle - previous;
            interval_us = (seen - previous_time) / MICROSECOND;
          end
          previous = cycle;
          previous_time = seen;
        end
        note($sformatf("walk of SRAM %s: %0d words, %0d to %0d clocks (%0.3f us) between two reads of address %0d",
                       name, side_words(side), interval_min, interval_max, interval_us, double_address[side]));
        check(interval_min == scrub_walk_clocks(side) && interval_max == scrub_walk_clocks(side),
              $sformatf("walk of SRAM %s: %0d clocks between two reads of a word, %0d words x %0d", name, interval_max,
                        side_words(side), SCRUB_INTERVAL));
        check(interval_us > 0.999 * real'(scrub_walk_clocks(side)) / 120.0 &&
              interval_us < 1.001 * real'(scrub_walk_clocks(side)) / 120.0,
              $sformatf("walk of SRAM %s: %0.3f us at 120 MHz", name, interval_us));
      end
      // the double flips are taken out again, so that later walks read codewords only
      for (int side = 0; side < 2; side++)
        flip_array(side, double_address[side], double_mask[side]);
      note($sformatf("walk of the whole capture of %0d words: %0d clocks, %0.2f us; at 2,097,152 words a side %0.3f s",
                     int'(configured_register(CAPTURE_WORDS, 32'h400000)), scrub_walk_clocks(0),
                     real'(scrub_walk_clocks(0)) / 120.0, 2097152.0 * real'(SCRUB_INTERVAL) / 120.0e6));
    endtask

    // a capture cut by a host abort keeps the range and the walk position
    task automatic abort_keep_part();
      logic [31:0] capture_status;
      logic [31:0] earlier [2];
      logic [31:0] later [2];
      longint begun;
      longint ended;
      longint last_cycle [2];
      int last_address [2];
      longint next_cycle [2];
      int next_address [2];
      int flipped_reads;
      read_ecc(earlier);
      clear_scrub_probes();
      wait_sram_cycle(sram_cycle() + 2 * SCRUB_INTERVAL);
      start_capture();
      wait_words(integer_setting("scrub_abort_words"));
      reg_write(COMMAND, COMMAND_ABORT);
      wait_capture_end(int'(configured_register(CAPTURE_WORDS, 32'h400000)), capture_status);
      check(capture_status[1:0] == 3 && capture_status[5:2] == 0,
            $sformatf("aborted capture: done with no cause (CAPTURE_STATUS 0x%0h)", capture_status));
      reg_write(IRQ_STATUS, 32'hF);
      begun = scrub_a.capture_first_cycle;
      ended = scrub_a.capture_end_cycle;
      wait_sram_cycle(ended + 2 * SCRUB_INTERVAL);
      check(scrub_count(0, CAPTURE_WRITE) > 0 && ended > begun,
            $sformatf("aborted capture: %0d words written before the abort", scrub_count(0, CAPTURE_WRITE) + scrub_count(1, CAPTURE_WRITE)));
      check_value("aborted capture: scrub reads from its third cycle to its end",
                  scrub_count(0, SCRUB_READ, begun + 2, ended) + scrub_count(1, SCRUB_READ, begun + 2, ended), 0);
      for (int side = 0; side < 2; side++) begin
        scrub_find(side, SCRUB_READ, 0, begun + 1, -1, 1, last_cycle[side], last_address[side]);
        scrub_find(side, SCRUB_READ, begun + 2, NEVER, -1, 0, next_cycle[side], next_address[side]);
        check(last_cycle[side] >= 0 && next_address[side] == (last_address[side] + 1) % side_words(side),
              $sformatf("aborted capture: SRAM %s walk goes on at address %0d after %0d", side == 0 ? "A" : "B",
                        next_address[side], last_address[side]));
      end

      // every walked word is a codeword, old or new, apart from double flips left in place
      wait_sram_cycle(sram_cycle() + scrub_walk_clocks(0) + SCRUB_INTERVAL);
      read_ecc(later);
      for (int side = 0; side < 2; side++) begin
        flipped_reads = 0;
        for (int address = 0; address < side_words(side); address++)
          if (array_word(side, address) != capture_word(side, address))
            flipped_reads += scrub_count(side, SCRUB_READ, ended, NEVER, address);
        check_value($sformatf("aborted capture: SRAM %s corrected over the next walk", side == 0 ? "A" : "B"),
                    later[side][15:0] - earlier[side][15:0], 0);
        check_value($sformatf("aborted capture: SRAM %s uncorrectable over the next walk, double flips only",
                              side == 0 ? "A" : "B"), later[side][31:16] - earlier[side][31:16], flipped_reads);
      end
    endtask

    // the walk waits on the last capture address, which holds an upset old word, and the capture's last
    // words are written at the full fifo rate
    task automatic capture_end_part();
      logic [31:0] capture_status;
      logic [31:0] earlier [2];
      logic [31:0] later [2];
      bit reached;
      int last_address;
      int words;
      real latency_ns;
      real period_ns;
      longint begun;
      longint last_write;
      words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      last_address = side_words(0) - 1;
      period_ns = 1000.0 / 120.0;
      require(words % 2 == 1, "scrub after capture end: the capture has an odd word count, so SRAM A takes the last word");
      latency_ns = command_latency_ns;
      part_hit[0] = 0;
      for (int trial = 0; trial < integer_setting("scrub_trials") && !part_hit[0]; trial++) begin
        longint cycle;
        int found;
        realtime seen;
        realtime aim;
        realtime sent;
        read_ecc(earlier);
        reg_write(IRQ_STATUS, 32'hF);
        sram_a.clear_counts();
        sram_b.clear_counts();

        // the read of the last address just done, the old words are scrambled and the last one upset
        wait_scrub_event(0, SCRUB_READ, last_address, sram_cycle(), 200, cycle);
        seen = scrub_a.accesses[scrub_a.find(SCRUB_READ, cycle, cycle, last_address)].seen;
        wait_sram_cycle(cycle + 16);
        scramble_capture(words);
        flip_array(0, last_address, 36'd1 << (next_random() % 36));
        clear_scrub_probes();

        // the capture begins in the next walk, halfway between the reads of the two last addresses
        aim = seen + (real'(scrub_walk_clocks(0)) - real'(SCRUB_INTERVAL) / 2.0 - 2.5) * period_ns;
        require(aim - latency_ns > $realtime, "scrub after capture end: the command can be aimed within the walk");
        #(aim - latency_ns - $realtime);
        sent = $realtime;
        reg_write(COMMAND, COMMAND_CAPTURE);
        wait (dut.core.sram.capturing);
        set_sram_stretch(setting["scrub_end_stretch"]);
        wait_register(CAPTURE_STATUS, 32'h3, 32'h1, 200, 5, reached, capture_status);
        require(reached, $sformatf("scrub after capture end: capture armed (CAPTURE_STATUS 0x%0h)", capture_status));
        front_end.schedule_pps(longint'(setting["pps_lead_edges"]));
        capture_pps_edge = front_end.pps_edge;
        wait_capture_end(words, capture_status);
        set_sram_stretch(1.0);
        reg_write(IRQ_STATUS, 32'hF);

        begun = scrub_a.capture_first_cycle;
        latency_ns += scrub_a.capture_first_time - aim;
        scrub_find(0, SCRUB_READ, 0, begun + 1, -1, 1, cycle, found);
        part_hit[0] = found == last_address - 1 && scrub_count(0, SCRUB_READ, cycle + 1, begun + 1) == 0;
        note($sformatf("scrub after capture end trial %0d: capture %0.3f us after the command frame, latest scrub read of SRAM A at address %0d, %0d cycles before the capture",
                       trial, (scrub_a.capture_first_time - sent) / MICROSECOND, found, begun - cycle));
        if (!part_hit[0])
          continue;

        check(capture_status == 32'h7, $sformatf("scrub after capture end: capture complete (CAPTURE_STATUS 0x%0h)", capture_status));
        wait_sram_cycle(sram_cycle() + 2 * SCRUB_INTERVAL);
        read_ecc(later);
        last_write = last_capture_write();
        begin
          longint previous;
          int address;
          previous = -1;
          for (int side = 0; side < 2; side++) begin
            longint cycle_before;
            scrub_find(side, CAPTURE_WRITE, 0, last_write - 1, -1, 1, cycle_before, address);
            if (cycle_before > previous)
              previous = cycle_before;
          end
          check_value("scrub after capture end: the last two capture writes at the full fifo rate, clocks apart",
                      last_write - previous, 6);
        end
        check_value("scrub after capture end: last capture word in place", array_word(0, last_address),
                    capture_word(0, last_address));
        check_value("scrub after capture end: stored words differing from the model", compare_capture(0, words), 0);
        check_value("scrub after capture end: scrub reads of the last address from the capture to c + 9",
                    scrub_count(0, SCRUB_READ, begun, last_write + 9, last_address), 0);
        check_value("scrub after capture end: ECC_SRAM_A corrected, the upset old word never read",
                    later[0][15:0] - earlier[0][15:0], 0);
        pause_checks("scrub after capture end");
      end
      check(part_hit[0], "scrub after capture end: the walk on the last capture address when the capture begins");
      command_latency_ns = latency_ns;
    endtask

    // a scrub read of an upset old word 0 of SRAM A granted in the capture's second cycle, whose
    // read-modify-write carries on into the capture; sram_clk is slowed around the capture start, so that
    // the command can be aimed to a cycle and the front end sends its first word as early as the
    // sequencer allows
    task automatic capture_start_part();
      logic [31:0] capture_status;
      logic [31:0] earlier [2];
      logic [31:0] later [2];
      bit reached;
      int words;
      int correction;
      real slow_ns;
      longint scrub_read;
      longint write_back;
      longint capture_write;
      longint begun;
      words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      slow_ns = 1000.0 / 120.0 * setting["collision_stretch"];
      correction = 0;
      part_hit[1] = 0;
      for (int trial = 0; trial < integer_setting("scrub_trials") && !part_hit[1]; trial++) begin
        longint cycle;
        longint due;
        longint target;
        longint edge_cycle;
        realtime edge_time;
        realtime started;
        real frame_ns;
        int found;
        read_ecc(earlier);
        started = $realtime;
        reg_write(IRQ_STATUS, 32'hF);
        frame_ns = $realtime - started;
        sram_a.clear_counts();
        sram_b.clear_counts();

        // slowed after the read of the last address, with word 0 due 64 cycles after it
        wait_scrub_event(0, SCRUB_READ, side_words(0) - 1, sram_cycle(), 200, cycle);
        wait_sram_cycle(cycle + 12);
        set_sram_stretch(setting["collision_stretch"]);
        scramble_capture(words);
        flip_array(0, 0, 36'd1 << (next_random() % 36));
        clear_scrub_probes();
        due = cycle + SCRUB_INTERVAL;

        // the command is aimed at three cycles before the due read, so that the capture begins a cycle
        // before it
        target = due - 3 + correction;
        @(negedge dut.sram_clk);
        @(negedge dut.sram_clk);
        edge_cycle = sram_cycle();
        edge_time = $realtime - 0.5 * slow_ns;
        #(edge_time + (real'(target - 3 - edge_cycle) + 0.5) * slow_ns - frame_ns - $realtime);
        fork
          reg_write(COMMAND, COMMAND_CAPTURE);
          begin
            wait (dut.core.capture.state == 2'd1);
            front_end.schedule_pps(longint'(setting["collision_pps_lead_edges"]));
            capture_pps_edge = front_end.pps_edge;
          end
        join
        wait (scrub_a.capture_first_cycle >= 0);
        begun = scrub_a.capture_first_cycle;
        wait_sram_cycle(begun + 16);
        set_sram_stretch(1.0);
        wait_capture_end(words, capture_status);
        reg_write(IRQ_STATUS, 32'hF);

        check(capture_status == 32'h7, $sformatf("scrub at capture start trial %0d: capture complete (CAPTURE_STATUS 0x%0h)",
                                                 trial, capture_status));
        check_value($sformatf("scrub at capture start trial %0d: stored words differing from the model", trial),
                    compare_capture(0, words), 0);
        scrub_find(0, SCRUB_READ, begun - 8, begun + 1, 0, 0, scrub_read, found);
        scrub_find(0, WRITE_BACK, begun, NEVER, 0, 0, write_back, found);
        scrub_find(0, CAPTURE_WRITE, begun, NEVER, 0, 0, capture_write, found);
        part_hit[1] = scrub_read >= 0 && write_back >= begun;
        note($sformatf("scrub at capture start trial %0d: capture first cycle %0d cycles after the aim; scrub read of word 0 at %0d, write-back at %0d, capture write at %0d, in cycles from the capture's first",
                       trial, begun - (target + 2), scrub_read < 0 ? -999 : scrub_read - begun,
                       write_back < 0 ? -999 : write_back - begun, capture_write - begun));
        correction += int'(due - 1 - begun);
        if (!part_hit[1])
          continue;

        wait_sram_cycle(sram_cycle() + 2 * SCRUB_INTERVAL);
        read_ecc(later);
        check(scrub_read >= begun - 8 && scrub_read <= begun + 1,
              $sformatf("scrub at capture start: scrub read of word 0 granted %0d cycles from the capture's first", scrub_read - begun));
        check(write_back > begun && write_back < capture_write,
              $sformatf("scrub at capture start: write-back granted in the capture, %0d cycles before the capture write to word 0",
                        capture_write - write_back));
        check_value("scrub at capture start: write-backs to word 0", scrub_count(0, WRITE_BACK, 0, NEVER, 0), 1);
        check_value("scrub at capture start: capture word 0 in place after the write-back", array_word(0, 0), capture_word(0, 0));
        check_value("scrub at capture start: ECC_SRAM_A corrected, the upset old word counted",
                    later[0][15:0] - earlier[0][15:0], 1);
        check_value("scrub at capture start: ECC_SRAM_B corrected", later[1][15:0] - earlier[1][15:0], 0);
        pause_checks("scrub at capture start");
      end
      check(part_hit[1], "scrub at capture start: a scrub read-modify-write of word 0 in flight as the capture begins");
    endtask

    // an sram_clk reset in each of the 4 cycles from a write-back's grant to its landing, and one with a
    // scrub read in flight, each timed by a lock loss after a scrub read of an upset word
    // loop results are kept in arrays, because Verilator 5.046 was seen to lose a scalar written inside
    // these trial loops once the loop ends
    bit reset_seen [5];
    bit reset_stopped [1];
    bit part_hit [3];

    task automatic reset_part();
      int correction;
      int words;
      words = int'(configured_register(CAPTURE_WORDS, 32'h400000));
      reset_seen = '{default: 0};
      reset_stopped[0] = 0;
      correction = 0;
      for (int trial = 0; trial < integer_setting("scrub_reset_trials") && !reset_stopped[0] &&
                           !(reset_seen[0] && reset_seen[1] && reset_seen[2] && reset_seen[3] && reset_seen[4]); trial++) begin
        logic [31:0] data;
        longint mark;
        longint read_cycle;
        longint back_cycle;
        longint reset_cycle;
        longint target;
        int address;
        int found;
        int target_k;
        int k;
        logic [35:0] mask;
        bit complete;
        string label;
        if (trial > 0) begin
          scrub_capture($sformatf("scrub reset trial %0d", trial), complete);
          if (!complete) begin
            reset_stopped[0] = 1;
            continue;
          end
          pause_checks($sformatf("scrub reset trial %0d", trial));
        end

        target_k = 1;
        while (target_k <= 4 && reset_seen[target_k])
          target_k++;
        if (target_k > 4)
          target_k = 0;

        // an upset word three reads ahead of the walk, whose read is due three intervals after the last
        @(negedge dut.sram_clk);
        mark = sram_cycle();
        scrub_find(0, SCRUB_READ, 0, NEVER, -1, 1, read_cycle, address);
        address = (address + 3) % side_words(0);
        read_cycle += 3 * SCRUB_INTERVAL;
        mask = 36'd1 << (next_random() % 36);
        flip_array(0, address, mask);

        // the sram_clk reset follows the lock loss by four clocks
        target = target_k > 0 ? read_cycle + 10 + target_k : read_cycle + 4;
        wait_sram_cycle(target - 4 + correction);
        #1;
        pll_unlock = 1;
        wait_us(1);
        reset_cycle = scrub_a.reset_cycle;
        scrub_find(0, SCRUB_READ, mark, NEVER, address, 0, read_cycle, found);
        if (read_cycle < 0) begin
          require(0, $sformatf("scrub reset trial %0d: no scrub read of address %0d", trial, address));
          pll_unlock = 0;
          reset_stopped[0] = 1;
          continue;
        end
        target = target_k > 0 ? read_cycle + 10 + target_k : read_cycle + 4;
        correction += int'(target - reset_cycle);
        pll_unlock = 0;
        wait_us(10);
        scrub_find(0, WRITE_BACK, read_cycle, NEVER, address, 0, back_cycle, found);
        k = back_cycle >= 0 ? int'(reset_cycle - back_cycle) : -1;
        label = back_cycle >= 0 ? $sformatf("scrub reset %0d cycles after the write-back grant", k) :
                                  $sformatf("scrub reset %0d cycles after the scrub read grant", reset_cycle - read_cycle);
        note($sformatf("scrub reset trial %0d: %s, address %0d", trial, label, address));

        check(reset_cycle > read_cycle, $sformatf("%s: reset after the scrub read", label));
        if (back_cycle >= 0) begin
          check(back_cycle < reset_cycle, $sformatf("%s: write-back granted before the reset", label));
          check_value($sformatf("%s: corrected word landed", label), array_word(0, address), capture_word(0, address));
          if (k >= 1 && k <= 4)
            reset_seen[k] = 1;
        end else if (reset_cycle <= read_cycle + 7) begin
          check_value($sformatf("%s: read in flight discarded, word left as it is", label), array_word(0, address),
                      capture_word(0, address) ^ mask);
          check(!scrub_a.returned(read_cycle + 7), $sformatf("%s: no scrub data returned", label));
          reset_seen[0] = 1;
        end
        check_value($sformatf("%s: stored words other than the upset one differing from the model", label),
                    compare_capture(0, words), int'(array_word(0, address) != capture_word(0, address)));
        read_status(data);
        check(data[STATUS_CAPTURE_VALID], $sformatf("%s: capture valid kept (STATUS 0x%0h)", label, data));
        check_value($sformatf("%s: scrub reads and write-backs granted after the reset", label),
                    scrub_count(0, SCRUB_READ, reset_cycle) + scrub_count(0, WRITE_BACK, reset_cycle) +
                    scrub_count(1, SCRUB_READ, reset_cycle) + scrub_count(1, WRITE_BACK, reset_cycle), 0);
        reg_write(IRQ_STATUS, 32'hF);
      end
      check(reset_seen[1] && reset_seen[2] && reset_seen[3] && reset_seen[4], $sformatf("scrub reset: a reset in each of the 4 cycles from write-back grant to landing (%0d%0d%0d%0d)",
                                             reset_seen[1], reset_seen[2], reset_seen[3], reset_seen[4]));
      check(reset_seen[0], "scrub reset: a reset with a scrub read in flight");
    endtask

    task automatic scenario_sram_scrub();
      bit complete;
      power_up(0);
      sram_a.clear_counts();
      sram_b.clear_counts();
      configure();
      build_signal();
      wait_us(20);
      check_value("no SRAM read from the end of the bring-up to the first capture", sram_a.read_count + sram_b.read_count, 0);

      scrub_capture("first capture", complete);
      if (!complete)
        return;
      check_value("first capture: stored words differing from the model", compare_capture(0,
                  int'(configured_register(CAPTURE_WORDS, 32'h400000))), 0);
      pause_checks("first capture");
      command_latency_ns = scrub_a.capture_first_time - command_sent;
      walk_part();
      abort_keep_part();

      // a complete capture restarts the walk before the timed cases
      scrub_capture("second capture", complete);
      if (!complete)
        return;
      pause_checks("second capture");
      capture_end_part();
      capture_start_part();
      reset_part();
      check_value("scrub probes: SRAM accesses with no matching grant", scrub_a.unexplained + scrub_b.unexplained, 0);
    endtask

    // scrub reads during passes keep the pace of the free-running counter: each is granted within 3 cycles
    // of the phase of the idle reads, and no due read is skipped
    task automatic pass_rate_checks(string label, longint first, longint last);
      for (int side = 0; side < 2; side++) begin
        longint anchor;
        longint previous_due;
        int delay_max;
        int delayed;
        int skipped;
        int reads;
        anchor = -1;
        previous_due = -1;
        delay_max = 0;
        delayed = 0;
        skipped = 0;
        reads = 0;
        for (int index = 0; index < (side == 0 ? scrub_a.accesses.size() : scrub_b.accesses.size()); index++) begin
          longint cycle;
          longint due;
          int delay;
          cycle = side == 0 ? scrub_a.accesses[index].cycle : scrub_b.accesses[index].cycle;
          if ((side == 0 ? scrub_a.accesses[index].kind : scrub_b.accesses[index].kind) != SCRUB_READ ||
              cycle < first || cycle > last)
            continue;
          if (anchor < 0)
            anchor = cycle;
          delay = int'((cycle - anchor) % SCRUB_INTERVAL);
          due = cycle - delay;
          if (delay > delay_max)
            delay_max = delay;
          if (delay > 0)
            delayed++;
          if (previous_due >= 0 && due != previous_due + SCRUB_INTERVAL)
            skipped++;
          previous_due = due;
          reads++;
        end
        note($sformatf("%s: SRAM %s %0d scrub reads, %0d held by replay reads, at most %0d cycles", label,
                       side == 0 ? "A" : "B", reads, delayed, delay_max));
        check(reads > 0 && delay_max <= 3 && skipped == 0,
              $sformatf("%s: SRAM %s scrub reads within 3 cycles of their due cycle, none skipped (%0d reads, %0d skipped)",
                        label, side == 0 ? "A" : "B", reads, skipped));
        check(delayed > 0, $sformatf("%s: SRAM %s scrub reads held by replay reads", label, side == 0 ? "A" : "B"));
      end
    endtask

    // single flips counted on each pass that reads them before the scrub, once by the scrub and not again
    task automatic counted_flip_part();
      bit finished;
      int passes;
      int address [2];
      logic [35:0] mask [2];
      logic [35:0] original [2];
      logic [31:0] earlier [2];
      logic [31:0] later [2];
      logic [31:0] scrubbed [2];
      longint mark;
      read_ecc(earlier);
      @(negedge dut.sram_clk);
      mark = sram_cycle();
      for (int side = 0; side < 2; side++) begin
        address[side] = (latest_scrub_address(side) + integer_setting("scrub_ahead_words")) % side_words(side);
        mask[side] = 36'd1 << (next_random() % 36);
        original[side] = array_word(side, address[side]);
        flip_word(2 * address[side] + side, mask[side]);
      end

      run_search("first search", finished);
      if (!finished)
        return;
      compare_search("first search");
      passes = search_passes() + last_confirmations;
      read_ecc(later);
      for (int side = 0; side < 2; side++) begin
        string name;
        name = side == 0 ? "A" : "B";
        check_value($sformatf("first search: scrub reads of the upset word of SRAM %s", name),
                    scrub_count(side, SCRUB_READ, mark, NEVER, address[side]), 0);
        check_value($sformatf("first search: ECC_SRAM_%s corrected, once on each pass", name),
                    later[side][15:0] - earlier[side][15:0], passes);
      end

      // the walk reaches the upset words
      for (int side = 0; side < 2; side++) begin
        longint cycle;
        wait_scrub_event(side, WRITE_BACK, address[side], mark, 2.0 * real'(scrub_walk_clocks(side)) / 120.0, cycle);
        check(cycle >= 0, $sformatf("scrub: write-back of the upset word of SRAM %s", side == 0 ? "A" : "B"));
      end
      wait_us(5);
      read_ecc(scrubbed);
      for (int side = 0; side < 2; side++) begin
        string name;
        name = side == 0 ? "A" : "B";
        check_value($sformatf("scrub: upset word of SRAM %s corrected in the array", name), array_word(side, address[side]),
                    original[side]);
        check_value($sformatf("scrub: ECC_SRAM_%s corrected, once by the scrub", name),
                    scrubbed[side][15:0] - later[side][15:0], 1);
        acq_model_flip_bits(2 * address[side] + side, longint'(mask[side]));
      end

      // corrected words are not counted again
      mark = sram_cycle();
      run_search("second search", finished);
      if (!finished)
        return;
      ecc_offset[ECC_SRAM_A] = 1;
      ecc_offset[ECC_SRAM_B] = 1;
      compare_search("second search");
      check_truth("second search");
      read_ecc(later);
      for (int side = 0; side < 2; side++)
        check_value($sformatf("second search: ECC_SRAM_%s unchanged", side == 0 ? "A" : "B"), later[side], scrubbed[side]);
      pass_rate_checks("second search", mark, sram_cycle());
    endtask

    // a corr_clk reset alone whose replay cancel reaches the sides while a scrub read of an upset word of
    // SRAM A is in flight
    task automatic cancel_part();
      bit finished;
      real period_ns;
      real latency_ns;
      logic [31:0] counts [2];
      period_ns = 1000.0 / 120.0;
      latency_ns = -1.0;
      part_hit[2] = 0;
      for (int trial = 0; trial < integer_setting("scrub_trials") && !part_hit[2]; trial++) begin
        longint last_cycle;
        longint now_cycle;
        longint target;
        longint cancel;
        longint read_cycle;
        int last_address;
        int address;
        int read_address;
        int steps;
        realtime now_time;
        realtime started;
        logic [35:0] mask;
        clear_probes();
        clear_scrub_probes();
        started = $realtime;
        reg_write(IRQ_STATUS, 32'hF);
        if (latency_ns < 0.0)
          latency_ns = $realtime - started + 500.0;
        reg_write(COMMAND, COMMAND_SEARCH);
        wait (probe_a.pass_starts > 0);
        wait_us(setting["abort_into_pass_us"]);

        // the cancel is aimed at 3 cycles after a due read, which a replay read delays by at most 1, so that
        // it meets the read before its data reach the last read stage
        @(negedge dut.sram_clk);
        now_cycle = sram_cycle();
        now_time = $realtime;
        scrub_find(0, SCRUB_READ, 0, NEVER, -1, 1, last_cycle, last_address);
        steps = 1;
        while (now_time + (real'(last_cycle + SCRUB_INTERVAL * steps + 3 - now_cycle) - 0.5) * period_ns - latency_ns <
               $realtime + 100.0)
          steps++;
        target = last_cycle + SCRUB_INTERVAL * steps + 3;
        address = (last_address + steps) % side_words(0);
        mask = 36'd1 << (next_random() % 36);
        flip_array(0, address, mask);
        #(now_time + (real'(target - now_cycle) - 0.5) * period_ns - latency_ns - $realtime);
        reg_write(DOMAIN_RESET, 32'h4);
        wait_us(setting["reset_us"]);
        reg_write(DOMAIN_RESET, 32'h0);

        cancel = scrub_a.cancel_cycle;
        scrub_find(0, SCRUB_READ, 0, cancel - 1, -1, 1, read_cycle, read_address);
        part_hit[2] = cancel >= 0 && cancel - read_cycle >= 1 && cancel - read_cycle <= 5 && read_address == address;
        note($sformatf("scrub read cancel trial %0d: replay cancel %0d cycles after the aim, %0d cycles after the scrub read of address %0d (upset %0d)",
                       trial, cancel - target, cancel - read_cycle, read_address, address));
        if (cancel >= 0)
          latency_ns += real'(cancel - target) * period_ns;
        if (!part_hit[2]) begin
          abort_search();
          if (array_word(0, address) != capture_word(0, address))
            sram_a.memory[address] = capture_word(0, address);
          continue;
        end

        check(scrub_a.returned(read_cycle + 7),
              "scrub read cancel: the scrub read in flight returns its data to the scrub engine 7 cycles after its grant");
        begin
          longint back;
          wait_scrub_event(0, WRITE_BACK, address, cancel, 5, back);
          check(back > cancel, $sformatf("scrub read cancel: write-back of the upset word requested after the cancel (cycle %0d)",
                                         back - cancel));
          check_value("scrub read cancel: upset word corrected in the array", array_word(0, address), capture_word(0, address));
        end
        begin
          longint other_cycle;
          longint next_cycle;
          int other_address;
          int next_address;
          scrub_find(1, SCRUB_READ, 0, cancel - 1, -1, 1, other_cycle, other_address);
          wait_sram_cycle(cancel + SCRUB_INTERVAL + 8);
          scrub_find(1, SCRUB_READ, other_cycle + 1, NEVER, -1, 0, next_cycle, next_address);
          if (cancel - other_cycle >= 1 && cancel - other_cycle <= 5)
            check(next_address == (other_address + 1) % side_words(1) &&
                  scrub_count(1, WRITE_BACK, other_cycle, NEVER, other_address) == 0,
                  $sformatf("scrub read cancel: SRAM B goes on from address %0d to %0d", other_address, next_address));
          else
            note("scrub read cancel: no scrub read of SRAM B in flight");
        end
        check_value("scrub read cancel: words entering a replay fifo with no pass running",
                    probe_a.stale_words + probe_b.stale_words, 0);
        check_value("scrub read cancel: replay fifo overflows", probe_a.overflows + probe_b.overflows, 0);
        abort_search();
      end
      check(part_hit[2], "scrub read cancel: a replay cancel with a scrub read of an upset word in flight");
      if (!part_hit[2])
        return;

      // the abort reset sram_clk, so the scrub waits for the next pass start and walks from word 0
      clear_scrub_probes();
      wait_us(20);
      check_value("after the abort: scrub reads before the next pass start", scrub_count(0, SCRUB_READ) + scrub_count(1, SCRUB_READ), 0);
      read_ecc(counts);
      ecc_offset[ECC_SRAM_A] = counts[0] - acq_model_read_reg(ECC_SRAM_A);
      ecc_offset[ECC_SRAM_B] = counts[1] - acq_model_read_reg(ECC_SRAM_B);
      run_search("search after the cancel", finished);
      if (!finished)
        return;
      compare_search("search after the cancel");
      check_truth("search after the cancel");
      for (int side = 0; side < 2; side++) begin
        longint first_cycle;
        int first_address;
        scrub_find(side, SCRUB_READ, 0, NEVER, -1, 0, first_cycle, first_address);
        check(scrub_a.start_cycle >= 0 && first_cycle > scrub_a.start_cycle && first_address == 0,
              $sformatf("search after the cancel: SRAM %s walk armed by the pass start, from address %0d", side == 0 ? "A" : "B",
                        first_address));
      end
    endtask

    task automatic scenario_sram_scrub_pass();
      power_up(0);
      configure();
      build_signal();
      clear_scrub_probes();
      full_capture("capture", 1);
      pause_checks("capture");
      counted_flip_part();
      cancel_part();
      check_value("scrub probes: SRAM accesses with no matching grant", scrub_a.unexplained + scrub_b.unexplained, 0);
    endtask
`endif

`ifndef NETLIST_SIM
`include "seu/upset_scenarios.svh"
`endif
`ifdef SEU_CAMPAIGN
`include "seu/seu_scenario.svh"
`endif

  endclass

  // a hang is a failure
  bit configured = 0;

  initial begin
    wait (configured);
    #(setting["time_limit_ms"] * MILLISECOND);
    require(0, $sformatf("time limit of %0.1f ms reached", setting["time_limit_ms"]));
    finish_run();
  end

  initial begin
    string path;
    bit ok;
    bench runner;
    set_defaults();
    ok = 1;
    if (!$value$plusargs("scenario=%s", scenario)) begin
      require(0, "no +scenario given");
      ok = 0;
    end
    if (!$value$plusargs("cfg=%s", path))
      path = {"tests/cases/", scenario, ".cfg"};
    if (ok && !read_configuration(path))
      ok = 0;
    if (ok && !read_overrides())
      ok = 0;
    if (!ok)
      finish_run();
    random_state = 32'(integer_setting("seed")) | 1;
    note($sformatf("scenario %s from %s", scenario, path));
    configured = 1;
    runner = new;
    case (scenario)
      "capture_short": runner.scenario_capture_short();
      "search_short": runner.scenario_search("search");
      "r1_boundary": runner.scenario_search("r1 search");
      "stalls": runner.scenario_stalls();
      "ecc": runner.scenario_ecc();
      "spi_errors": runner.scenario_spi_errors();
      "fe_clock_loss": runner.scenario_fe_clock_loss();
      "resets": runner.scenario_resets();
      "drift": runner.scenario_drift();
      "watchdog": runner.scenario_watchdog();
      "watchdog_default": runner.scenario_watchdog_default();
      "capture_abort": runner.scenario_capture_abort();
      "full_capture": runner.scenario_full_length(0);
      "full_passes": runner.scenario_full_length(1);
`ifndef NETLIST_SIM
      "reset_release": runner.scenario_reset_release();
      "confirm_upset": runner.scenario_confirm_upset();
      "confirm_limit": runner.scenario_confirm_limit();
      "scrub_code": runner.scenario_scrub_code();
      "scrub_map": runner.scenario_scrub_map();
      "map_clear_reset": runner.scenario_map_clear_reset();
      "corr_counter_reset": runner.scenario_corr_counter_reset();
      "sram_directed": runner.scenario_sram_directed();
      "sram_reset_count": runner.scenario_sram_reset_count();
      "spi_timing": runner.scenario_spi_timing();
      "sram_scrub": runner.scenario_sram_scrub();
      "sram_scrub_pass": runner.scenario_sram_scrub_pass();
      "rerun_upset": runner.scenario_rerun_upset();
      "sync_skew": runner.scenario_sync_skew();
`endif
`ifdef SEU_CAMPAIGN
      "seu": runner.scenario_seu();
`endif
      default: require(0, $sformatf("unknown scenario %s", scenario));
    endcase
    finish_run();
  end

endmodule

// counts the clocks between the end of a domain's reset and a request presented at one of its ports
module port_probe (
  input logic clk,
  input logic rst,
  input logic request
);

  longint cycle = 0;
  longint release_cycle = -1;
  longint request_cycle = -1;
  bit     met_reset = 0;
  bit     rst_before = 1;
  bit     request_before = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_before && !rst)
      release_cycle = cycle;
    if (request && !request_before) begin
      if (request_cycle < 0)
        request_cycle = cycle;
      if (rst)
        met_reset = 1;
    end
    rst_before = rst;
    request_before = request;
  end

  function automatic void clear();
    release_cycle = -1;
    request_cycle = -1;
    met_reset = 0;
  endfunction

  // 0 is the first clock out of reset, -1 the last clock in it
  function automatic longint offset();
    if (release_cycle < 0 || request_cycle < 0)
      return 64'h7FFF_FFFF_FFFF_FFFF;
    return request_cycle - release_cycle;
  endfunction

endmodule

// a replay fifo and the pins of its sram; a grant is dated two cycles before its address reaches the
// pins, the issue register and the output cells lying between, and a read that left the issue register
// with its scrub flag is kept out of the replay counts
module replay_probe #(
  parameter int SIDE = 0
) (
  input logic        clk,
  input logic        domain_reset,
  input logic        pin_clk,
  input logic        ce_n,
  input logic        we_n,
  input logic        adv_ld_n,
  input logic [20:0] addr,
  input logic        write,
  input logic        full,
  input logic        in_reset,
  input logic [9:0]  level,
  input logic [35:0] data,
  input logic        command,
  input logic        slot,
  input logic        issue_read,
  input logic        issue_scrub,
  input logic [20:0] issue_address,
  input logic        read_clk,
  input logic        read,
  input logic        empty
);

  import tb_pkg::*;

  localparam int HISTORY = 64;

  typedef struct {
    longint cycle;
    int     address;
  } pin_write_t;

  longint cycle = 0;
  int     level_history [HISTORY];
  bit     grant_history [HISTORY];
  bit     issued_read [HISTORY];
  bit     issued_scrub [HISTORY];
  int     issued_address [HISTORY];
  bit     in_reset_before = 0;
  bit     domain_reset_before = 0;
  int     level_before = 0;

  // totals since the last clear
  int     overflows = 0;
  int     bound_violations = 0;
  int     stale_words = 0;
  int     order_errors = 0;
  int     max_level = 0;
  int     max_total = 0;
  int     fifo_writes = 0;
  int     reads_at_pins = 0;
  int     scrub_reads = 0;
  int     unmatched_reads = 0;
  int     writes_at_pins = 0;
  int     pass_starts = 0;
  int     complete_passes = 0;
  int     expected_pass_words = -1;
  longint pops = 0;

  // the pass in progress
  bit     pass_active = 0;
  int     pass_words = 0;
  int     pass_reads = 0;
  realtime pass_start_time = 0;

  // fifo and domain resets
  longint reset_first_cycle = -1;
  realtime reset_first_time = 0;
  longint reset_end_cycle = -1;
  longint domain_reset_cycle = -1;
  bit     grant_at_reset_start = 0;
  int     grants_before_reset = 0;

  // commands and marks set by the scenario
  longint command_cycle = -1;
  realtime command_time = 0;
  longint watch_from = 64'h7FFF_FFFF_FFFF_FFFF;
  int     reads_since_watch = 0;
  int     writes_since_watch = 0;
  int     fifo_writes_since_watch = 0;
  longint first_write_cycle = -1;
  longint first_slot_cycle = -1;
  pin_write_t pin_writes [$];

  // level steps while the fifo drains
  bit     drain_watch = 0;
  int     drain_rises = 0;
  int     drain_jumps = 0;

  function automatic int slot_of(longint at);
    return int'(at % HISTORY);
  endfunction

  always @(posedge clk) begin
    level_history[slot_of(cycle)] = int'(level);
    grant_history[slot_of(cycle)] = 0;

    // the issue register holds the grant of the cycle before
    if (cycle >= 1) begin
      issued_read[slot_of(cycle - 1)] = issue_read;
      issued_scrub[slot_of(cycle - 1)] = issue_scrub;
      issued_address[slot_of(cycle - 1)] = int'(issue_address);
    end

    if (domain_reset && !domain_reset_before)
      domain_reset_cycle = cycle;
    domain_reset_before = domain_reset;

    if (in_reset && !in_reset_before) begin
      reset_first_cycle = cycle;
      reset_first_time = $realtime;
      grant_at_reset_start = 0;
      if (pass_active && pass_words == expected_pass_words)
        complete_passes++;
      pass_active = 0;
    end
    if (!in_reset && in_reset_before)
      reset_end_cycle = cycle;
    in_reset_before = in_reset;

    if (command) begin
      command_cycle = cycle;
      command_time = $realtime;
    end

    if (slot && first_slot_cycle < 0)
      first_slot_cycle = cycle;

    if (write && full && !in_reset)
      overflows++;
    if (write && !full) begin
      fifo_writes++;
      if (cycle >= watch_from)
        fifo_writes_since_watch++;
      if (!pass_active) begin
        stale_words++;
        if (stale_words <= 5)
          $display("tb: [%0.3f us] sram %s: word 0x%09h enters the replay fifo with no pass running",
                   $realtime / 1000.0, SIDE == 0 ? "A" : "B", data);
      end else begin
        logic [35:0] expected;
        expected = 36'(acq_model_capture_word(2 * pass_words + SIDE));
        if (data != expected) begin
          order_errors++;
          if (order_errors <= 5)
            $display("tb: [%0.3f us] sram %s: replay word %0d is 0x%09h, expected 0x%09h", $realtime / 1000.0,
                     SIDE == 0 ? "A" : "B", pass_words, data, expected);
        end
        pass_words++;
      end
    end

    if (!in_reset && int'(level) > max_level)
      max_level = int'(level);
    if (drain_watch) begin
      if (int'(level) > level_before)
        drain_rises++;
      if (int'(level) < level_before - 1)
        drain_jumps++;
    end
    level_before = int'(level);

    cycle++;
  end

  // the sram samples its pins in mid-cycle
  always @(posedge pin_clk) begin
    if (!ce_n && !adv_ld_n && cycle >= 2) begin
      longint granted;
      granted = cycle - 2;
      if (we_n && (!issued_read[slot_of(granted)] || issued_address[slot_of(granted)] != int'(addr)))
        unmatched_reads++;
      if (we_n && issued_scrub[slot_of(granted)]) begin
        scrub_reads++;
      end else if (we_n) begin
        reads_at_pins++;
        pass_reads++;
        grant_history[slot_of(granted)] = 1;
        if (granted >= watch_from)
          reads_since_watch++;
        if (granted == reset_first_cycle)
          grant_at_reset_start = 1;
        if (addr == 0) begin
          if (pass_active && pass_words == expected_pass_words)
            complete_passes++;
          pass_active = 1;
          pass_words = 0;
          pass_reads = 1;
          pass_starts++;
          pass_start_time = $realtime;
        end
      end else begin
        pin_write_t entry;
        writes_at_pins++;
        if (granted >= watch_from)
          writes_since_watch++;
        if (first_write_cycle < 0)
          first_write_cycle = granted;
        entry.cycle = granted;
        entry.address = int'(addr);
        pin_writes.push_back(entry);
      end
    end

    // words in the fifo plus reads in flight, for the cycle whose grant has just reached the pins
    if (cycle >= HISTORY) begin
      longint at;
      int total;
      at = cycle - 2;
      total = level_history[slot_of(at)];
      for (longint back = 0; back <= 8; back++)
        total += int'(grant_history[slot_of(at - back)]);
      if (total > max_total)
        max_total = total;
      if (total > 510) begin
        bound_violations++;
        if (bound_violations <= 5)
          $display("tb: [%0.3f us] sram %s: %0d words in the fifo and in flight", $realtime / 1000.0,
                   SIDE == 0 ? "A" : "B", total);
      end
      if (at == reset_first_cycle) begin
        grants_before_reset = 0;
        for (longint back = 1; back <= 16; back++)
          grants_before_reset += int'(grant_history[slot_of(at - back)]);
      end
    end
  end

  always @(posedge read_clk)
    if (read && !empty)
      pops++;

  function automatic void clear();
    overflows = 0;
    bound_violations = 0;
    stale_words = 0;
    order_errors = 0;
    max_level = 0;
    max_total = 0;
    fifo_writes = 0;
    reads_at_pins = 0;
    scrub_reads = 0;
    unmatched_reads = 0;
    writes_at_pins = 0;
    pass_starts = 0;
    complete_passes = 0;
    pops = 0;
    reset_first_cycle = -1;
    reset_end_cycle = -1;
    domain_reset_cycle = -1;
    command_cycle = -1;
    grant_at_reset_start = 0;
    watch_from = 64'h7FFF_FFFF_FFFF_FFFF;
    reads_since_watch = 0;
    writes_since_watch = 0;
    fifo_writes_since_watch = 0;
    first_write_cycle = -1;
    first_slot_cycle = -1;
    pin_writes.delete();
  endfunction

  function automatic void watch();
    watch_from = cycle;
    reads_since_watch = 0;
    writes_since_watch = 0;
    fifo_writes_since_watch = 0;
  endfunction

  // counts a pass that ended normally
  function automatic void close_pass();
    if (pass_active && pass_words == expected_pass_words)
      complete_passes++;
    pass_active = 0;
  endfunction

endmodule

// decoded reads at the read outputs of one SRAM controller, seven cycles after their grant, against the
// words whose bits the testbench flipped
module decode_probe #(
  parameter int SIDE = 0
) (
  input logic        clk,
  input logic        issue_read,
  input logic        issue_scrub,
  input logic [20:0] issue_address,
  input logic        read_valid,
  input logic        read_scrub,
  input logic [35:0] read_data
);

  import tb_pkg::*;

  localparam int HISTORY = 16;

  longint cycle = 0;
  bit     issued_read [HISTORY];
  bit     issued_scrub [HISTORY];
  int     issued_address [HISTORY];
  bit     enabled = 0;

  // flipped words and their reads, by capture word
  logic [35:0] flip_mask [int];
  int     replay_reads [int];
  int     scrub_reads [int];
  int     flipped_reads [int];
  int     replay_before_scrub [int];
  int     scrub_finds [int];
  int     flipped_after_scrub [int];

  // reads that the ECC counters take, and reads that fit no word
  int     single_reads = 0;
  int     double_reads = 0;
  int     unmatched = 0;
  int     wrong_words = 0;

  function automatic int slot_of(longint at);
    return int'(at % HISTORY);
  endfunction

  function automatic void decode(int address, bit scrub);
    int word;
    logic [35:0] stored;
    word = 2 * address + SIDE;
    stored = 36'(acq_model_capture_word(word));
    if (!flip_mask.exists(word)) begin
      if (read_data != stored) begin
        wrong_words++;
        if (wrong_words <= 5)
          $display("tb: [%0.3f us] sram %s: %s read of word %0d returns 0x%09h, stored 0x%09h", $realtime / 1000.0,
                   SIDE == 0 ? "A" : "B", scrub ? "scrub" : "replay", word, read_data, stored);
      end
      return;
    end

    // the model keeps the flipped word
    if (scrub)
      scrub_reads[word]++;
    else
      replay_reads[word]++;
    if (read_data == stored) begin
      flipped_reads[word]++;
      if ($countones(flip_mask[word]) != 1)
        double_reads++;
      else begin
        single_reads++;
        if (scrub_finds[word] > 0)
          flipped_after_scrub[word]++;
        else if (scrub)
          scrub_finds[word]++;
        else
          replay_before_scrub[word]++;
      end
    end else if (read_data != (stored ^ flip_mask[word])) begin
      wrong_words++;
      if (wrong_words <= 5)
        $display("tb: [%0.3f us] sram %s: %s read of flipped word %0d returns 0x%09h, stored 0x%09h",
                 $realtime / 1000.0, SIDE == 0 ? "A" : "B", scrub ? "scrub" : "replay", word, read_data, stored);
    end
  endfunction

  always @(posedge clk) begin
    // the issue register holds the grant of the cycle before
    if (cycle >= 1) begin
      issued_read[slot_of(cycle - 1)] = issue_read;
      issued_scrub[slot_of(cycle - 1)] = issue_scrub;
      issued_address[slot_of(cycle - 1)] = int'(issue_address);
    end
    if (enabled && (read_valid || read_scrub)) begin
      if (cycle < 7 || !issued_read[slot_of(cycle - 7)] || issued_scrub[slot_of(cycle - 7)] != read_scrub ||
          (read_valid && read_scrub))
        unmatched++;
      else
        decode(issued_address[slot_of(cycle - 7)], read_scrub);
    end
    cycle++;
  end

  function automatic void plant(int word, logic [35:0] mask);
    flip_mask[word] = mask;
    replay_reads[word] = 0;
    scrub_reads[word] = 0;
    flipped_reads[word] = 0;
    replay_before_scrub[word] = 0;
    scrub_finds[word] = 0;
    flipped_after_scrub[word] = 0;
  endfunction

  function automatic logic [31:0] counts();
    return {16'(double_reads), 16'(single_reads)};
  endfunction

  function automatic void clear();
    flip_mask.delete();
    replay_reads.delete();
    scrub_reads.delete();
    flipped_reads.delete();
    replay_before_scrub.delete();
    scrub_finds.delete();
    flipped_after_scrub.delete();
    single_reads = 0;
    double_reads = 0;
    unmatched = 0;
    wrong_words = 0;
  endfunction

endmodule

// scrub traffic at the pins of one sram; each access is dated by its grant, two cycles before its
// address reaches the pins, and classed by the arbiter's grant of that cycle
module scrub_probe (
  input logic        clk,
  input logic        domain_reset,
  input logic        pin_clk,
  input logic        ce_n,
  input logic        we_n,
  input logic        adv_ld_n,
  input logic [20:0] addr,
  input logic        capture_grant,
  input logic        replay_grant,
  input logic        scrub_grant,
  input logic        scrub_write,
  input logic        read_scrub,
  input logic        read_cancel,
  input logic        capturing,
  input logic        pass_start
);

  localparam int HISTORY = 64;
  localparam int NONE = 0;
  localparam int CAPTURE_WRITE = 1;
  localparam int REPLAY_READ = 2;
  localparam int SCRUB_READ = 3;
  localparam int WRITE_BACK = 4;

  typedef struct {
    longint  cycle;
    realtime seen;
    int      address;
    int      kind;
  } access_t;

  longint cycle = 0;
  int     kind_history [HISTORY];
  bit     capturing_before = 0;
  bit     reset_before = 0;
  bit     cancel_before = 0;

  // since the last clear
  access_t accesses [$];
  longint  returns [$];
  int      replay_reads = 0;
  int      unexplained = 0;
  longint  capture_first_cycle = -1;
  realtime capture_first_time = 0;
  longint  capture_end_cycle = -1;
  longint  reset_cycle = -1;
  longint  reset_end_cycle = -1;
  longint  cancel_cycle = -1;
  longint  start_cycle = -1;

  function automatic int slot_of(longint at);
    return int'(at % HISTORY);
  endfunction

  // grants and levels are read in mid-cycle, settled
  always @(negedge clk) begin
    int kind;
    kind = NONE;
    if (capture_grant)
      kind = CAPTURE_WRITE;
    else if (replay_grant)
      kind = REPLAY_READ;
    else if (scrub_grant)
      kind = scrub_write ? WRITE_BACK : SCRUB_READ;
    kind_history[slot_of(cycle)] = kind;

    if (capturing && !capturing_before && capture_first_cycle < 0) begin
      capture_first_cycle = cycle;
      capture_first_time = $realtime;
    end
    if (!capturing && capturing_before)
      capture_end_cycle = cycle;
    capturing_before = capturing;

    if (domain_reset && !reset_before)
      reset_cycle = cycle;
    if (!domain_reset && reset_before)
      reset_end_cycle = cycle;
    reset_before = domain_reset;

    if (read_cancel && !cancel_before)
      cancel_cycle = cycle;
    cancel_before = read_cancel;

    if (pass_start && start_cycle < 0)
      start_cycle = cycle;

    if (read_scrub)
      returns.push_back(cycle);
  end

  always @(posedge clk)
    cycle++;

  always @(posedge pin_clk)
    if (!ce_n && !adv_ld_n && cycle >= 2) begin
      access_t access;
      access.cycle = cycle - 2;
      access.seen = $realtime;
      access.address = int'(addr);
      access.kind = kind_history[slot_of(cycle - 2)];
      if (access.kind == NONE || (we_n != (access.kind == REPLAY_READ || access.kind == SCRUB_READ))) begin
        unexplained++;
        if (unexplained <= 5)
          $display("tb: [%0.3f us] sram access at 0x%06h with no matching grant", $realtime / 1000.0, addr);
      end else if (access.kind == REPLAY_READ)
        replay_reads++;
      else
        accesses.push_back(access);
    end

  function automatic void clear();
    accesses.delete();
    returns.delete();
    replay_reads = 0;
    unexplained = 0;
    capture_first_cycle = -1;
    capture_end_cycle = -1;
    reset_cycle = -1;
    reset_end_cycle = -1;
    cancel_cycle = -1;
    start_cycle = -1;
  endfunction

  // the accesses of one kind granted from first to last, both included
  function automatic int count(int kind, longint first = 0, longint last = 64'h7FFF_FFFF_FFFF_FFFF,
                               int address = -1);
    int total;
    total = 0;
    foreach (accesses[index])
      if (accesses[index].kind == kind && accesses[index].cycle >= first && accesses[index].cycle <= last &&
          (address < 0 || accesses[index].address == address))
        total++;
    return total;
  endfunction

  // index of the first or last access of one kind in a range, or -1
  function automatic int find(int kind, longint first = 0, longint last = 64'h7FFF_FFFF_FFFF_FFFF,
                              int address = -1, bit latest = 0);
    int found;
    found = -1;
    foreach (accesses[index])
      if (accesses[index].kind == kind && accesses[index].cycle >= first && accesses[index].cycle <= last &&
          (address < 0 || accesses[index].address == address)) begin
        found = index;
        if (!latest)
          break;
      end
    return found;
  endfunction

  function automatic int highest(int kind, longint first = 0);
    int address;
    address = -1;
    foreach (accesses[index])
      if (accesses[index].kind == kind && accesses[index].cycle >= first && accesses[index].address > address)
        address = accesses[index].address;
    return address;
  endfunction

  function automatic bit returned(longint at);
    foreach (returns[index])
      if (returns[index] == at)
        return 1;
    return 0;
  endfunction

endmodule
