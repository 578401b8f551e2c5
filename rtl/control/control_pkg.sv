package control_pkg;

  // sram command operations
  localparam logic [1:0] SRAM_CAPTURE = 2'd0;
  localparam logic [1:0] SRAM_REPLAY = 2'd1;
  localparam logic [1:0] SRAM_STOP = 2'd2;

  // correlator command operations
  localparam logic [1:0] CORR_CODE_LOAD = 2'd0;
  localparam logic [1:0] CORR_PASS_START = 2'd1;
  localparam logic [1:0] CORR_PASS_ABORT = 2'd2;
  localparam logic [1:0] CORR_MAP_CLEAR = 2'd3;

  // control to front end
  typedef struct packed {
    logic [7:0] requant_threshold;
    logic [22:0] words;
  } fe_command_t;

  // control to sram_clk
  typedef struct packed {
    logic [1:0] tag;
    logic [1:0] operation;
    logic [22:0] words;
  } sram_command_t;

  // sram_clk snapshot, counters as increments since the previous snapshot
  typedef struct packed {
    logic [1:0] tag;
    logic [1:0] reset_tag;
    logic capture_complete;
    logic [22:0] capture_count;
    logic [15:0] ecc_a_corrected;
    logic [15:0] ecc_a_uncorrectable;
    logic [15:0] ecc_b_corrected;
    logic [15:0] ecc_b_uncorrectable;
  } sram_status_t;

  // control to corr_clk
  typedef struct packed {
    logic [1:0] tag;
    logic [1:0] operation;
    logic [12:0] g2_init;
    acq_pkg::pass_params_t pass_params;
  } corr_command_t;

  // corr_clk snapshot
  typedef struct packed {
    logic [1:0] tag;
    logic code_ready;
    logic [15:0] ecc_code_corrected;
    logic [15:0] ecc_code_uncorrectable;
    logic [15:0] ecc_map_corrected;
    logic [15:0] ecc_map_uncorrectable;
  } corr_status_t;

  // the layout of acq_pkg::pass_result_t
  typedef struct packed {
    logic valid;
    logic error;
    logic [5:0] bin;
    logic [7:0] peak_cell;
    logic [47:0] floor;
    logic [31:0] peak;
  } pass_outcome_t;

  // corr_clk pass completion
  typedef struct packed {
    logic [1:0] tag;
    logic [8:0] entry;
    pass_outcome_t result;
  } pass_report_t;

  // result map access
  typedef struct packed {
    logic tag;
    logic [8:0] entry;
    logic [1:0] word;
  } map_request_t;

  typedef struct packed {
    logic tag;
    logic [31:0] data;
  } map_response_t;

endpackage
