module mlsd_tile_field
  import mlsd_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [1:0] start_position,

  input  logic                                state_valid,
  input  logic [STEP_WIDTH-1:0]               state_step,
  input  logic [1:0]                          state_position,
  input  logic [STATES-1:0][1:0]              state_decision,
  input  logic [STATES-1:0][HISTORY-1:0][1:0] state_history,
  input  logic [STATES-1:0][METRIC_WIDTH-1:0] state_metric,

  input  logic [1:0][BASE_WIDTH-1:0]             tap_base,
  input  logic [1:0][TAP_WIDTH-1:0]              tap_trellis_single,
  input  logic [1:0][TRIPLE_WIDTH-1:0]           tap_trellis_triple,
  input  logic [1:0][SPAN-1:0][TAP_WIDTH-1:0]    tap_single,
  input  logic [1:0][SPAN-1:0][TRIPLE_WIDTH-1:0] tap_triple,
  input  logic [1:0][TAP_WIDTH-1:0]              tap_current_single,
  input  logic [1:0][TRIPLE_WIDTH-1:0]           tap_current_triple,
  input  logic [SHIFT_WIDTH-1:0]                 tap_shift,

  output logic                                      valid,
  output logic [STEP_WIDTH-1:0]                     step,
  output logic [1:0]                                position,
  output logic [STATES-1:0][HISTORY-1:0][1:0]       history,
  output logic [STATES-1:0][METRIC_WIDTH-1:0]       metric,
  output logic [1:0][STATES-1:0][PARTIAL_WIDTH-1:0] partial,
  output logic [1:0][STATES-1:0][BASE_WIDTH-1:0]    base,
  output logic [1:0][TAP_WIDTH-1:0]                 current_single,
  output logic [1:0][TRIPLE_WIDTH-1:0]              current_triple,
  output logic [SHIFT_WIDTH-1:0]                    shift
);

  logic                                      next_valid;
  logic [STEP_WIDTH-1:0]                     next_step;
  logic [1:0]                                next_position;
  logic [STATES-1:0][1:0]                    next_decision;
  logic [STATES-1:0][HISTORY-1:0][1:0]       next_history;
  logic [STATES-1:0][METRIC_WIDTH-1:0]       next_metric;
  logic [1:0][STATES-1:0][PARTIAL_WIDTH-1:0] next_partial;
  logic [1:0][STATES-1:0][BASE_WIDTH-1:0]    next_base;

  // step control
  always_comb begin
    next_valid = start || (state_valid && (state_step != STEP_WIDTH'(BLOCK - 1)));
    next_step = start ? '0 : state_step + 1'b1;
    if (start) begin
      next_position = start_position;
    end else if (state_step[2:0] == 3'd7) begin
      next_position = (state_position == 2'd2) ? 2'd0 : state_position + 2'd1;
    end else begin
      next_position = state_position;
    end
    next_metric = start ? '0 : state_metric;
    next_decision = start ? '0 : state_decision;
  end

  // survivor update, on histories that the add-compare-select stage clears before a start
  always_comb begin
    for (int a = 0; a < STATES; a++) begin
      next_history[a][0] = next_decision[a];
      for (int i = 1; i < HISTORY; i++) begin
        next_history[a][i] = state_history[next_decision[a]][i - 1];
      end
    end
  end

  // Sums of m over h2 and the older taps are formed for each predecessor p, before
  // the decision is known, and the level stage selects them by the decision, which
  // is the first entry of the history.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < STATES; p++) begin
        logic signed [PARTIAL_WIDTH-1:0] sum;
        sum = '0;
        for (int i = 0; i < SPAN; i++) begin
          logic [1:0]                      symbol;
          logic signed [PARTIAL_WIDTH-1:0] single;
          logic signed [PARTIAL_WIDTH-1:0] triple;
          logic signed [PARTIAL_WIDTH-1:0] multiple;
          symbol = (i == 0) ? 2'(p) : state_history[p][i - 1];
          single = PARTIAL_WIDTH'($signed(tap_single[c][i]));
          triple = PARTIAL_WIDTH'($signed(tap_triple[c][i]));
          case (symbol)
            2'd0: multiple = '0;
            2'd1: multiple = single;
            2'd2: multiple = single <<< 1;
            default: multiple = triple;
          endcase
          sum = sum + multiple;
        end
        next_partial[c][p] = sum;
      end
    end
  end

  // bases c + x(s) h1 - 3 (h2 + .. + h(SPAN+1)) of the four states
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic signed [BASE_WIDTH-1:0] single;
      logic signed [BASE_WIDTH-1:0] triple;
      single = BASE_WIDTH'($signed(tap_trellis_single[c]));
      triple = BASE_WIDTH'($signed(tap_trellis_triple[c]));
      next_base[c][0] = tap_base[c] - triple;
      next_base[c][1] = tap_base[c] - single;
      next_base[c][2] = tap_base[c] + single;
      next_base[c][3] = tap_base[c] + triple;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= next_valid;
    end
    step <= next_step;
    position <= next_position;
    history <= next_history;
    metric <= next_metric;
    partial <= next_partial;
    base <= next_base;
    current_single <= tap_current_single;
    current_triple <= tap_current_triple;
    shift <= tap_shift;
  end

endmodule
