module mlsd_tile_energy
  import mlsd_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic                                      in_valid,
  input  logic [STEP_WIDTH-1:0]                     in_step,
  input  logic [1:0]                                in_position,
  input  logic [STATES-1:0][SPAN-1:0][1:0]          in_history,
  input  logic [STATES-1:0][METRIC_WIDTH-1:0]       in_metric,
  input  logic [1:0][STATES-1:0][STATES-1:0][LEVEL_WIDTH-1:0] in_level,
  input  logic [SAMPLE_WIDTH-1:0]                   in_sample,

  output logic                                      valid,
  output logic [STEP_WIDTH-1:0]                     step,
  output logic [1:0]                                position,
  output logic [STATES-1:0][SPAN-1:0][1:0]          history,
  output logic [STATES-1:0][METRIC_WIDTH-1:0]       metric,
  output logic [STATES-1:0][STATES-1:0][BRANCH_WIDTH-1:0] energy,
  output logic [SAMPLE_WIDTH-1:0]                   sample
);

  logic [STATES-1:0][STATES-1:0][BRANCH_WIDTH-1:0] next_energy;

  // bits 17:8 of re^2 + im^2
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      for (int a = 0; a < STATES; a++) begin
        logic signed [LEVEL_WIDTH-1:0] real_part;
        logic signed [LEVEL_WIDTH-1:0] imag_part;
        logic [ENERGY_WIDTH-1:0] sum;
        real_part = in_level[0][s][a];
        imag_part = in_level[1][s][a];
        sum = ENERGY_WIDTH'(real_part * real_part) + ENERGY_WIDTH'(imag_part * imag_part);
        next_energy[s][a] = sum[ENERGY_WIDTH-1:8];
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
    energy <= next_energy;
    sample <= in_sample;
  end

endmodule
