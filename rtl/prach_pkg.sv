// Shared sizes and bus fields of both levels
package prach_pkg;

  // levels
  localparam int NUM_BANKS = 4;
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 5;
  localparam int SCAN_WIDTH = NUM_BANKS * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // occasion and transform sizes
  localparam int NUM_SUBCARRIERS = 839;
  localparam int FFT_POINTS = 1024;
  localparam int FFT_STAGES = 10;
  localparam int OCCASION_WORDS = 2 * NUM_SUBCARRIERS;

  // broadcast control word
  localparam int BC_CTRL_WIDTH = 13;
  localparam int BC_PHASE_LSB = 0;
  localparam int BC_STAGE_LSB = 2;
  localparam int BC_ANTENNA = 6;
  localparam int BC_ROOT_LSB = 7;
  localparam int BC_FIRST = 10;
  localparam int BC_LAST = 11;
  localparam int BC_PASS = 12;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_LOAD = 2'd1;
  localparam logic [1:0] PHASE_FFT = 2'd2;

  // bank result word
  localparam int RES_WIDTH = 59;
  localparam int RES_DONE = 58;

endpackage
