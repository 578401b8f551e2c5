package acq_pkg;

  // correlator geometry
  localparam int LANES = 256;
  localparam int QUADRANTS = 4;
  localparam int QUADRANT_LANES = LANES / QUADRANTS;
  localparam int GUARD_LANES = 6;
  localparam int SAMPLES_PER_CLOCK = 4;
  localparam int REPLICA_TAPS = LANES + SAMPLES_PER_CLOCK - 1;

  // block structure
  localparam int BLOCK_SAMPLES = 204600;
  localparam int BLOCK_CLOCKS = BLOCK_SAMPLES / SAMPLES_PER_CLOCK;
  localparam int SEGMENTS = 32;
  localparam int BINS = 40;
  localparam int ACCUMULATORS = 4;
  localparam int UNIT_BINS = BINS / ACCUMULATORS;

  // code
  localparam int CODE_CHIPS = 10230;
  localparam int CODE_SAMPLES = 20460;
  localparam int CODE_WORDS = 320;
  localparam int SECONDARY_CHIPS = 20;

  // search
  localparam int WINDOWS = 84;
  localparam int HYPOTHESES = 4;
  localparam int WINDOW_CELLS = LANES - 2 * GUARD_LANES;
  localparam int WINDOW_OFFSET = 10254;
  localparam int MAP_ENTRIES = 512;
  localparam int CONFIRM_RUNS = 17;

  // widths
  localparam int WIPED_WIDTH = 5;
  localparam int SEGMENT_WIDTH = 17;
  localparam int TWIDDLE_WIDTH = 10;
  localparam int BIN_WIDTH = 18;
  localparam int MAGNITUDE_WIDTH = 24;
  localparam int MAGNITUDE_SHIFT = 4;
  localparam int CELL_WIDTH = 32;
  localparam int FLOOR_WIDTH = 48;

  // capture word
  localparam int WORD_SAMPLES = 7;
  localparam int WORD_DATA = 29;
  localparam int WORD_BITS = 36;
  localparam int SRAM_ADDRESS_BITS = 21;
  localparam int CAPTURE_WORD_BITS = 23;

  // nco constants
  localparam longint CARRIER_SCALE = 64'd13757330;
  localparam longint CODE_SCALE = 64'd28402230;
  localparam int DRIFT_SCALE = 1057;
  localparam int REPORT_SCALE = 10835;

  // register reset values
  localparam logic [31:0] ENGINE_ID = 32'hB31A0001;
  localparam logic [15:0] THRESHOLD_RESET = 16'h1AB0;
  localparam logic [7:0] REQUANT_THRESHOLD_RESET = 8'd95;
  localparam logic [15:0] WATCHDOG_TIMEOUT_RESET = 16'd1000;
  localparam logic [31:0] WATCHDOG_KEY = 32'h5AFED06E;

  // everything a pass needs, held stable across the crossing
  typedef struct packed {
    logic [8:0] map_entry;
    logic [1:0] hypothesis;
    logic [6:0] window;
    logic signed [24:0] base;
    logic [31:0] carrier_word;
    logic [31:0] code_rate;
    logic [4:0] nh_index;
    logic [19:0] nh_pattern;
    logic [24:0] block_start;
    logic [7:0] blocks;
    logic [22:0] capture_words;
  } pass_params_t;

  typedef struct packed {
    logic valid;
    logic error;
    logic [5:0] peak_bin;
    logic [7:0] peak_cell;
    logic [FLOOR_WIDTH-1:0] floor;
    logic [CELL_WIDTH-1:0] peak;
  } pass_result_t;

  // hamming check bits of a secded code, the overall parity bit not counted
  function automatic int secded_check_bits(int data_bits);
    return (data_bits <= 4) ? 3 : (data_bits <= 11) ? 4 : (data_bits <= 26) ? 5
         : (data_bits <= 57) ? 6 : (data_bits <= 120) ? 7 : 8;
  endfunction

endpackage
