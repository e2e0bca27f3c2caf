module mlsd_tile_taps
  import mlsd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  take,
  input  logic [1:0]            word,
  input  logic [SLOT_WIDTH-1:0] slot,
  input  logic [WORD_WIDTH-1:0] data,
  input  logic                  copy,
  input  logic [SLOT_WIDTH-1:0] copy_slot,

  input  logic [SLOT_WIDTH-1:0] field_slot,
  output logic [1:0][STATES-1:0][BASE_WIDTH-1:0] field_base,
  output logic [1:0][SPAN-1:0][TAP_WIDTH-1:0]    field_single,
  output logic [1:0][SPAN-1:0][TRIPLE_WIDTH-1:0] field_triple,

  input  logic [SLOT_WIDTH-1:0] level_slot,
  output logic [1:0][TAP_WIDTH-1:0]              level_single,
  output logic [1:0][TRIPLE_WIDTH-1:0]           level_triple,
  output logic [SHIFT_WIDTH-1:0]                 level_shift
);

  logic [TAP_WORDS-1:0][59:0] shadow;
  logic [SHIFT_WIDTH-1:0]     shadow_shift;
  logic [SLOT_WIDTH-1:0]      shadow_slot;

  // shadow set
  for (genvar q = 0; q < TAP_WORDS; q++) begin : g_shadow
    logic gated_clk;
    logic [59:0] values;

    mlsd_clock_gate u_gate (
      .clk      (clk),
      .enable   ((take && (word == 2'(q))) || rst),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      values <= data[59:0];
    end

    assign shadow[q] = values;

    if (q == 0) begin : g_shift
      always_ff @(posedge gated_clk) begin
        shadow_shift <= data[63:60];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      shadow_slot <= slot;
    end
  end

  // derived values of the shadow
  logic [1:0][STATES-1:0][BASE_WIDTH-1:0] next_base;
  logic [1:0][TAP_WIDTH-1:0]              next_level_single;
  logic [1:0][TRIPLE_WIDTH-1:0]           next_level_triple;
  logic [1:0][SPAN-1:0][TAP_WIDTH-1:0]    next_single;
  logic [1:0][SPAN-1:0][TRIPLE_WIDTH-1:0] next_triple;

  function automatic logic signed [TAP_WIDTH-1:0] value(input int number, input int component);
    return shadow[number / 3][20 * (number % 3) + TAP_WIDTH * component +: TAP_WIDTH];
  endfunction

  function automatic logic signed [TRIPLE_WIDTH-1:0] times_three(input logic signed [TAP_WIDTH-1:0] tap);
    logic signed [TRIPLE_WIDTH-1:0] wide;
    wide = TRIPLE_WIDTH'(tap);
    return wide + (wide <<< 1);
  endfunction

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic signed [BASE_WIDTH-1:0] carrier;
      logic signed [TAP_WIDTH-1:0] trellis;
      carrier = BASE_WIDTH'(value(0, c));
      trellis = value(2, c);
      next_base[c][0] = carrier - times_three(trellis);
      next_base[c][1] = carrier - BASE_WIDTH'(trellis);
      next_base[c][2] = carrier + BASE_WIDTH'(trellis);
      next_base[c][3] = carrier + times_three(trellis);
      next_level_single[c] = value(1, c);
      next_level_triple[c] = times_three(value(1, c));
      for (int i = 0; i < SPAN; i++) begin
        next_single[c][i] = value(i + 3, c);
        next_triple[c][i] = times_three(value(i + 3, c));
      end
    end
  end

  // active sets
  logic [1:0][STATES-1:0][BASE_WIDTH-1:0] active_base [SLOTS];
  logic [1:0][SPAN-1:0][TAP_WIDTH-1:0]    active_single [SLOTS];
  logic [1:0][SPAN-1:0][TRIPLE_WIDTH-1:0] active_triple [SLOTS];
  logic [1:0][TAP_WIDTH-1:0]              active_level_single [SLOTS];
  logic [1:0][TRIPLE_WIDTH-1:0]           active_level_triple [SLOTS];
  logic [SHIFT_WIDTH-1:0]                 active_shift [SLOTS];

  for (genvar j = 0; j < SLOTS; j++) begin : g_active
    logic gated_clk;

    mlsd_clock_gate u_gate (
      .clk      (clk),
      .enable   ((copy && (copy_slot == SLOT_WIDTH'(j)) && (shadow_slot == SLOT_WIDTH'(j))) || rst),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    logic [1:0][STATES-1:0][BASE_WIDTH-1:0] slot_base;
    logic [1:0][SPAN-1:0][TAP_WIDTH-1:0]    slot_single;
    logic [1:0][SPAN-1:0][TRIPLE_WIDTH-1:0] slot_triple;
    logic [1:0][TAP_WIDTH-1:0]              slot_level_single;
    logic [1:0][TRIPLE_WIDTH-1:0]           slot_level_triple;
    logic [SHIFT_WIDTH-1:0]                 slot_shift;

    always_ff @(posedge gated_clk) begin
      slot_base <= next_base;
      slot_single <= next_single;
      slot_triple <= next_triple;
      slot_level_single <= next_level_single;
      slot_level_triple <= next_level_triple;
      slot_shift <= shadow_shift;
    end

    assign active_base[j] = slot_base;
    assign active_single[j] = slot_single;
    assign active_triple[j] = slot_triple;
    assign active_level_single[j] = slot_level_single;
    assign active_level_triple[j] = slot_level_triple;
    assign active_shift[j] = slot_shift;
  end

  // read ports
  assign field_base = active_base[field_slot];
  assign field_single = active_single[field_slot];
  assign field_triple = active_triple[field_slot];
  assign level_single = active_level_single[level_slot];
  assign level_triple = active_level_triple[level_slot];
  assign level_shift = active_shift[level_slot];

endmodule
