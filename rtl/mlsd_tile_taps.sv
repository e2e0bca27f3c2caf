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

  input  logic [SLOTS-1:0]                       read_select,
  output logic [1:0][BASE_WIDTH-1:0]             read_base,
  output logic [1:0][TAP_WIDTH-1:0]              read_trellis_single,
  output logic [1:0][TRIPLE_WIDTH-1:0]           read_trellis_triple,
  output logic [1:0][SPAN-1:0][TAP_WIDTH-1:0]    read_single,
  output logic [1:0][SPAN-1:0][TRIPLE_WIDTH-1:0] read_triple,
  output logic [1:0][TAP_WIDTH-1:0]              read_current_single,
  output logic [1:0][TRIPLE_WIDTH-1:0]           read_current_triple,
  output logic [SHIFT_WIDTH-1:0]                 read_shift
);

  logic [TAP_WORDS-1:0][59:0] shadow;
  logic [SHIFT_WIDTH-1:0]     shadow_shift;
  logic [SLOT_WIDTH-1:0]      shadow_slot;

  // shadow set
  for (genvar q = 0; q < TAP_WORDS; q++) begin : g_shadow
    logic        gated_clk;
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
  logic [1:0][BASE_WIDTH-1:0]             next_base;
  logic [1:0][TAP_WIDTH-1:0]              next_trellis_single;
  logic [1:0][TRIPLE_WIDTH-1:0]           next_trellis_triple;
  logic [1:0][TAP_WIDTH-1:0]              next_current_single;
  logic [1:0][TRIPLE_WIDTH-1:0]           next_current_triple;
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

  // The older taps enter the field as 2 m - 3 h with m in {0, h, 2h, 3h}, so the
  // base takes c - 3 (h2 + .. + h(SPAN+1)) and the sums need no negation.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic signed [BASE_WIDTH-1:0] common;
      common = BASE_WIDTH'(value(0, c));
      for (int i = 0; i < SPAN; i++) begin
        logic signed [BASE_WIDTH-1:0] tap;
        tap = BASE_WIDTH'(value(i + 3, c));
        common = common - tap - (tap <<< 1);
      end
      next_base[c] = common;
      next_trellis_single[c] = value(2, c);
      next_trellis_triple[c] = times_three(value(2, c));
      next_current_single[c] = value(1, c);
      next_current_triple[c] = times_three(value(1, c));
      for (int i = 0; i < SPAN; i++) begin
        next_single[c][i] = value(i + 3, c);
        next_triple[c][i] = times_three(value(i + 3, c));
      end
    end
  end

  // active sets
  logic [1:0][BASE_WIDTH-1:0]             active_base [SLOTS];
  logic [1:0][TAP_WIDTH-1:0]              active_trellis_single [SLOTS];
  logic [1:0][TRIPLE_WIDTH-1:0]           active_trellis_triple [SLOTS];
  logic [1:0][SPAN-1:0][TAP_WIDTH-1:0]    active_single [SLOTS];
  logic [1:0][SPAN-1:0][TRIPLE_WIDTH-1:0] active_triple [SLOTS];
  logic [1:0][TAP_WIDTH-1:0]              active_current_single [SLOTS];
  logic [1:0][TRIPLE_WIDTH-1:0]           active_current_triple [SLOTS];
  logic [SHIFT_WIDTH-1:0]                 active_shift [SLOTS];

  for (genvar j = 0; j < SLOTS; j++) begin : g_active
    logic gated_clk;

    mlsd_clock_gate u_gate (
      .clk      (clk),
      .enable   ((copy && (copy_slot == SLOT_WIDTH'(j)) && (shadow_slot == SLOT_WIDTH'(j))) || rst),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    logic [1:0][BASE_WIDTH-1:0]             slot_base;
    logic [1:0][TAP_WIDTH-1:0]              slot_trellis_single;
    logic [1:0][TRIPLE_WIDTH-1:0]           slot_trellis_triple;
    logic [1:0][SPAN-1:0][TAP_WIDTH-1:0]    slot_single;
    logic [1:0][SPAN-1:0][TRIPLE_WIDTH-1:0] slot_triple;
    logic [1:0][TAP_WIDTH-1:0]              slot_current_single;
    logic [1:0][TRIPLE_WIDTH-1:0]           slot_current_triple;
    logic [SHIFT_WIDTH-1:0]                 slot_shift;

    always_ff @(posedge gated_clk) begin
      slot_base <= next_base;
      slot_trellis_single <= next_trellis_single;
      slot_trellis_triple <= next_trellis_triple;
      slot_single <= next_single;
      slot_triple <= next_triple;
      slot_current_single <= next_current_single;
      slot_current_triple <= next_current_triple;
      slot_shift <= shadow_shift;
    end

    assign active_base[j] = slot_base;
    assign active_trellis_single[j] = slot_trellis_single;
    assign active_trellis_triple[j] = slot_trellis_triple;
    assign active_single[j] = slot_single;
    assign active_triple[j] = slot_triple;
    assign active_current_single[j] = slot_current_single;
    assign active_current_triple[j] = slot_current_triple;
    assign active_shift[j] = slot_shift;
  end

  // read port
  always_comb begin
    read_base = '0;
    read_trellis_single = '0;
    read_trellis_triple = '0;
    read_single = '0;
    read_triple = '0;
    read_current_single = '0;
    read_current_triple = '0;
    read_shift = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (read_select[j]) begin
        read_base = read_base | active_base[j];
        read_trellis_single = read_trellis_single | active_trellis_single[j];
        read_trellis_triple = read_trellis_triple | active_trellis_triple[j];
        read_single = read_single | active_single[j];
        read_triple = read_triple | active_triple[j];
        read_current_single = read_current_single | active_current_single[j];
        read_current_triple = read_current_triple | active_current_triple[j];
        read_shift = read_shift | active_shift[j];
      end
    end
  end

endmodule
