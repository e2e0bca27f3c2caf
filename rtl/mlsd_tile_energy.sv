module mlsd_tile_energy
  import mlsd_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic                                                in_valid,
  input  logic [STEP_WIDTH-1:0]                               in_step,
  input  logic [1:0]                                          in_position,
  input  logic [STATES-1:0][HISTORY-1:0][1:0]                 in_history,
  input  logic [STATES-1:0][METRIC_WIDTH-1:0]                 in_metric,
  input  logic [1:0][STATES-1:0][STATES-1:0][LEVEL_WIDTH-1:0] in_level,
  input  logic [SAMPLE_WIDTH-1:0]                             in_sample,

  output logic                                              valid,
  output logic [STEP_WIDTH-1:0]                             step,
  output logic [1:0]                                        position,
  output logic [STATES-1:0][HISTORY-1:0][1:0]               history,
  output logic [STATES-1:0][METRIC_WIDTH-1:0]               metric,
  output logic [5:0][METRIC_WIDTH-1:0]                      difference,
  output logic [STATES-1:0][STATES-1:0][RESIDUAL_WIDTH-1:0] residual
);

  logic [STATES-1:0][STATES-1:0][RESIDUAL_WIDTH-1:0] next_residual;
  logic [5:0][METRIC_WIDTH-1:0]                      next_difference;

  // With v the ones' complement magnitude and n the sign, a square is v^2 + n (2v + 1).
  // Row i of v^2 holds v[i] at bit 2i and v[i] v[j] at bit i + j + 1 for every j above i.
  // All rows of both squares and the sample at bit 8 go into one sum, whose bits 18:8
  // are bits 17:8 of the energy minus the sample.
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      for (int a = 0; a < STATES; a++) begin
        logic [ENERGY_WIDTH:0] sum;
        sum = -(ENERGY_WIDTH + 1)'({in_sample, 8'h00});
        for (int c = 0; c < 2; c++) begin
          logic [LEVEL_WIDTH-1:0] level;
          logic [7:0]             v;
          level = in_level[c][s][a];
          v = level[7:0];
          sum = sum + (level[8] ? (ENERGY_WIDTH + 1)'({v, 1'b1}) : '0);
          for (int i = 0; i < 8; i++) begin
            logic [ENERGY_WIDTH:0] row;
            row = (ENERGY_WIDTH + 1)'({v >> (i + 1), 2'b01}) << (2 * i);
            sum = sum + (v[i] ? row : '0);
          end
        end
        next_residual[s][a] = sum[ENERGY_WIDTH:8];
      end
    end
  end

  // path metric differences for the pairwise compares: 1-0, 3-2, 2-0, 3-0, 2-1, 3-1
  always_comb begin
    next_difference[0] = in_metric[1] - in_metric[0];
    next_difference[1] = in_metric[3] - in_metric[2];
    next_difference[2] = in_metric[2] - in_metric[0];
    next_difference[3] = in_metric[3] - in_metric[0];
    next_difference[4] = in_metric[2] - in_metric[1];
    next_difference[5] = in_metric[3] - in_metric[1];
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
    difference <= next_difference;
    residual <= next_residual;
  end

endmodule
