// Icarus 13 takes a wildcard-imported parameter that is first named in a port connection
// for an implicit one-bit net, which floats. With implicit nets off it finds the import.
`default_nettype none

// Icarus takes no DPI imports, so the four-state bench has its own tb_pkg with the
// clock controls that the shared PLL stand-in and SRAM model read.
package tb_pkg;

  // register addresses
  localparam int ID = 'h0000;
  localparam int COMMAND = 'h0002;
  localparam int IRQ_STATUS = 'h0004;
  localparam int CAPTURE_WORDS = 'h0018;
  localparam int CAPTURE_STATUS = 'h0030;
  localparam int CAPTURE_COUNT = 'h0031;

  // command bits
  localparam int unsigned COMMAND_CAPTURE = 1;
  localparam int unsigned COMMAND_SEARCH = 2;
  localparam int unsigned COMMAND_ABORT = 4;

  // clock controls, read by the clock generators
  real corr_ppm = 0.0;
  real sram_ppm = 0.0;
  real ctrl_ppm = 0.0;
  real sram_stretch = 1.0;
  bit pll_unlock = 0;

  function automatic real half_period(real period_ns, real ppm, real stretch);
    return 0.5 * period_ns * stretch / (1.0 + ppm * 1.0e-6);
  endfunction

endpackage
