module mlsd_tile_level
  import mlsd_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic                                      in_valid,
  input  logic [STEP_WIDTH-1:0]                     in_step,
  input  logic [1:0]                                in_position,
  input  logic [STATES-1:0][HISTORY-1:0][1:0]       in_history,
  input  logic [STATES-1:0][METRIC_WIDTH-1:0]       in_metric,
  input  logic [1:0][STATES-1:0][PARTIAL_WIDTH-1:0] in_partial,
  input  logic [1:0][STATES-1:0][BASE_WIDTH-1:0]    in_base,
  input  logic [1:0][TAP_WIDTH-1:0]                 in_current_single,
  input  logic [1:0][TRIPLE_WIDTH-1:0]              in_current_triple,
  input  logic [SHIFT_WIDTH-1:0]                    in_shift,
  input  logic [SAMPLE_WIDTH-1:0]                   in_sample,

  output logic                                                valid,
  output logic [STEP_WIDTH-1:0]                               step,
  output logic [1:0]                                          position,
  output logic [STATES-1:0][HISTORY-1:0][1:0]                 history,
  output logic [STATES-1:0][METRIC_WIDTH-1:0]                 metric,
  output logic [1:0][STATES-1:0][STATES-1:0][LEVEL_WIDTH-1:0] level,
  output logic [SAMPLE_WIDTH-1:0]                             sample
);

  logic [1:0][STATES-1:0][STATES-1:0][LEVEL_WIDTH-1:0] next_level;

  // field sums, shift and saturation
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic signed [FIELD_WIDTH-1:0] current [STATES];
      current[0] = -FIELD_WIDTH'($signed(in_current_triple[c]));
      current[1] = -FIELD_WIDTH'($signed(in_current_single[c]));
      current[2] = FIELD_WIDTH'($signed(in_current_single[c]));
      current[3] = FIELD_WIDTH'($signed(in_current_triple[c]));
      for (int s = 0; s < STATES; s++) begin
        logic signed [FIELD_WIDTH-1:0] base;
        logic signed [FIELD_WIDTH-1:0] older;
        base = FIELD_WIDTH'($signed(in_base[c][s]));
        older = FIELD_WIDTH'($signed(in_partial[c][in_history[s][0]])) <<< 1;
        for (int a = 0; a < STATES; a++) begin
          logic signed [FIELD_WIDTH-1:0] field;
          logic signed [FIELD_WIDTH-1:0] shifted;
          logic signed [LEVEL_WIDTH-1:0] saturated;
          field = base + older + current[a];
          shifted = field >>> in_shift;
          if (shifted > FIELD_WIDTH'(255)) begin
            saturated = 9'sd255;
          end else if (shifted < -FIELD_WIDTH'(256)) begin
            saturated = -9'sd256;
          end else begin
            saturated = shifted[LEVEL_WIDTH-1:0];
          end
          // sign and ones' complement magnitude, so that the square needs no negation
          next_level[c][s][a] = {saturated[8], saturated[7:0] ^ {8{saturated[8]}}};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
    step <= in_step;
    position <= in_position;
    history <= in_history;
    metric <= in_metric;
    level <= next_level;
    sample <= in_sample;
  end

endmodule
