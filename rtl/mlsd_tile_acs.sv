module mlsd_tile_acs
  import mlsd_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic                                            in_valid,
  input  logic [STEP_WIDTH-1:0]                           in_step,
  input  logic [1:0]                                      in_position,
  input  logic [STATES-1:0][SPAN-1:0][1:0]                in_history,
  input  logic [STATES-1:0][METRIC_WIDTH-1:0]             in_metric,
  input  logic [STATES-1:0][STATES-1:0][BRANCH_WIDTH-1:0] in_energy,
  input  logic [SAMPLE_WIDTH-1:0]                         in_sample,

  output logic                                            valid,
  output logic [STEP_WIDTH-1:0]                           step,
  output logic [1:0]                                      position,
  output logic [STATES-1:0][SPAN-1:0][1:0]                history,
  output logic [STATES-1:0][METRIC_WIDTH-1:0]             metric,
  output logic [STATES-1:0][1:0]                          decision
);

  logic [STATES-1:0][METRIC_WIDTH-1:0] next_metric;
  logic [STATES-1:0][1:0]              next_decision;

  // branch metrics and candidates, indexed by new state
  always_comb begin
    for (int a = 0; a < STATES; a++) begin
      logic [STATES-1:0][METRIC_WIDTH-1:0] candidate;
      for (int s = 0; s < STATES; s++) begin
        logic [BRANCH_WIDTH-1:0] energy;
        logic [BRANCH_WIDTH-1:0] branch;
        energy = in_energy[s][a];
        if (energy >= BRANCH_WIDTH'(in_sample)) begin
          branch = energy - BRANCH_WIDTH'(in_sample);
        end else begin
          branch = BRANCH_WIDTH'(in_sample) - energy;
        end
        candidate[s] = in_metric[s] + METRIC_WIDTH'(branch);
      end
      next_decision[a] = best_of_four(candidate);
      next_metric[a] = candidate[next_decision[a]];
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
    metric <= next_metric;
    decision <= next_decision;
  end

endmodule
