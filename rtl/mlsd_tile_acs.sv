module mlsd_tile_acs
  import mlsd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clear,

  input  logic                                              in_valid,
  input  logic [STEP_WIDTH-1:0]                             in_step,
  input  logic [1:0]                                        in_position,
  input  logic [STATES-1:0][HISTORY-1:0][1:0]               in_history,
  input  logic [STATES-1:0][METRIC_WIDTH-1:0]               in_metric,
  input  logic [5:0][METRIC_WIDTH-1:0]                      in_difference,
  input  logic [STATES-1:0][STATES-1:0][RESIDUAL_WIDTH-1:0] in_residual,

  output logic                                valid,
  output logic [STEP_WIDTH-1:0]               step,
  output logic [1:0]                          position,
  output logic [STATES-1:0][HISTORY-1:0][1:0] history,
  output logic [STATES-1:0][METRIC_WIDTH-1:0] metric,
  output logic [STATES-1:0][1:0]              decision
);

  logic [STATES-1:0][METRIC_WIDTH-1:0] next_metric;
  logic [STATES-1:0][1:0]              next_decision;

  // The branch metric |r| is f + n, with f the ones' complement magnitude and n the sign.
  // Candidate i precedes j when pm[i] - pm[j] + f[i] + n[i] - f[j] - n[j] has its top bit
  // set, which is written as pm[i] - pm[j] + f[i] + ~f[j] + n[i] + !n[j]. All six pairs are
  // compared at once, and the tournament only selects among them.
  function automatic logic precedes(
    input  logic [METRIC_WIDTH-1:0] difference,
    input  logic [BRANCH_WIDTH-1:0] magnitude_i,
    input  logic                    negative_i,
    input  logic [BRANCH_WIDTH-1:0] magnitude_j,
    input  logic                    negative_j
  );
    logic [METRIC_WIDTH-1:0] total;
    total = difference + METRIC_WIDTH'(magnitude_i) + ~METRIC_WIDTH'(magnitude_j)
          + METRIC_WIDTH'(negative_i) + METRIC_WIDTH'(!negative_j);
    return total[METRIC_WIDTH-1];
  endfunction

  always_comb begin
    for (int a = 0; a < STATES; a++) begin
      logic [STATES-1:0][BRANCH_WIDTH-1:0] magnitude;
      logic [STATES-1:0]                   negative;
      logic [STATES-1:0][METRIC_WIDTH-1:0] candidate;
      logic                                less_10;
      logic                                less_32;
      logic                                less_20;
      logic                                less_30;
      logic                                less_21;
      logic                                less_31;
      logic [1:0]                          low;
      logic [1:0]                          high;
      logic                                high_wins;

      // candidates
      for (int s = 0; s < STATES; s++) begin
        logic [RESIDUAL_WIDTH-1:0] residual;
        residual = in_residual[s][a];
        negative[s] = residual[RESIDUAL_WIDTH-1];
        magnitude[s] = residual[BRANCH_WIDTH-1:0] ^ {BRANCH_WIDTH{negative[s]}};
        candidate[s] = in_metric[s] + METRIC_WIDTH'(magnitude[s]) + METRIC_WIDTH'(negative[s]);
      end

      // compare and select
      less_10 = precedes(in_difference[0], magnitude[1], negative[1], magnitude[0], negative[0]);
      less_32 = precedes(in_difference[1], magnitude[3], negative[3], magnitude[2], negative[2]);
      less_20 = precedes(in_difference[2], magnitude[2], negative[2], magnitude[0], negative[0]);
      less_30 = precedes(in_difference[3], magnitude[3], negative[3], magnitude[0], negative[0]);
      less_21 = precedes(in_difference[4], magnitude[2], negative[2], magnitude[1], negative[1]);
      less_31 = precedes(in_difference[5], magnitude[3], negative[3], magnitude[1], negative[1]);
      low = less_10 ? 2'd1 : 2'd0;
      high = less_32 ? 2'd3 : 2'd2;
      case ({less_32, less_10})
        2'b00: high_wins = less_20;
        2'b01: high_wins = less_21;
        2'b10: high_wins = less_30;
        default: high_wins = less_31;
      endcase
      next_decision[a] = high_wins ? high : low;
      next_metric[a] = candidate[next_decision[a]];
    end
  end

  // a slot that starts next holds symbol 0 in every older decision
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
    step <= in_step;
    position <= in_position;
    history <= clear ? '0 : in_history;
    metric <= next_metric;
    decision <= next_decision;
  end

endmodule
