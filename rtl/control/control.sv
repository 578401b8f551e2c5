module control
  import acq_pkg::*;
  import control_pkg::*;
#(
  parameter int WATCHDOG_TICK = 50000,
  parameter int PASS_TIME_LIMIT = 5500000,
  parameter int RESET_HOLD = 32,
  parameter int SETTLE_TIME = 4096,
  parameter int READ_TIMEOUT = 255
) (
  input  logic clk,
  input  logic rst,

  input  logic spi_a_sck,
  input  logic spi_a_cs_n,
  input  logic spi_a_mosi,
  output logic spi_a_miso,
  input  logic spi_b_sck,
  input  logic spi_b_cs_n,
  input  logic spi_b_mosi,
  output logic spi_b_miso,
  output logic irq_a,
  output logic irq_b,

  input  logic pll_locked,
  input  logic fe_clock_lost,
  input  logic fe_clock_irregular,
  input  logic fe_in_reset,
  input  logic sram_in_reset,
  input  logic corr_in_reset,
  output logic [2:0] domain_reset,

  output logic fe_command_send,
  output fe_command_t fe_command,
  input  logic fe_command_busy,
  input  logic fe_command_dropped,

  output logic sram_command_send,
  output sram_command_t sram_command,
  input  logic sram_command_busy,
  input  logic sram_command_dropped,
  input  logic sram_status_valid,
  input  sram_status_t sram_status,

  output logic corr_command_send,
  output corr_command_t corr_command,
  input  logic corr_command_busy,
  input  logic corr_command_dropped,
  input  logic corr_status_valid,
  input  corr_status_t corr_status,
  input  logic pass_report_valid,
  input  pass_report_t pass_report,

  output logic map_request_send,
  output map_request_t map_request,
  input  logic map_request_busy,
  input  logic map_request_dropped,
  input  logic map_response_valid,
  input  map_response_t map_response
);

  // every candidate that fails takes two runs, so no more than this many are ever tried
  localparam int CANDIDATES = (CONFIRM_RUNS + 1) / 2;
  localparam int TICK_BITS = $clog2(WATCHDOG_TICK + 1);
  localparam int TIMER_BITS = $clog2(PASS_TIME_LIMIT + SETTLE_TIME + 1);
  localparam logic [8:0] CONFIRM_ENTRY = 9'(WINDOWS * HYPOTHESES);
  localparam logic [22:0] CAPTURE_LIMIT = 23'h400000;
  localparam logic [24:0] PERIOD_OFFSET = 25'(CODE_SAMPLES * 512);

  typedef struct packed {
    logic [1:0] hypothesis;
    logic [6:0] window;
    logic [31:0] peak;
    logic [47:0] floor;
    logic [7:0] peak_cell;
    logic [5:0] bin;
  } candidate_t;

  typedef enum logic [5:0] {
    IDLE,
    CAPTURE_SRAM_SEND,
    CAPTURE_SRAM,
    CAPTURE_ARM_SEND,
    CAPTURE_ARM,
    CAPTURE_RUN,
    CAPTURE_STOP,
    CAPTURE_SETTLE,
    CAPTURE_END,
    SEARCH_NEXT,
    ATTEMPT_START,
    ATTEMPT_DOMAINS,
    CLEAR_SEND,
    CODE_SEND,
    CODE_WAIT,
    PARAM_CARRIER,
    PARAM_RATE,
    PARAM_DIVIDE,
    PARAM_START,
    PARAM_MIDPOINT,
    PARAM_OFFSET,
    PARAM_DELAY,
    PASS_SEND,
    REPLAY_SEND,
    PASS_WAIT,
    PASS_FAIL,
    RECOVER,
    THRESHOLD_LOAD,
    THRESHOLD_FLOOR,
    THRESHOLD_PEAK,
    PASS_DISPATCH,
    COMPARE_FIRST,
    COMPARE_SECOND,
    COMPARE_WAIT,
    INSERT_SCAN,
    INSERT_READ,
    INSERT_EXAMINE,
    INSERT_SCAN_DECIDE,
    INSERT_WORST,
    INSERT_DECIDE,
    CONFIRM_SELECT,
    CONFIRM_READ,
    CONFIRM_EXAMINE,
    CONFIRM_SELECT_DECIDE,
    CONFIRM_START,
    CONFIRM_CHECK,
    CONFIRM_HELD,
    CONFIRM_HELD_REPORT,
    REPORT_FINISH,
    ABORT_CORR,
    ABORT_SRAM,
    ABORT_RESET
  } state_t;

  typedef enum logic [1:0] {RUN_SEARCH, RUN_RERUN, RUN_THIRD} run_mode_t;

  function automatic logic [15:0] saturate_add(input logic [15:0] total, input logic [15:0] increment);
    logic [16:0] sum;
    sum = {1'b0, total} + {1'b0, increment};
    saturate_add = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [7:0] saturate_increment(input logic [7:0] count);
    saturate_increment = (count == 8'hFF) ? count : count + 8'd1;
  endfunction

  // a domain's echo resets to tag 0, which is never sent
  function automatic logic [1:0] next_tag(input logic [1:0] tag);
    next_tag = (tag == 2'd3) ? 2'd1 : tag + 2'd1;
  endfunction

  function automatic logic [8:0] pass_index(input logic [1:0] hypothesis, input logic [6:0] window);
    pass_index = {hypothesis, 6'd0} + 9'({hypothesis, 4'd0}) + 9'({hypothesis, 2'd0}) + 9'(window);
  endfunction

  function automatic logic [3:0] modulo_ten(input logic [5:0] value);
    if (value >= 6'd40)
      modulo_ten = 4'(value - 6'd40);
    else if (value >= 6'd30)
      modulo_ten = 4'(value - 6'd30);
    else if (value >= 6'd20)
      modulo_ten = 4'(value - 6'd20);
    else if (value >= 6'd10)
      modulo_ten = 4'(value - 6'd10);
    else
      modulo_ten = 4'(value);
  endfunction

  // host ports
  logic owner;
  logic checked_a, good_a, write_a, done_a, crc_error_a, length_error_a;
  logic checked_b, good_b, write_b, done_b, crc_error_b, length_error_b;
  logic [15:0] address_a, address_b;
  logic [31:0] data_a, data_b;
  logic status_load_a, status_load_b;
  logic unmapped_a, unmapped_b;
  logic data_load_a, data_load_b;
  logic [31:0] read_data;

  spi_slave port_a (
    .clk(clk), .rst(rst),
    .sck(spi_a_sck), .cs_n(spi_a_cs_n), .mosi(spi_a_mosi), .miso(spi_a_miso),
    .frame_checked(checked_a), .frame_good(good_a), .frame_write(write_a),
    .frame_address(address_a), .frame_data(data_a), .frame_done(done_a),
    .crc_error(crc_error_a), .length_error(length_error_a),
    .status_load(status_load_a), .owner(!owner), .dropped(owner), .unmapped(unmapped_a),
    .data_load(data_load_a), .data_value(read_data));

  spi_slave port_b (
    .clk(clk), .rst(rst),
    .sck(spi_b_sck), .cs_n(spi_b_cs_n), .mosi(spi_b_mosi), .miso(spi_b_miso),
    .frame_checked(checked_b), .frame_good(good_b), .frame_write(write_b),
    .frame_address(address_b), .frame_data(data_b), .frame_done(done_b),
    .crc_error(crc_error_b), .length_error(length_error_b),
    .status_load(status_load_b), .owner(owner), .dropped(!owner), .unmapped(unmapped_b),
    .data_load(data_load_b), .data_value(read_data));

  // configuration registers
  logic [2:0] domain_reset_host;
  logic [3:0] irq_status, irq_enable;
  logic [15:0] watchdog_timeout;
  logic [12:0] g2_init;
  logic signed [15:0] doppler;
  logic [19:0] nh_pattern;
  logic signed [23:0] pred_delay;
  logic [4:0] pred_nh_index;
  logic [15:0] threshold;
  logic [7:0] requant_threshold;
  logic [22:0] capture_words;
  logic [7:0] blocks_per_pass;
  logic [6:0] window_first, window_count;
  logic [3:0] hypothesis_mask;

  // result registers
  logic result_valid, result_detected, result_upset, result_time_limit;
  logic [7:0] result_tried;
  logic [31:0] result_delay, result_frequency, result_peak;
  logic [47:0] result_floor;
  logic [7:0] result_cell;
  logic [5:0] result_bin;
  logic [1:0] result_hypothesis;
  logic [6:0] result_window;
  logic [8:0] result_pass;
  logic [8:0] passes_done, pass_errors;
  logic search_done;

  // capture registers
  logic capture_valid;
  logic [1:0] capture_state;
  logic capture_complete, capture_lost, capture_reset, capture_irregular;
  logic [22:0] capture_count;

  // counters
  logic [15:0] ecc_total [8];
  logic [7:0] crc_errors_a, length_errors_a, crc_errors_b, length_errors_b;

  // sequencer
  state_t state, compare_return;
  run_mode_t run_mode;
  logic capturing, searching;
  logic abort_request;
  logic code_loaded;
  logic attempt;
  logic capture_aborted;
  logic capture_delivered;
  logic [TIMER_BITS-1:0] timer;
  logic [5:0] hold_count;
  logic [2:0] reset_request;
  logic [1:0] sram_tag, corr_tag, capture_tag;
  logic [1:0] sram_operation, corr_operation;

  logic map_clear_owed;
  logic [2:0] search_hypothesis;
  logic [6:0] search_window, windows_left;
  logic [1:0] pass_hypothesis;
  logic [6:0] pass_window;
  logic [8:0] pass_entry;
  logic [4:0] confirm_runs;
  logic reporting;
  logic rerun_above;
  logic [8:0] rerun_entry;
  logic held_valid;
  logic [3:0] held_slot;
  logic [8:0] held_entry;

  logic [31:0] carrier_word, code_rate;
  logic [24:0] block_start;
  logic [24:0] remainder, divisor;
  logic [3:0] quotient_ten, divide_count;

  pass_outcome_t result;
  pass_outcome_t rerun;

  // candidate store, filled from entry 0 and read through one registered port
  candidate_t candidates [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_tried;
  logic [3:0] candidate_count;
  logic [3:0] slot_index;
  candidate_t slot;

  always_ff @(posedge clk)
    slot <= candidates[slot_index];

  // pick is the running best or worst of a scan, and otherwise the pass just ended
  candidate_t pick;
  logic [3:0] pick_slot;
  logic pick_valid;
  logic [3:0] scan_index;

  // at the run limit only the held candidate can still be picked
  logic run_limit, slot_eligible;

  assign run_limit = confirm_runs == 5'(CONFIRM_RUNS);
  assign slot_eligible = (held_valid && scan_index == held_slot) || (!candidate_tried[scan_index] && !run_limit);

  // shift-add multiplier, product = preset +/- operand * factor
  logic signed [48:0] operand;
  logic [31:0] factor;
  logic launch;
  logic signed [81:0] product, multiplicand;
  logic [31:0] multiplier;
  logic subtract;
  logic engine_idle;

  assign engine_idle = multiplier == '0 && !launch;

  // link senders
  logic fe_start, fe_pending, fe_delivered, fe_lost;
  logic sram_start, sram_pending, sram_delivered, sram_lost;
  logic corr_start, corr_pending, corr_delivered, corr_lost;
  logic map_start, map_pending, map_lost;

  link_sender fe_link (
    .clk(clk), .rst(rst), .start(fe_start), .send(fe_command_send),
    .busy(fe_command_busy), .dropped(fe_command_dropped),
    .pending(fe_pending), .delivered(fe_delivered), .lost(fe_lost));

  link_sender sram_link (
    .clk(clk), .rst(rst), .start(sram_start), .send(sram_command_send),
    .busy(sram_command_busy), .dropped(sram_command_dropped),
    .pending(sram_pending), .delivered(sram_delivered), .lost(sram_lost));

  link_sender corr_link (
    .clk(clk), .rst(rst), .start(corr_start), .send(corr_command_send),
    .busy(corr_command_busy), .dropped(corr_command_dropped),
    .pending(corr_pending), .delivered(corr_delivered), .lost(corr_lost));

  link_sender map_link (
    .clk(clk), .rst(rst), .start(map_start), .send(map_request_send),
    .busy(map_request_busy), .dropped(map_request_dropped),
    .pending(map_pending), .delivered(), .lost(map_lost));

  // pass parameters
  logic signed [16:0] centre_frequency;
  logic signed [24:0] window_base;
  logic [3:0] start_periods;
  logic signed [27:0] start_offset;
  logic signed [6:0] bin_offset;
  logic [5:0] bin_magnitude;

  always_comb begin
    case (pass_hypothesis)
      2'd0: centre_frequency = 17'(doppler) - 17'sd1500;
      2'd1: centre_frequency = 17'(doppler) - 17'sd500;
      2'd2: centre_frequency = 17'(doppler) + 17'sd500;
      default: centre_frequency = 17'(doppler) + 17'sd1500;
    endcase
  end

  // registered, since pass_window is set at least two clocks before any use
  always_ff @(posedge clk)
    window_base <= 25'(pred_delay) - 25'(WINDOW_OFFSET) + 25'({pass_window, 8'd0}) - 25'({pass_window, 4'd0})
                   + 25'({pass_window, 2'd0});

  // B plus 512 periods is positive and under 1024 periods, so ten restoring steps divide it,
  // and the 512 periods add 2 modulo 10
  assign start_periods = modulo_ten(6'(quotient_ten) + 6'd38 - 6'(pred_nh_index));
  assign start_offset = 28'(product[24:0]) - 28'(window_base) - 28'(result_cell);
  assign bin_offset = 7'({result_bin, 1'b0}) - 7'sd39;
  assign bin_magnitude = bin_offset[6] ? 6'(-bin_offset) : 6'(bin_offset);

  // link payloads
  assign fe_command.requant_threshold = requant_threshold;
  assign fe_command.words = capture_words;

  assign sram_command.tag = sram_tag;
  assign sram_command.operation = sram_operation;
  assign sram_command.words = capture_words;

  assign corr_command.tag = corr_tag;
  assign corr_command.operation = corr_operation;
  assign corr_command.g2_init = g2_init;
  assign corr_command.pass_params.map_entry = pass_entry;
  assign corr_command.pass_params.hypothesis = pass_hypothesis;
  assign corr_command.pass_params.window = pass_window;
  assign corr_command.pass_params.base = window_base;
  assign corr_command.pass_params.carrier_word = carrier_word;
  assign corr_command.pass_params.code_rate = code_rate;
  assign corr_command.pass_params.nh_index = pred_nh_index;
  assign corr_command.pass_params.nh_pattern = nh_pattern;
  assign corr_command.pass_params.block_start = block_start;
  assign corr_command.pass_params.blocks = blocks_per_pass;
  assign corr_command.pass_params.capture_words = capture_words;

  // comparisons
  candidate_t new_candidate;
  logic [8:0] slot_order, pick_order, slot_entry;
  logic same_slot, same_rerun;
  logic result_same_slot, result_same_rerun;
  logic product_zero, product_negative;

  assign new_candidate = {pass_hypothesis, pass_window, result.peak, result.floor, result.peak_cell, result.bin};
  assign slot_order = {slot.hypothesis, slot.window};
  assign pick_order = {pick.hypothesis, pick.window};
  assign slot_entry = pass_index(slot.hypothesis, slot.window);
  assign product_zero = product == '0;
  assign product_negative = product[81];
  assign same_slot = result.peak_cell == slot.peak_cell && result.bin == slot.bin && result.peak == slot.peak
                     && result.floor == slot.floor;
  assign same_rerun = result.peak_cell == rerun.peak_cell && result.bin == rerun.bin && result.peak == rerun.peak
                      && result.floor == rerun.floor;

  // registered, since result, slot and rerun are steady for many clocks before every use
  always_ff @(posedge clk) begin
    result_same_slot <= same_slot;
    result_same_rerun <= same_rerun;
  end

  // register map
  function automatic logic register_mapped(input logic [15:0] address);
    case (address)
      16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005, 16'h0008, 16'h0009,
      16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0015, 16'h0016,
      16'h0018, 16'h0019, 16'h001A, 16'h001B, 16'h001C,
      16'h0020, 16'h0021, 16'h0022, 16'h0023, 16'h0024, 16'h0025, 16'h0026, 16'h0027, 16'h0028,
      16'h0030, 16'h0031,
      16'h0040, 16'h0041, 16'h0042, 16'h0043, 16'h0044:
        register_mapped = 1'b1;
      default:
        register_mapped = 1'b0;
    endcase
  endfunction

  logic [15:0] read_address;
  logic read_mapped, read_map_range;

  assign read_address = owner ? address_b : address_a;
  assign read_map_range = read_address[15:11] == 5'b00010;
  assign read_mapped = register_mapped(read_address);

  // read tree, first level: one word of each group of sixteen addresses
  localparam int READ_GROUPS = 5;

  logic [15:0] read_select;
  logic [31:0] group_value [READ_GROUPS];

  always_comb begin
    for (int g = 0; g < READ_GROUPS; g++)
      group_value[g] = '0;

    case (read_select[3:0])
      4'h0: group_value[0] = ENGINE_ID;
      4'h1: group_value[0] = {23'd0, owner, pll_locked, capture_irregular, fe_clock_lost,
                              result_detected, search_done, searching, capturing, capture_valid};
      4'h3: group_value[0] = {29'd0, domain_reset_host};
      4'h4: group_value[0] = {28'd0, irq_status};
      4'h5: group_value[0] = {28'd0, irq_enable};
      4'h9: group_value[0] = {16'd0, watchdog_timeout};
      default: ;
    endcase

    case (read_select[3:0])
      4'h0: group_value[1] = {19'd0, g2_init};
      4'h1: group_value[1] = {16'd0, doppler};
      4'h2: group_value[1] = {12'd0, nh_pattern};
      4'h3: group_value[1] = {8'd0, pred_delay};
      4'h4: group_value[1] = {27'd0, pred_nh_index};
      4'h5: group_value[1] = {16'd0, threshold};
      4'h6: group_value[1] = {24'd0, requant_threshold};
      4'h8: group_value[1] = {9'd0, capture_words};
      4'h9: group_value[1] = {24'd0, blocks_per_pass};
      4'hA: group_value[1] = {25'd0, window_first};
      4'hB: group_value[1] = {25'd0, window_count};
      4'hC: group_value[1] = {28'd0, hypothesis_mask};
      default: ;
    endcase

    case (read_select[3:0])
      4'h0: group_value[2] = {16'd0, result_tried, 4'd0, result_time_limit, result_upset,
                              result_detected, result_valid};
      4'h1: group_value[2] = result_delay;
      4'h2: group_value[2] = result_frequency;
      4'h3: group_value[2] = result_peak;
      4'h4: group_value[2] = result_floor[31:0];
      4'h5: group_value[2] = {16'd0, result_floor[47:32]};
      4'h6: group_value[2] = {7'd0, result_window, result_hypothesis, 2'd0, result_bin, result_cell};
      4'h7: group_value[2] = {23'd0, result_pass};
      4'h8: group_value[2] = {7'd0, pass_errors, 7'd0, passes_done};
      default: ;
    endcase

    case (read_select[3:0])
      4'h0: group_value[3] = {26'd0, capture_irregular, capture_reset, capture_lost,
                              capture_complete, capture_state};
      4'h1: group_value[3] = {9'd0, capture_count};
      default: ;
    endcase

    case (read_select[3:0])
      4'h0: group_value[4] = {ecc_total[1], ecc_total[0]};
      4'h1: group_value[4] = {ecc_total[3], ecc_total[2]};
      4'h2: group_value[4] = {ecc_total[5], ecc_total[4]};
      4'h3: group_value[4] = {ecc_total[7], ecc_total[6]};
      4'h4: group_value[4] = {length_errors_b, crc_errors_b, length_errors_a, crc_errors_a};
      default: ;
    endcase
  end

  // host access decode
  logic owner_checked, owner_read, map_read_start, map_refused;
  logic owner_done;
  logic write_frame;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic map_waiting;
  logic map_tag;
  logic map_port;
  logic [7:0] map_timer;

  assign owner_checked = owner ? checked_b && good_b : checked_a && good_a;
  assign owner_read = owner_checked && !(owner ? write_b : write_a);
  // until the search's map clear is known done, map reads are answered here with the cleared value
  assign map_refused = !map_clear_owed && (map_waiting || map_pending || corr_in_reset);
  assign map_read_start = owner_read && read_map_range && !map_refused && !map_clear_owed;
  assign status_load_a = checked_a;
  assign status_load_b = checked_b;
  assign unmapped_a = !owner && owner_read && (read_map_range ? map_refused : !read_mapped);
  assign unmapped_b = owner && owner_read && (read_map_range ? map_refused : !read_mapped);

  assign owner_done = owner ? done_b : done_a;
  assign write_frame = owner_done && (owner ? write_b : write_a);
  assign write_address = owner ? address_b : address_a;
  assign write_data = owner ? data_b : data_a;

  // host writes
  logic command_capture, command_search, command_abort;
  logic watchdog_restart;
  logic configuration_open;

  assign configuration_open = !capturing && !searching;
  assign command_capture = write_frame && write_address == 16'h0002 && write_data[0];
  assign command_search = write_frame && write_address == 16'h0002 && write_data[1];
  assign command_abort = write_frame && write_address == 16'h0002 && write_data[2];
  assign watchdog_restart = write_frame && write_address == 16'h0008 && write_data == WATCHDOG_KEY;

  // events raised by the sequencer
  logic event_search_done, event_capture_done, event_failover, event_error;

  // watchdog
  logic [TICK_BITS-1:0] tick_count;
  logic [15:0] watchdog_elapsed;
  logic watchdog_tick, watchdog_expired;

  assign watchdog_tick = tick_count == TICK_BITS'(WATCHDOG_TICK - 1);
  assign watchdog_expired = watchdog_tick && 17'(watchdog_elapsed) + 17'd1 >= 17'(watchdog_timeout);

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= '0;
      watchdog_elapsed <= '0;
      owner <= 1'b0;
      event_failover <= 1'b0;
    end else begin
      event_failover <= watchdog_expired && !watchdog_restart;
      if (watchdog_restart) begin
        tick_count <= '0;
        watchdog_elapsed <= '0;
      end else if (watchdog_tick) begin
        tick_count <= '0;
        if (watchdog_expired) begin
          watchdog_elapsed <= '0;
          owner <= !owner;
        end else begin
          watchdog_elapsed <= watchdog_elapsed + 16'd1;
        end
      end else begin
        tick_count <= tick_count + TICK_BITS'(1);
      end
    end
  end

  // register writes, interrupts, counters
  always_ff @(posedge clk) begin
    if (rst) begin
      domain_reset_host <= '0;
      irq_status <= '0;
      irq_enable <= 4'h7;
      watchdog_timeout <= WATCHDOG_TIMEOUT_RESET;
      g2_init <= '0;
      doppler <= '0;
      nh_pattern <= '0;
      pred_delay <= '0;
      pred_nh_index <= '0;
      threshold <= THRESHOLD_RESET;
      requant_threshold <= REQUANT_THRESHOLD_RESET;
      capture_words <= CAPTURE_LIMIT;
      blocks_per_pass <= 8'd142;
      window_first <= '0;
      window_count <= 7'(WINDOWS);
      hypothesis_mask <= 4'hF;
      crc_errors_a <= '0;
      length_errors_a <= '0;
      crc_errors_b <= '0;
      length_errors_b <= '0;
      for (int i = 0; i < 8; i++)
        ecc_total[i] <= '0;
      irq_a <= 1'b0;
      irq_b <= 1'b0;
      domain_reset <= '0;
    end else begin
      if (write_frame) begin
        case (write_address)
          16'h0003: domain_reset_host <= write_data[2:0];
          16'h0005: irq_enable <= write_data[3:0];
          16'h0009: if (write_data[15:0] != 16'd0) watchdog_timeout <= write_data[15:0];
          default: ;
        endcase
        if (configuration_open) begin
          case (write_address)
            16'h0010: g2_init <= write_data[12:0];
            16'h0011: doppler <= write_data[15:0];
            16'h0012: nh_pattern <= write_data[19:0];
            16'h0013: pred_delay <= write_data[23:0];
            16'h0014: pred_nh_index <= write_data[4:0];
            16'h0015: threshold <= write_data[15:0];
            16'h0016: requant_threshold <= write_data[7:0];
            16'h0018: capture_words <= write_data[22:0];
            16'h0019: blocks_per_pass <= write_data[7:0];
            16'h001A: window_first <= write_data[6:0];
            16'h001B: window_count <= write_data[6:0];
            16'h001C: hypothesis_mask <= write_data[3:0];
            default: ;
          endcase
        end
      end

      // an event in the same cycle as a host clear stays set
      irq_status <= (irq_status & ~((write_frame && write_address == 16'h0004) ? write_data[3:0] : 4'h0))
                    | {event_error, event_failover, event_capture_done, event_search_done};

      irq_a <= !owner && (irq_status & irq_enable) != 4'h0;
      irq_b <= owner && (irq_status & irq_enable) != 4'h0;
      domain_reset <= domain_reset_host | reset_request;

      if (crc_error_a) crc_errors_a <= saturate_increment(crc_errors_a);
      if (length_error_a) length_errors_a <= saturate_increment(length_errors_a);
      if (crc_error_b) crc_errors_b <= saturate_increment(crc_errors_b);
      if (length_error_b) length_errors_b <= saturate_increment(length_errors_b);

      if (sram_status_valid) begin
        ecc_total[0] <= saturate_add(ecc_total[0], sram_status.ecc_a_corrected);
        ecc_total[1] <= saturate_add(ecc_total[1], sram_status.ecc_a_uncorrectable);
        ecc_total[2] <= saturate_add(ecc_total[2], sram_status.ecc_b_corrected);
        ecc_total[3] <= saturate_add(ecc_total[3], sram_status.ecc_b_uncorrectable);
      end
      if (corr_status_valid) begin
        ecc_total[4] <= saturate_add(ecc_total[4], corr_status.ecc_code_corrected);
        ecc_total[5] <= saturate_add(ecc_total[5], corr_status.ecc_code_uncorrectable);
        ecc_total[6] <= saturate_add(ecc_total[6], corr_status.ecc_map_corrected);
        ecc_total[7] <= saturate_add(ecc_total[7], corr_status.ecc_map_uncorrectable);
      end
    end
  end

  // register reads through two registered levels, well inside the 80 clocks before the reply leaves
  logic read_request, read_group_request;
  logic read_port, read_group_port;
  logic read_select_mapped, read_group_mapped;
  logic [2:0] read_group_select;
  logic [31:0] read_group [READ_GROUPS];

  always_ff @(posedge clk) begin
    read_select <= read_address;
    read_select_mapped <= read_mapped;
    read_port <= owner;

    for (int g = 0; g < READ_GROUPS; g++)
      read_group[g] <= group_value[g];
    read_group_select <= read_select[6:4];
    read_group_mapped <= read_select_mapped;
    read_group_port <= read_port;
  end

  // the result map read
  always_ff @(posedge clk) begin
    data_load_a <= 1'b0;
    data_load_b <= 1'b0;
    map_start <= 1'b0;

    if (rst) begin
      read_request <= 1'b0;
      read_group_request <= 1'b0;
      map_waiting <= 1'b0;
      map_tag <= 1'b0;
      map_port <= 1'b0;
      map_timer <= '0;
      map_request <= '0;
      read_data <= '0;
    end else begin
      read_request <= owner_read && (!read_map_range || map_clear_owed);
      read_group_request <= read_request;
      if (read_group_request) begin
        read_data <= read_group_mapped && read_group_select < 3'(READ_GROUPS) ? read_group[read_group_select] : '0;
        data_load_a <= !read_group_port;
        data_load_b <= read_group_port;
      end

      if (map_read_start) begin
        map_waiting <= 1'b1;
        map_tag <= !map_tag;
        map_port <= owner;
        map_timer <= 8'(READ_TIMEOUT);
        map_request.tag <= !map_tag;
        map_request.entry <= read_address[10:2];
        map_request.word <= read_address[1:0];
        map_start <= 1'b1;
      end else if (map_waiting) begin
        map_timer <= map_timer - 8'd1;
        if (map_response_valid && map_response.tag == map_tag) begin
          map_waiting <= 1'b0;
          read_data <= map_response.data;
          data_load_a <= !map_port;
          data_load_b <= map_port;
        end else if (map_lost || map_timer == 8'd0) begin
          map_waiting <= 1'b0;
        end
      end
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    fe_start <= 1'b0;
    sram_start <= 1'b0;
    corr_start <= 1'b0;
    event_search_done <= 1'b0;
    event_capture_done <= 1'b0;
    event_error <= 1'b0;

    // the operands are registered a clock before the engine takes them
    launch <= 1'b0;
    if (launch) begin
      multiplicand <= 82'(operand);
      multiplier <= factor;
    end else if (multiplier != '0) begin
      if (multiplier[0])
        product <= subtract ? product - multiplicand : product + multiplicand;
      multiplicand <= multiplicand <<< 1;
      multiplier <= multiplier >> 1;
    end

    if (divide_count != 4'd0) begin
      if (remainder >= divisor) begin
        remainder <= remainder - divisor;
        quotient_ten <= modulo_ten({1'b0, quotient_ten, 1'b1});
      end else begin
        quotient_ten <= modulo_ten({1'b0, quotient_ten, 1'b0});
      end
      divisor <= divisor >> 1;
      divide_count <= divide_count - 4'd1;
    end

    if (timer != '0)
      timer <= timer - TIMER_BITS'(1);

    if (hold_count != 6'd0)
      hold_count <= hold_count - 6'd1;
    else
      reset_request <= 3'b000;

    if (corr_in_reset)
      code_loaded <= 1'b0;

    if (capturing && fe_clock_irregular)
      capture_irregular <= 1'b1;

    if (command_abort && (capturing || searching))
      abort_request <= 1'b1;

    // refused commands
    if ((command_capture || command_search) && state != IDLE)
      event_error <= 1'b1;

    if (rst) begin
      state <= IDLE;
      compare_return <= IDLE;
      run_mode <= RUN_SEARCH;
      capturing <= 1'b0;
      searching <= 1'b0;
      abort_request <= 1'b0;
      code_loaded <= 1'b0;
      attempt <= 1'b0;
      capture_aborted <= 1'b0;
      capture_delivered <= 1'b0;
      timer <= '0;
      hold_count <= '0;
      reset_request <= '0;
      sram_tag <= '0;
      corr_tag <= '0;
      capture_tag <= '0;
      sram_operation <= SRAM_CAPTURE;
      corr_operation <= CORR_CODE_LOAD;
      launch <= 1'b0;
      multiplier <= '0;
      divide_count <= '0;
      capture_valid <= 1'b0;
      capture_state <= 2'd0;
      capture_complete <= 1'b0;
      capture_lost <= 1'b0;
      capture_reset <= 1'b0;
      capture_irregular <= 1'b0;
      capture_count <= '0;
      result_valid <= 1'b0;
      result_detected <= 1'b0;
      result_upset <= 1'b0;
      result_time_limit <= 1'b0;
      result_tried <= '0;
      result_delay <= '0;
      result_frequency <= '0;
      result_peak <= '0;
      result_floor <= '0;
      result_cell <= '0;
      result_bin <= '0;
      result_hypothesis <= '0;
      result_window <= '0;
      result_pass <= '0;
      passes_done <= '0;
      pass_errors <= '0;
      search_done <= 1'b0;
      reporting <= 1'b0;
      map_clear_owed <= 1'b0;
      candidate_count <= '0;
      slot_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          abort_request <= 1'b0;
          if (command_capture || command_search) begin
            if (command_capture && !command_search && capture_words != '0
                && capture_words <= CAPTURE_LIMIT) begin
              capturing <= 1'b1;
              capture_valid <= 1'b0;
              capture_state <= 2'd1;
              capture_complete <= 1'b0;
              capture_lost <= 1'b0;
              capture_reset <= 1'b0;
              capture_irregular <= 1'b0;
              capture_count <= '0;
              capture_aborted <= 1'b0;
              capture_delivered <= 1'b0;
              timer <= TIMER_BITS'(SETTLE_TIME);
              state <= CAPTURE_SRAM_SEND;
            end else if (command_search && !command_capture && capture_valid
                         && blocks_per_pass != 8'd0) begin
              searching <= 1'b1;
              search_done <= 1'b0;
              result_valid <= 1'b0;
              result_detected <= 1'b0;
              result_upset <= 1'b0;
              result_time_limit <= 1'b0;
              result_tried <= '0;
              result_delay <= '0;
              result_frequency <= '0;
              result_peak <= '0;
              result_floor <= '0;
              result_cell <= '0;
              result_bin <= '0;
              result_hypothesis <= '0;
              result_window <= '0;
              result_pass <= '0;
              passes_done <= '0;
              pass_errors <= '0;
              code_loaded <= 1'b0;
              map_clear_owed <= 1'b1;
              candidate_count <= '0;
              confirm_runs <= '0;
              held_valid <= 1'b0;
              search_hypothesis <= '0;
              search_window <= window_first;
              windows_left <= window_count;
              state <= SEARCH_NEXT;
            end else begin
              event_error <= 1'b1;
            end
          end
        end

        // capture
        // a link left busy by a dead clock is waited for, never restarted
        CAPTURE_SRAM_SEND:
          if (timer == '0) begin
            capture_reset <= 1'b1;
            state <= CAPTURE_STOP;
          end else if (!sram_pending) begin
            sram_operation <= SRAM_CAPTURE;
            sram_tag <= next_tag(sram_tag);
            capture_tag <= next_tag(sram_tag);
            sram_start <= 1'b1;
            state <= CAPTURE_SRAM;
          end

        CAPTURE_SRAM:
          if (sram_delivered) begin
            capture_delivered <= 1'b1;
            timer <= TIMER_BITS'(SETTLE_TIME);
            state <= CAPTURE_ARM_SEND;
          end else if (sram_lost || timer == '0) begin
            capture_reset <= 1'b1;
            state <= CAPTURE_STOP;
          end

        CAPTURE_ARM_SEND:
          if (fe_clock_lost || timer == '0) begin
            capture_lost <= fe_clock_lost;
            capture_reset <= !fe_clock_lost;
            state <= CAPTURE_STOP;
          end else if (!fe_pending) begin
            fe_start <= 1'b1;
            state <= CAPTURE_ARM;
          end

        CAPTURE_ARM:
          if (fe_delivered) begin
            state <= CAPTURE_RUN;
          end else if (fe_lost || fe_clock_lost || timer == '0) begin
            capture_lost <= fe_clock_lost;
            capture_reset <= !fe_clock_lost;
            state <= CAPTURE_STOP;
          end

        CAPTURE_RUN:
          if (abort_request) begin
            capture_aborted <= 1'b1;
            state <= CAPTURE_STOP;
          end else if (fe_clock_lost) begin
            capture_lost <= 1'b1;
            state <= CAPTURE_STOP;
          end else if (fe_in_reset || sram_in_reset || !pll_locked) begin
            capture_reset <= 1'b1;
            state <= CAPTURE_STOP;
          end else if (sram_status_valid && sram_status.tag == sram_tag) begin
            capture_count <= sram_status.capture_count;
            if (sram_status.capture_count != '0)
              capture_state <= 2'd2;
            if (sram_status.capture_complete) begin
              capture_complete <= sram_status.capture_count == capture_words;
              state <= CAPTURE_END;
            end
          end

        // the front end is reset so that capture_unit and the capture fifo start clean
        CAPTURE_STOP: begin
          reset_request[0] <= 1'b1;
          hold_count <= 6'(RESET_HOLD);
          timer <= TIMER_BITS'(SETTLE_TIME);
          if (!sram_in_reset && !sram_pending) begin
            sram_operation <= SRAM_STOP;
            sram_tag <= next_tag(sram_tag);
            sram_start <= 1'b1;
          end
          state <= CAPTURE_SETTLE;
        end

        // a reset of the sram_clk domain is answered by a snapshot sent in the reset, whose reset
        // tag is that of the capture or of a stop that arrived before the reset. The word counts
        // outlive a reset, so a capture command that never arrived keeps its count of 0.
        CAPTURE_SETTLE:
          if (sram_status_valid && sram_status.tag == sram_tag && !sram_pending && !sram_start) begin
            if (capture_delivered)
              capture_count <= sram_status.capture_count;
            state <= CAPTURE_END;
          end else if (sram_status_valid && sram_status.reset_tag != '0
                       && (sram_status.reset_tag == capture_tag || sram_status.reset_tag == sram_tag)) begin
            if (capture_delivered)
              capture_count <= sram_status.capture_count;
            state <= CAPTURE_END;
          end else if (timer == '0) begin
            state <= CAPTURE_END;
          end

        CAPTURE_END:
          if (hold_count == 6'd0) begin
            capturing <= 1'b0;
            capture_state <= 2'd3;
            capture_valid <= capture_complete;
            event_capture_done <= !capture_aborted;
            event_error <= !capture_aborted && !capture_complete;
            state <= IDLE;
          end

        // search passes in order
        SEARCH_NEXT:
          if (abort_request) begin
            state <= ABORT_RESET;
          end else if (search_hypothesis[2]) begin
            scan_index <= '0;
            pick_valid <= 1'b0;
            state <= CONFIRM_SELECT;
          end else if (!hypothesis_mask[search_hypothesis[1:0]] || windows_left == 7'd0
                       || search_window >= 7'(WINDOWS)) begin
            search_hypothesis <= search_hypothesis + 3'd1;
            search_window <= window_first;
            windows_left <= window_count;
          end else begin
            pass_hypothesis <= search_hypothesis[1:0];
            pass_window <= search_window;
            pass_entry <= pass_index(search_hypothesis[1:0], search_window);
            search_window <= search_window + 7'd1;
            windows_left <= windows_left - 7'd1;
            run_mode <= RUN_SEARCH;
            attempt <= 1'b0;
            state <= ATTEMPT_START;
          end

        // one pass, repeated once after a time limit
        ATTEMPT_START: begin
          timer <= TIMER_BITS'(PASS_TIME_LIMIT);
          state <= ATTEMPT_DOMAINS;
        end

        ATTEMPT_DOMAINS:
          if (abort_request) begin
            state <= ABORT_RESET;
          end else if (timer == '0) begin
            state <= PASS_FAIL;
          end else if (!sram_in_reset && !corr_in_reset && hold_count == 6'd0 && !corr_pending
                       && !sram_pending) begin
            if (code_loaded) begin
              state <= PARAM_CARRIER;
            end else if (map_clear_owed) begin
              corr_operation <= CORR_MAP_CLEAR;
              corr_tag <= next_tag(corr_tag);
              corr_start <= 1'b1;
              state <= CLEAR_SEND;
            end else begin
              corr_operation <= CORR_CODE_LOAD;
              corr_tag <= next_tag(corr_tag);
              corr_start <= 1'b1;
              state <= CODE_SEND;
            end
          end

        // the code load takes far longer than the map clear, so its end also marks the clear done
        CLEAR_SEND:
          if (corr_lost) begin
            state <= PASS_FAIL;
          end else if (corr_delivered) begin
            corr_operation <= CORR_CODE_LOAD;
            corr_tag <= next_tag(corr_tag);
            corr_start <= 1'b1;
            state <= CODE_SEND;
          end

        CODE_SEND:
          if (corr_lost) begin
            state <= PASS_FAIL;
          end else if (corr_delivered) begin
            state <= CODE_WAIT;
          end

        CODE_WAIT:
          if (abort_request) begin
            state <= ABORT_RESET;
          end else if (timer == '0) begin
            state <= PASS_FAIL;
          end else if (corr_status_valid && corr_status.tag == corr_tag && corr_status.code_ready) begin
            code_loaded <= 1'b1;
            map_clear_owed <= 1'b0;
            state <= PARAM_CARRIER;
          end

        PARAM_CARRIER: begin
          product <= 82'sd32768;
          operand <= 49'(centre_frequency);
          factor <= 32'd13757330;
          subtract <= 1'b0;
          launch <= 1'b1;
          remainder <= 25'(window_base) + PERIOD_OFFSET;
          divisor <= PERIOD_OFFSET;
          quotient_ten <= '0;
          divide_count <= 4'd10;
          state <= PARAM_RATE;
        end

        PARAM_RATE:
          if (engine_idle) begin
            carrier_word <= product[47:16];
            product <= 82'sd8388608;
            factor <= 32'd28402230;
            launch <= 1'b1;
            state <= PARAM_DIVIDE;
          end

        // with r = B mod 20460, S0 is 4 ceil(r / 4) plus whole periods
        PARAM_DIVIDE:
          if (engine_idle && divide_count == 4'd0) begin
            code_rate <= {~product[55], product[54:24]};
            product <= 82'({remainder[24:2] + 23'(remainder[1:0] != 2'd0), 2'b00});
            operand <= 49'sd20460;
            factor <= 32'(start_periods);
            launch <= 1'b1;
            state <= PARAM_START;
          end

        // the report takes t_mid - B - c as S0 - B - c + 102300 K
        PARAM_START:
          if (engine_idle) begin
            block_start <= product[24:0];
            if (reporting) begin
              product <= 82'(start_offset);
              operand <= 49'sd102300;
              factor <= 32'(blocks_per_pass);
              launch <= 1'b1;
              state <= PARAM_MIDPOINT;
            end else begin
              corr_operation <= CORR_PASS_START;
              corr_tag <= next_tag(corr_tag);
              corr_start <= 1'b1;
              state <= PASS_SEND;
            end
          end

        PARAM_MIDPOINT:
          if (engine_idle) begin
            operand <= 49'(signed'(product[41:0]));
            factor <= 32'd10835;
            product <= '0;
            launch <= 1'b1;
            state <= PARAM_OFFSET;
          end

        PARAM_OFFSET:
          if (engine_idle) begin
            operand <= 49'(signed'(product[41:0]));
            factor <= 32'(bin_magnitude);
            product <= 82'sd34359738368;
            subtract <= bin_offset[6];
            launch <= 1'b1;
            state <= PARAM_DELAY;
          end

        PARAM_DELAY:
          if (engine_idle) begin
            result_delay <= ((32'(window_base) + 32'(result_cell)) << 4) - 32'd8 + 32'(product[81:36]);
            result_frequency <= (32'(centre_frequency) <<< 1) + (32'(bin_offset) <<< 4) + (32'(bin_offset) <<< 3)
                                + 32'(bin_offset);
            state <= REPORT_FINISH;
          end

        PASS_SEND:
          if (corr_lost) begin
            state <= PASS_FAIL;
          end else if (corr_delivered) begin
            sram_operation <= SRAM_REPLAY;
            sram_tag <= next_tag(sram_tag);
            sram_start <= 1'b1;
            state <= REPLAY_SEND;
          end

        REPLAY_SEND:
          if (sram_lost) begin
            state <= PASS_FAIL;
          end else if (sram_delivered) begin
            state <= PASS_WAIT;
          end

        PASS_WAIT:
          if (abort_request) begin
            state <= ABORT_CORR;
          end else if (pass_report_valid && pass_report.tag == corr_tag && pass_report.entry == pass_entry) begin
            result <= pass_report.result;
            passes_done <= passes_done + 9'd1;
            if (pass_report.result.error || !pass_report.result.valid) begin
              pass_errors <= pass_errors + 9'd1;
              event_error <= 1'b1;
            end
            state <= THRESHOLD_LOAD;
          end else if (timer == '0) begin
            state <= PASS_FAIL;
          end

        // reset the replay and correlator domains, which also empties the replay fifos
        PASS_FAIL: begin
          result_time_limit <= 1'b1;
          reset_request[2:1] <= 2'b11;
          hold_count <= 6'(RESET_HOLD);
          code_loaded <= 1'b0;
          state <= RECOVER;
        end

        RECOVER:
          if (hold_count == 6'd0) begin
            if (!attempt) begin
              attempt <= 1'b1;
              state <= ATTEMPT_START;
            end else begin
              result <= '0;
              result.valid <= 1'b1;
              result.error <= 1'b1;
              passes_done <= passes_done + 9'd1;
              pass_errors <= pass_errors + 9'd1;
              event_error <= 1'b1;
              state <= THRESHOLD_LOAD;
            end
          end

        // above threshold when peak * 9760 * 4096 > THRESHOLD * floor
        THRESHOLD_LOAD: begin
          pick <= new_candidate;
          state <= THRESHOLD_FLOOR;
        end

        THRESHOLD_FLOOR: begin
          product <= '0;
          operand <= 49'(pick.floor);
          factor <= 32'(threshold);
          subtract <= 1'b0;
          launch <= 1'b1;
          state <= THRESHOLD_PEAK;
        end

        THRESHOLD_PEAK:
          if (engine_idle) begin
            operand <= 49'sd39976960;
            factor <= pick.peak;
            subtract <= 1'b1;
            launch <= 1'b1;
            state <= PASS_DISPATCH;
          end

        PASS_DISPATCH:
          if (engine_idle) begin
            case (run_mode)
              RUN_SEARCH:
                if (product_negative && !result.error) begin
                  if (candidate_count < 4'(CANDIDATES)) begin
                    candidates[candidate_count] <= pick;
                    candidate_tried[candidate_count] <= 1'b0;
                    candidate_count <= candidate_count + 4'd1;
                    state <= SEARCH_NEXT;
                  end else begin
                    scan_index <= '0;
                    pick_valid <= 1'b0;
                    state <= INSERT_SCAN;
                  end
                end else begin
                  state <= SEARCH_NEXT;
                end
              RUN_RERUN:
                if (result_same_slot) begin
                  result_peak <= slot.peak;
                  result_floor <= slot.floor;
                  result_cell <= slot.peak_cell;
                  result_bin <= slot.bin;
                  result_pass <= slot_entry;
                  result_detected <= 1'b1;
                  reporting <= 1'b1;
                  state <= PARAM_CARRIER;
                end else begin
                  rerun <= result;
                  rerun_above <= product_negative && !result.error;
                  rerun_entry <= pass_entry;
                  if (run_limit) begin
                    result_time_limit <= 1'b1;
                    scan_index <= '0;
                    pick_valid <= 1'b0;
                    state <= CONFIRM_SELECT;
                  end else begin
                    run_mode <= RUN_THIRD;
                    pass_entry <= CONFIRM_ENTRY + 9'(confirm_runs);
                    confirm_runs <= confirm_runs + 5'd1;
                    attempt <= 1'b0;
                    state <= ATTEMPT_START;
                  end
                end
              default:
                state <= CONFIRM_CHECK;
            endcase
          end

        // third run equal to the rerun: the candidate is held with the rerun's values and ranked again,
        // because an upset original may have put it ahead of a better pass that was never tried
        CONFIRM_CHECK:
          if (result_same_slot) begin
            result_peak <= slot.peak;
            result_floor <= slot.floor;
            result_cell <= slot.peak_cell;
            result_bin <= slot.bin;
            result_pass <= slot_entry;
            result_detected <= 1'b1;
            reporting <= 1'b1;
            state <= PARAM_CARRIER;
          end else begin
            // pick holds the third run, equal here to the rerun
            if (result_same_rerun && rerun_above) begin
              candidates[pick_slot] <= pick;
              held_valid <= 1'b1;
              held_slot <= pick_slot;
              held_entry <= rerun_entry;
            end else begin
              result_upset <= 1'b1;
            end
            scan_index <= '0;
            pick_valid <= 1'b0;
            state <= CONFIRM_SELECT;
          end

        // slot against pick: product = slot.peak * pick.floor - pick.peak * slot.floor
        COMPARE_FIRST: begin
          product <= '0;
          operand <= 49'(pick.floor);
          factor <= slot.peak;
          subtract <= 1'b0;
          launch <= 1'b1;
          state <= COMPARE_SECOND;
        end

        COMPARE_SECOND:
          if (engine_idle) begin
            operand <= 49'(slot.floor);
            factor <= pick.peak;
            subtract <= 1'b1;
            launch <= 1'b1;
            state <= COMPARE_WAIT;
          end

        COMPARE_WAIT:
          if (engine_idle)
            state <= compare_return;

        // a full list: find the worst candidate, ties to the higher pass index
        INSERT_SCAN:
          if (scan_index == 4'(CANDIDATES)) begin
            slot_index <= pick_slot;
            pick <= new_candidate;
            state <= INSERT_WORST;
          end else begin
            slot_index <= scan_index;
            state <= INSERT_READ;
          end

        INSERT_READ:
          state <= INSERT_EXAMINE;

        INSERT_EXAMINE:
          if (!pick_valid) begin
            pick <= slot;
            pick_slot <= scan_index;
            pick_valid <= 1'b1;
            scan_index <= scan_index + 4'd1;
            state <= INSERT_SCAN;
          end else begin
            compare_return <= INSERT_SCAN_DECIDE;
            state <= COMPARE_FIRST;
          end

        INSERT_SCAN_DECIDE: begin
          if (product_negative || (product_zero && slot_order > pick_order)) begin
            pick <= slot;
            pick_slot <= scan_index;
          end
          scan_index <= scan_index + 4'd1;
          state <= INSERT_SCAN;
        end

        // the worst candidate is in slot and the new pass in pick
        INSERT_WORST: begin
          compare_return <= INSERT_DECIDE;
          state <= COMPARE_FIRST;
        end

        // the new pass has the highest index, so it must be strictly better
        INSERT_DECIDE: begin
          if (product_negative) begin
            candidates[pick_slot] <= pick;
            candidate_tried[pick_slot] <= 1'b0;
          end
          state <= SEARCH_NEXT;
        end

        // confirmation: best untried or held candidate, ties to the lower pass index
        CONFIRM_SELECT:
          if (abort_request) begin
            state <= ABORT_RESET;
          end else if (scan_index == candidate_count) begin
            if (!pick_valid) begin
              state <= REPORT_FINISH;
            end else begin
              slot_index <= pick_slot;
              pass_hypothesis <= pick.hypothesis;
              pass_window <= pick.window;
              if (held_valid && pick_slot == held_slot)
                state <= CONFIRM_HELD;
              else
                state <= CONFIRM_START;
            end
          end else begin
            slot_index <= scan_index;
            state <= CONFIRM_READ;
          end

        CONFIRM_READ:
          state <= CONFIRM_EXAMINE;

        // a candidate left untried at the run limit also sets the time limit bit
        CONFIRM_EXAMINE: begin
          if (!candidate_tried[scan_index] && run_limit)
            result_time_limit <= 1'b1;
          if (!slot_eligible || !pick_valid) begin
            if (slot_eligible) begin
              pick <= slot;
              pick_slot <= scan_index;
              pick_valid <= 1'b1;
            end
            scan_index <= scan_index + 4'd1;
            state <= CONFIRM_SELECT;
          end else begin
            compare_return <= CONFIRM_SELECT_DECIDE;
            state <= COMPARE_FIRST;
          end
        end

        CONFIRM_SELECT_DECIDE: begin
          if ((!product_negative && !product_zero) || (product_zero && slot_order < pick_order)) begin
            pick <= slot;
            pick_slot <= scan_index;
          end
          scan_index <= scan_index + 4'd1;
          state <= CONFIRM_SELECT;
        end

        // slot keeps the candidate through its runs, for the comparisons and the report
        CONFIRM_START: begin
          candidate_tried[pick_slot] <= 1'b1;
          result_tried <= result_tried + 8'd1;
          pass_entry <= CONFIRM_ENTRY + 9'(confirm_runs);
          confirm_runs <= confirm_runs + 5'd1;
          run_mode <= RUN_RERUN;
          attempt <= 1'b0;
          state <= ATTEMPT_START;
        end

        // the held candidate is reported with its rerun's values and entry, once slot and window_base
        // have followed the pick
        CONFIRM_HELD:
          state <= CONFIRM_HELD_REPORT;

        CONFIRM_HELD_REPORT: begin
          result_peak <= slot.peak;
          result_floor <= slot.floor;
          result_cell <= slot.peak_cell;
          result_bin <= slot.bin;
          result_pass <= held_entry;
          result_detected <= 1'b1;
          reporting <= 1'b1;
          state <= PARAM_CARRIER;
        end

        REPORT_FINISH: begin
          if (result_detected) begin
            result_hypothesis <= pass_hypothesis;
            result_window <= pass_window;
          end
          result_valid <= 1'b1;
          search_done <= 1'b1;
          searching <= 1'b0;
          event_search_done <= 1'b1;
          reporting <= 1'b0;
          state <= IDLE;
        end

        // abort: stop the pass, then reset both domains so that the replay fifos are empty
        ABORT_CORR:
          if (!corr_pending) begin
            if (!corr_in_reset) begin
              corr_operation <= CORR_PASS_ABORT;
              corr_tag <= next_tag(corr_tag);
              corr_start <= 1'b1;
            end
            state <= ABORT_SRAM;
          end

        ABORT_SRAM:
          if (!corr_pending && !corr_start && !sram_pending) begin
            if (!sram_in_reset) begin
              sram_operation <= SRAM_STOP;
              sram_tag <= next_tag(sram_tag);
              sram_start <= 1'b1;
            end
            state <= ABORT_RESET;
          end

        ABORT_RESET:
          if (!sram_pending && !sram_start) begin
            reset_request[2:1] <= 2'b11;
            hold_count <= 6'(RESET_HOLD);
            code_loaded <= 1'b0;
            searching <= 1'b0;
            state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
