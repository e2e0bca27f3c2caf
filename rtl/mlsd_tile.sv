module mlsd_tile
  import mlsd_pkg::*;
(
  input  logic       clk,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  input  logic w_rst_n,
  output logic e_rst_n,

  input  logic [63:0] w_smp_data,
  input  logic [7:0]  w_smp_sel,
  input  logic [1:0]  w_smp_slot,
  input  logic        w_smp_first,
  output logic [63:0] e_smp_data,
  output logic [7:0]  e_smp_sel,
  output logic [1:0]  e_smp_slot,
  output logic        e_smp_first,

  input  logic [63:0] w_tap_data,
  input  logic [7:0]  w_tap_sel,
  input  logic [1:0]  w_tap_slot,
  input  logic [1:0]  w_tap_word,
  output logic [63:0] e_tap_data,
  output logic [7:0]  e_tap_sel,
  output logic [1:0]  e_tap_slot,
  output logic [1:0]  e_tap_word,

  output logic [7:0]  w_dec_valid,
  output logic [7:0]  w_dec_last,
  output logic [15:0] w_dec_best,
  output logic [63:0] w_dec_bits,
  input  logic [7:0]  e_dec_valid,
  input  logic [7:0]  e_dec_last,
  input  logic [15:0] e_dec_best,
  input  logic [63:0] e_dec_bits
);

  logic rst;

  // scan is stitched in the layout
  assign scan_out = 2'b00;

  // reset hop
  always_ff @(posedge clk) begin
    e_rst_n <= w_rst_n;
  end

  assign rst = !e_rst_n;

  // sample bus hop
  always_ff @(posedge clk) begin
    e_smp_data <= w_smp_data;
    e_smp_slot <= w_smp_slot;
    if (rst) begin
      e_smp_sel <= '0;
      e_smp_first <= 1'b0;
    end else begin
      e_smp_sel <= {w_smp_sel[0], w_smp_sel[7:1]};
      e_smp_first <= w_smp_first;
    end
  end

  // tap bus hop
  always_ff @(posedge clk) begin
    e_tap_data <= w_tap_data;
    e_tap_slot <= w_tap_slot;
    e_tap_word <= w_tap_word;
    if (rst) begin
      e_tap_sel <= '0;
    end else begin
      e_tap_sel <= {w_tap_sel[0], w_tap_sel[7:1]};
    end
  end

  // words for this tile, taken after the hop
  logic sample_take;
  logic tap_take;

  assign sample_take = e_smp_sel[7];
  assign tap_take = e_tap_sel[7];

  // block schedule
  logic [SLOTS-1:0]      head;
  logic                  copy;
  logic                  start;
  logic [SLOT_WIDTH-1:0] pending_slot;

  mlsd_tile_schedule u_schedule (
    .clk         (clk),
    .rst         (rst),
    .take        (sample_take),
    .first       (e_smp_first),
    .slot        (e_smp_slot),
    .head        (head),
    .copy        (copy),
    .start       (start),
    .pending_slot(pending_slot)
  );

  // tap sets
  logic [1:0][BASE_WIDTH-1:0]             tap_base;
  logic [1:0][TAP_WIDTH-1:0]              tap_trellis_single;
  logic [1:0][TRIPLE_WIDTH-1:0]           tap_trellis_triple;
  logic [1:0][SPAN-1:0][TAP_WIDTH-1:0]    tap_single;
  logic [1:0][SPAN-1:0][TRIPLE_WIDTH-1:0] tap_triple;
  logic [1:0][TAP_WIDTH-1:0]              tap_current_single;
  logic [1:0][TRIPLE_WIDTH-1:0]           tap_current_triple;
  logic [SHIFT_WIDTH-1:0]                 tap_shift;

  mlsd_tile_taps u_taps (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .take               (tap_take),
    .word               (e_tap_word),
    .slot               (e_tap_slot),
    .data               (e_tap_data),
    .copy               (copy),
    .copy_slot          (pending_slot),
    .read_select        (head),
    .read_base          (tap_base),
    .read_trellis_single(tap_trellis_single),
    .read_trellis_triple(tap_trellis_triple),
    .read_single        (tap_single),
    .read_triple        (tap_triple),
    .read_current_single(tap_current_single),
    .read_current_triple(tap_current_triple),
    .read_shift         (tap_shift)
  );

  // recursion ring
  logic                                state_valid;
  logic [STEP_WIDTH-1:0]               state_step;
  logic [1:0]                          state_position;
  logic [STATES-1:0][HISTORY-1:0][1:0] state_history;
  logic [STATES-1:0][METRIC_WIDTH-1:0] state_metric;
  logic [STATES-1:0][1:0]              state_decision;

  logic                                      field_valid;
  logic [STEP_WIDTH-1:0]                     field_step;
  logic [1:0]                                field_position;
  logic [STATES-1:0][HISTORY-1:0][1:0]       field_history;
  logic [STATES-1:0][METRIC_WIDTH-1:0]       field_metric;
  logic [1:0][STATES-1:0][PARTIAL_WIDTH-1:0] field_partial;
  logic [1:0][STATES-1:0][BASE_WIDTH-1:0]    field_base;
  logic [1:0][TAP_WIDTH-1:0]                 field_current_single;
  logic [1:0][TRIPLE_WIDTH-1:0]              field_current_triple;
  logic [SHIFT_WIDTH-1:0]                    field_shift;

  logic                                                level_valid;
  logic [STEP_WIDTH-1:0]                               level_step;
  logic [1:0]                                          level_position;
  logic [STATES-1:0][HISTORY-1:0][1:0]                 level_history;
  logic [STATES-1:0][METRIC_WIDTH-1:0]                 level_metric;
  logic [1:0][STATES-1:0][STATES-1:0][LEVEL_WIDTH-1:0] level_level;
  logic [SAMPLE_WIDTH-1:0]                             level_sample;

  logic                                              energy_valid;
  logic [STEP_WIDTH-1:0]                             energy_step;
  logic [1:0]                                        energy_position;
  logic [STATES-1:0][HISTORY-1:0][1:0]               energy_history;
  logic [STATES-1:0][METRIC_WIDTH-1:0]               energy_metric;
  logic [5:0][METRIC_WIDTH-1:0]                      energy_difference;
  logic [STATES-1:0][STATES-1:0][RESIDUAL_WIDTH-1:0] energy_residual;

  logic [1:0]              start_position;
  logic [SAMPLE_WIDTH-1:0] sample;

  mlsd_tile_samples u_samples (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .take         (sample_take),
    .first        (e_smp_first),
    .slot         (e_smp_slot),
    .data         (e_smp_data),
    .base_select  (head),
    .base_position(start_position),
    .read_select  ({head[0], head[SLOTS-1:1]}),
    .read_position(field_position),
    .read_byte    (field_step[2:0]),
    .sample       (sample)
  );

  mlsd_tile_field u_field (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .start_position    (start_position),
    .state_valid       (state_valid),
    .state_step        (state_step),
    .state_position    (state_position),
    .state_decision    (state_decision),
    .state_history     (state_history),
    .state_metric      (state_metric),
    .tap_base          (tap_base),
    .tap_trellis_single(tap_trellis_single),
    .tap_trellis_triple(tap_trellis_triple),
    .tap_single        (tap_single),
    .tap_triple        (tap_triple),
    .tap_current_single(tap_current_single),
    .tap_current_triple(tap_current_triple),
    .tap_shift         (tap_shift),
    .valid             (field_valid),
    .step              (field_step),
    .position          (field_position),
    .history           (field_history),
    .metric            (field_metric),
    .partial           (field_partial),
    .base              (field_base),
    .current_single    (field_current_single),
    .current_triple    (field_current_triple),
    .shift             (field_shift)
  );

  mlsd_tile_level u_level (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (field_valid),
    .in_step          (field_step),
    .in_position      (field_position),
    .in_history       (field_history),
    .in_metric        (field_metric),
    .in_partial       (field_partial),
    .in_base          (field_base),
    .in_current_single(field_current_single),
    .in_current_triple(field_current_triple),
    .in_shift         (field_shift),
    .in_sample        (sample),
    .valid            (level_valid),
    .step             (level_step),
    .position         (level_position),
    .history          (level_history),
    .metric           (level_metric),
    .level            (level_level),
    .sample           (level_sample)
  );

  mlsd_tile_energy u_energy (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (level_valid),
    .in_step    (level_step),
    .in_position(level_position),
    .in_history (level_history),
    .in_metric  (level_metric),
    .in_level   (level_level),
    .in_sample  (level_sample),
    .valid      (energy_valid),
    .step       (energy_step),
    .position   (energy_position),
    .history    (energy_history),
    .metric     (energy_metric),
    .difference (energy_difference),
    .residual   (energy_residual)
  );

  mlsd_tile_acs u_acs (
    .clk          (clk),
    .rst          (rst),
    .clear        (copy),
    .in_valid     (energy_valid),
    .in_step      (energy_step),
    .in_position  (energy_position),
    .in_history   (energy_history),
    .in_metric    (energy_metric),
    .in_difference(energy_difference),
    .in_residual  (energy_residual),
    .valid        (state_valid),
    .step         (state_step),
    .position     (state_position),
    .history      (state_history),
    .metric       (state_metric),
    .decision     (state_decision)
  );

  // own lane, padded to D_TILE
  logic                      lane_valid;
  logic                      lane_last;
  logic [1:0]                lane_best;
  logic [DECISION_WIDTH-1:0] lane_bits;
  logic                      state_last;

  assign state_last = state_valid && (state_step == STEP_WIDTH'(BLOCK - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= state_valid;
    end
    lane_last <= state_last;
    lane_best <= state_last ? best_of_four(state_metric) : 2'd0;
    lane_bits <= state_valid ? state_decision : '0;
  end

  // decision lanes
  always_ff @(posedge clk) begin
    w_dec_last <= {e_dec_last[6:0], lane_last};
    w_dec_best <= {e_dec_best[13:0], lane_best};
    w_dec_bits <= {e_dec_bits[55:0], lane_bits};
    if (rst) begin
      w_dec_valid <= '0;
    end else begin
      w_dec_valid <= {e_dec_valid[6:0], lane_valid};
    end
  end

endmodule
