package ric_pkg;

  // filter length, accepted 12 to 20
  localparam int TAPS = 12;

  // sample timeline
  localparam int LEAD = 5;
  localparam int SYNC_TO_D4 = 6;
  localparam int REF_TO_SHIFT = 6;
  localparam int ROUND_ORIGIN = 64;
  localparam int ROUND_SAMPLES = (3 * TAPS * TAPS + 10 * TAPS + 118) / 5;

  // symbol buffer
  localparam int SYMBOL_SAMPLES = 4096;
  localparam int CP_DEFAULT = 288;

  // engine memory map
  localparam int MATRIX_WORDS = TAPS * (TAPS + 1) / 2;
  localparam int TAP_BASE = MATRIX_WORDS;
  localparam int MARK_ADDR = MATRIX_WORDS + TAPS;
  localparam logic [63:0] COMPLETE_MARK = {32'h5249_434D, 32'(TAPS)};

  localparam logic [31:0] CHIP_ID = 32'h5249_4301;

endpackage
