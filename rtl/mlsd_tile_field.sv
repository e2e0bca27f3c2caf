module mlsd_tile_field
  import mlsd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [1:0] start_position,

  input  logic                                       state_valid,
  input  logic [STEP_WIDTH-1:0]                      state_step,
  input  logic [1:0]                                 state_position,
  input  logic [STATES-1:0][1:0]                     state_decision,
  input  logic [STATES-1:0][SPAN-1:0][1:0]           state_history,
  input  logic [STATES-1:0][METRIC_WIDTH-1:0]        state_metric,

  input  logic [1:0][STATES-1:0][BASE_WIDTH-1:0]     tap_base,
  input  logic [1:0][SPAN-1:0][TAP_WIDTH-1:0]        tap_single,
  input  logic [1:0][SPAN-1:0][TRIPLE_WIDTH-1:0]     tap_triple,

  output logic                                       valid,
  output logic [STEP_WIDTH-1:0]                      step,
  output logic [1:0]                                 position,
  output logic [STATES-1:0][SPAN-1:0][1:0]           history,
  output logic [STATES-1:0][METRIC_WIDTH-1:0]        metric,
  output logic [1:0][STATES-1:0][PARTIAL_WIDTH-1:0]  partial
);

  logic                                      next_valid;
  logic [STEP_WIDTH-1:0]                     next_step;
  logic [1:0]                                next_position;
  logic [STATES-1:0][SPAN-1:0][1:0]          next_history;
  logic [STATES-1:0][METRIC_WIDTH-1:0]       next_metric;
  logic [1:0][STATES-1:0][PARTIAL_WIDTH-1:0] next_partial;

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
  end

  // survivor select
  always_comb begin
    for (int a = 0; a < STATES; a++) begin
      logic [1:0] predecessor;
      predecessor = state_decision[a];
      next_history[a][0] = predecessor;
      for (int i = 1; i < SPAN; i++) begin
        next_history[a][i] = state_history[predecessor][i - 1];
      end
      if (start) begin
        next_history[a] = '0;
      end
    end
  end

  // partial field sums over h1 and the older taps
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < STATES; s++) begin
        logic signed [PARTIAL_WIDTH-1:0] sum;
        logic [3:0] negatives;
        negatives = '0;
        sum = PARTIAL_WIDTH'($signed(tap_base[c][s]));
        for (int i = 0; i < SPAN; i++) begin
          logic [1:0] symbol;
          logic signed [PARTIAL_WIDTH-1:0] magnitude;
          symbol = next_history[s][i];
          if (symbol[1] == symbol[0]) begin
            magnitude = PARTIAL_WIDTH'($signed(tap_triple[c][i]));
          end else begin
            magnitude = PARTIAL_WIDTH'($signed(tap_single[c][i]));
          end
          // negative levels add the complement here and the missing ones below
          sum = sum + (symbol[1] ? magnitude : ~magnitude);
          negatives = negatives + {3'b000, !symbol[1]};
        end
        next_partial[c][s] = sum + PARTIAL_WIDTH'(negatives);
      end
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
  end

endmodule
