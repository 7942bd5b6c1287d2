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

  // top level
  localparam int REPORT_WIDTH = 64;
  localparam int MAX_ROOTS = 8;
  localparam int ARRIVAL_SLOTS = 16;
  localparam int MAX_PREAMBLE = 63;
  localparam int ZC_PHASES = 2 * NUM_SUBCARRIERS;
  localparam logic [31:0] BLOCK_ID = 32'h5052_4348;

  // reference and twiddle pipeline, cycles from the sequencer's issue register to the rotator output
  localparam int ROTATOR_LATENCY = 17;
  localparam int REFERENCE_LATENCY = ROTATOR_LATENCY + 2;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ROOTS = 8'h03;
  localparam logic [7:0] REG_NCS = 8'h04;
  localparam logic [7:0] REG_THRESHOLD = 8'h05;
  localparam logic [7:0] REG_SCALE = 8'h06;
  localparam logic [7:0] REG_DOPPLER = 8'h07;
  localparam logic [7:0] REG_OCCASIONS = 8'h08;
  localparam logic [7:0] REG_DROPPED = 8'h09;
  localparam logic [7:0] REG_RX_ERRORS = 8'h0A;
  localparam logic [7:0] REG_BANK_ENABLE = 8'h0B;
  localparam logic [7:0] REG_ROOT_U = 8'h10;
  localparam logic [7:0] REG_ROOT_WIN = 8'h18;

endpackage
