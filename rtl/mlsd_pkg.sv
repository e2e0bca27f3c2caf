package mlsd_pkg;

  // detection
  localparam int SPAN = 9;
  localparam int STATES = 4;
  localparam int TAPS = SPAN + 2;
  localparam int HISTORY = SPAN - 1;
  localparam int TAP_WIDTH = 10;
  localparam int TRIPLE_WIDTH = TAP_WIDTH + 2;
  localparam int SAMPLE_WIDTH = 8;
  localparam int LEVEL_WIDTH = 9;
  localparam int ENERGY_WIDTH = 2 * LEVEL_WIDTH;
  localparam int BRANCH_WIDTH = 10;
  localparam int RESIDUAL_WIDTH = BRANCH_WIDTH + 1;
  localparam int METRIC_WIDTH = 12;
  localparam int SHIFT_WIDTH = 4;

  // the bounds are the largest carrier plus three times the largest tap on every term
  localparam int PARTIAL_WIDTH = $clog2(2048 + 1536 * SPAN) + 1;
  localparam int BASE_WIDTH = PARTIAL_WIDTH;
  localparam int FIELD_WIDTH = $clog2(2048 + 1536 * (SPAN + 1)) + 1;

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

  // a precedes b when (a - b) mod 4096 has its top bit set
  function automatic logic metric_less(input logic [METRIC_WIDTH-1:0] a, input logic [METRIC_WIDTH-1:0] b);
    logic [METRIC_WIDTH-1:0] difference;
    difference = a - b;
    return difference[METRIC_WIDTH-1];
  endfunction

  // lowest index among the smallest, as the tournament 0-1, 2-3, then winners
  function automatic logic [1:0] best_of_four(input logic [STATES-1:0][METRIC_WIDTH-1:0] metric);
    logic [1:0] low;
    logic [1:0] high;
    low = metric_less(metric[1], metric[0]) ? 2'd1 : 2'd0;
    high = metric_less(metric[3], metric[2]) ? 2'd3 : 2'd2;
    return metric_less(metric[high], metric[low]) ? high : low;
  endfunction

endpackage
