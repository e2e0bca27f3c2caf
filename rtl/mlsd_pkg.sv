package mlsd_pkg;

  // detection
  localparam int SPAN = 8;
  localparam int STATES = 4;
  localparam int TAPS = SPAN + 2;
  localparam int TAP_WIDTH = 10;
  localparam int SAMPLE_WIDTH = 8;
  localparam int METRIC_WIDTH = 12;
  localparam int LEVEL_WIDTH = 9;
  localparam int SHIFT_WIDTH = 4;

  // block schedule
  localparam int TILES = 8;
  localparam int SLOTS = 4;
  localparam int BLOCK = 256;
  localparam int WARMUP = 32;
  localparam int DECIDED = 192;
  localparam int TAIL = 32;
  localparam int BLOCK_WORDS = 32;
  localparam int STRIDE_WORDS = 24;
  localparam int FRAME = 1024;
  localparam int WINDOW = 32;

  // tile interface
  localparam int D_TILE = 6;
  localparam int WORD_WIDTH = 64;
  localparam int TAP_WORDS = 4;
  localparam int SLOT_WIDTH = 2;
  localparam int STEP_WIDTH = 8;
  localparam int DECISION_WIDTH = 2 * STATES;

endpackage
