`timescale 1ns/1ps

module tile_reset_tb;

  localparam int RESET_CYCLES = 64;
  localparam int RUN_CYCLES = 400;

  logic        clk = 1'b0;
  logic        w_rst_n = 1'b0;
  wire         e_rst_n;
  wire  [63:0] e_smp_data;
  wire  [7:0]  e_smp_sel;
  wire  [1:0]  e_smp_slot;
  wire         e_smp_first;
  wire  [63:0] e_tap_data;
  wire  [7:0]  e_tap_sel;
  wire  [1:0]  e_tap_slot;
  wire  [1:0]  e_tap_word;
  wire  [7:0]  w_dec_valid;
  wire  [7:0]  w_dec_last;
  wire  [15:0] w_dec_best;
  wire  [63:0] w_dec_bits;
  wire  [1:0]  scan_out;

  always #0.5 clk = ~clk;

  mlsd_tile dut (
    .clk         (clk),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out),
    .w_rst_n     (w_rst_n),
    .e_rst_n     (e_rst_n),
    .w_smp_data  (64'd0),
    .w_smp_sel   (8'd0),
    .w_smp_slot  (2'd0),
    .w_smp_first (1'b0),
    .e_smp_data  (e_smp_data),
    .e_smp_sel   (e_smp_sel),
    .e_smp_slot  (e_smp_slot),
    .e_smp_first (e_smp_first),
    .w_tap_data  (64'd0),
    .w_tap_sel   (8'd0),
    .w_tap_slot  (2'd0),
    .w_tap_word  (2'd0),
    .e_tap_data  (e_tap_data),
    .e_tap_sel   (e_tap_sel),
    .e_tap_slot  (e_tap_slot),
    .e_tap_word  (e_tap_word),
    .w_dec_valid (w_dec_valid),
    .w_dec_last  (w_dec_last),
    .w_dec_best  (w_dec_best),
    .w_dec_bits  (w_dec_bits),
    .e_dec_valid (8'd0),
    .e_dec_last  (8'd0),
    .e_dec_best  (16'd0),
    .e_dec_bits  (64'd0)
  );

  localparam string NAMES [6] = '{"w_dec_valid", "w_dec_last", "e_rst_n", "e_smp_sel", "e_smp_first", "e_tap_sel"};

  int unknown [6];
  int last_unknown_in_reset;

  function automatic logic [5:0] unknown_controls();
    return {$isunknown(w_dec_valid), $isunknown(w_dec_last), $isunknown(e_rst_n),
            $isunknown(e_smp_sel), $isunknown(e_smp_first), $isunknown(e_tap_sel)};
  endfunction

  initial begin
    logic [5:0] controls;
    int failures;

    last_unknown_in_reset = -1;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (unknown_controls() != '0) begin
        last_unknown_in_reset = cycle;
      end
    end

    // w_rst_n comes from the previous hop register, so it changes after an edge
    @(posedge clk);
    w_rst_n <= 1'b1;

    failures = 0;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      controls = unknown_controls();
      for (int index = 0; index < 6; index++) begin
        if (controls[5 - index]) begin
          unknown[index]++;
          if (failures < 10) begin
            failures++;
            $display("reset: %s unknown %0d cycles after the release", NAMES[index], cycle);
          end
        end
      end
    end

    if (last_unknown_in_reset == RESET_CYCLES - 1) begin
      $display("reset: controls still unknown in the last cycle of the reset");
    end else begin
      $display("reset: controls known from cycle %0d of %0d in reset", last_unknown_in_reset + 1, RESET_CYCLES);
    end
    $display("      output  kind     unknown");
    failures = 0;
    for (int index = 0; index < 6; index++) begin
      $display("%12s  control  %0d of %0d cycles", NAMES[index], unknown[index], RUN_CYCLES);
      failures += unknown[index];
    end
    $display("%12s  data     %0d bits at the end", "e_smp_data", $countbits(e_smp_data, 'x, 'z));
    $display("%12s  data     %0d bits at the end", "e_smp_slot", $countbits(e_smp_slot, 'x, 'z));
    $display("%12s  data     %0d bits at the end", "e_tap_data", $countbits(e_tap_data, 'x, 'z));
    $display("%12s  data     %0d bits at the end", "e_tap_slot", $countbits(e_tap_slot, 'x, 'z));
    $display("%12s  data     %0d bits at the end", "e_tap_word", $countbits(e_tap_word, 'x, 'z));
    $display("%12s  data     %0d bits at the end", "w_dec_best", $countbits(w_dec_best, 'x, 'z));
    $display("%12s  data     %0d bits at the end", "w_dec_bits", $countbits(w_dec_bits, 'x, 'z));
    if (failures != 0) begin
      $error("reset: control outputs unknown in %0d sampled cycles after the reset", failures);
    end else begin
      $display("reset: PASS, no control output unknown in %0d cycles after the reset", RUN_CYCLES);
    end
    $finish;
  end

endmodule
