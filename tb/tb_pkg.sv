package tb_pkg;

  // signal synthesizer
  import "DPI-C" function void acq_synth_reset();
  import "DPI-C" function int acq_synth_set(input string key, input real value);
  import "DPI-C" function int acq_synth_build(input longint first_sample, input longint sample_count);
  import "DPI-C" function int acq_synth_fe_code(input longint n);

  // engine model
  import "DPI-C" function void acq_model_reset();
  import "DPI-C" function void acq_model_write_reg(input int address, input int unsigned data);
  import "DPI-C" function int unsigned acq_model_read_reg(input int address);
  import "DPI-C" function int acq_model_capture();
  import "DPI-C" function longint acq_model_capture_word(input int word);
  import "DPI-C" function void acq_model_flip_bits(input int word, input longint mask);
  import "DPI-C" function int acq_model_run_pass(input int hypothesis, input int window, input int map_entry);
  import "DPI-C" function int acq_model_search();

  // check counting and the end of the run
  import "DPI-C" function void tb_check(input int condition, input string what);
  import "DPI-C" function void tb_require(input int condition, input string what);
  import "DPI-C" function void tb_finish();

  // link sends checked against busy
  import "DPI-C" function int tb_link_register(input string name);
  import "DPI-C" function void tb_link_checked(input int link);
  import "DPI-C" function longint tb_link_sends();

  // register addresses
  localparam int ID = 'h0000;
  localparam int STATUS = 'h0001;
  localparam int COMMAND = 'h0002;
  localparam int DOMAIN_RESET = 'h0003;
  localparam int IRQ_STATUS = 'h0004;
  localparam int IRQ_ENABLE = 'h0005;
  localparam int WATCHDOG_KEY = 'h0008;
  localparam int WATCHDOG_TIMEOUT = 'h0009;
  localparam int G2_INIT = 'h0010;
  localparam int DOPPLER = 'h0011;
  localparam int NH_PATTERN = 'h0012;
  localparam int PRED_DELAY = 'h0013;
  localparam int PRED_NH_INDEX = 'h0014;
  localparam int THRESHOLD = 'h0015;
  localparam int REQUANT_THRESHOLD = 'h0016;
  localparam int CAPTURE_WORDS = 'h0018;
  localparam int BLOCKS_PER_PASS = 'h0019;
  localparam int WINDOW_FIRST = 'h001A;
  localparam int WINDOW_COUNT = 'h001B;
  localparam int HYPOTHESIS_MASK = 'h001C;
  localparam int RESULT_STATUS = 'h0020;
  localparam int RESULT_DELAY = 'h0021;
  localparam int RESULT_FREQUENCY = 'h0022;
  localparam int RESULT_PEAK = 'h0023;
  localparam int RESULT_FLOOR_LOW = 'h0024;
  localparam int RESULT_FLOOR_HIGH = 'h0025;
  localparam int RESULT_CELL = 'h0026;
  localparam int RESULT_PASS = 'h0027;
  localparam int SEARCH_PROGRESS = 'h0028;
  localparam int CAPTURE_STATUS = 'h0030;
  localparam int CAPTURE_COUNT = 'h0031;
  localparam int ECC_SRAM_A = 'h0040;
  localparam int ECC_SRAM_B = 'h0041;
  localparam int ECC_CODE_RAM = 'h0042;
  localparam int ECC_RESULT_MAP = 'h0043;
  localparam int SPI_ERRORS = 'h0044;
  localparam int RESULT_MAP = 'h1000;

  localparam int unsigned WATCHDOG_KEY_VALUE = 32'h5AFED06E;

  // command bits
  localparam int unsigned COMMAND_CAPTURE = 1;
  localparam int unsigned COMMAND_SEARCH = 2;
  localparam int unsigned COMMAND_ABORT = 4;

  // status bits
  localparam int STATUS_CAPTURE_VALID = 0;
  localparam int STATUS_CAPTURING = 1;
  localparam int STATUS_SEARCHING = 2;
  localparam int STATUS_SEARCH_DONE = 3;
  localparam int STATUS_DETECTED = 4;
  localparam int STATUS_FE_LOST = 5;
  localparam int STATUS_FE_IRREGULAR = 6;
  localparam int STATUS_PLL_LOCKED = 7;
  localparam int STATUS_OWNER_B = 8;

  // spi status byte bits
  localparam int SPI_CRC_ERROR = 0;
  localparam int SPI_OWNER = 1;
  localparam int SPI_NOT_OWNER = 2;

  // clock controls, read by the clock generators
  real corr_ppm = 0.0;
  real sram_ppm = 0.0;
  real ctrl_ppm = 0.0;
  real fe_ppm = 0.0;
  real sram_stretch = 1.0;
  bit pll_unlock = 0;
  bit fe_running = 1;

  function automatic real half_period(real period_ns, real ppm, real stretch);
    return 0.5 * period_ns * stretch / (1.0 + ppm * 1.0e-6);
  endfunction

  function automatic logic [7:0] crc8(input logic [7:0] bytes[16], input int count);
    /* verilator no_inline_task */
    logic [7:0] crc;
    crc = 8'hFF;
    for (int i = 0; i < count; i++) begin
      crc ^= bytes[i];
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

endpackage
