`timescale 1ns/1ps

module top_reset_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int CORE_RESET_RING_CYCLES = 6;
  localparam int RING_RESET_CYCLES = 6;
  localparam int RING_RESET_CORE_CYCLES = 4;
  localparam int RUN_CYCLES = 400;
  localparam int TILES = 8;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  wire         dec_valid;
  wire  [15:0] dec_data;
  wire         ring_out;
  wire  [19:0] scan_out;

  always #0.5 clk = ~clk;

  // the ring clock is asynchronous to clk, so its edges are kept off the core's
  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  mlsd_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (1'b0),
    .smp_data   (64'd0),
    .tap_valid  (1'b0),
    .tap_word   (2'd0),
    .tap_data   (64'd0),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (1'b0),
    .ring_en    (1'b0),
    .ring_upd   (1'b0),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // control outputs of each tile, as the top connects them
  wire [33:0] tile_controls [TILES];
  assign tile_controls[0] = {dut.u_tile0.w_dec_valid, dut.u_tile0.w_dec_last, dut.u_tile0.e_rst_n, dut.u_tile0.e_smp_sel, dut.u_tile0.e_smp_first, dut.u_tile0.e_tap_sel};
  assign tile_controls[1] = {dut.u_tile1.w_dec_valid, dut.u_tile1.w_dec_last, dut.u_tile1.e_rst_n, dut.u_tile1.e_smp_sel, dut.u_tile1.e_smp_first, dut.u_tile1.e_tap_sel};
  assign tile_controls[2] = {dut.u_tile2.w_dec_valid, dut.u_tile2.w_dec_last, dut.u_tile2.e_rst_n, dut.u_tile2.e_smp_sel, dut.u_tile2.e_smp_first, dut.u_tile2.e_tap_sel};
  assign tile_controls[3] = {dut.u_tile3.w_dec_valid, dut.u_tile3.w_dec_last, dut.u_tile3.e_rst_n, dut.u_tile3.e_smp_sel, dut.u_tile3.e_smp_first, dut.u_tile3.e_tap_sel};
  assign tile_controls[4] = {dut.u_tile4.w_dec_valid, dut.u_tile4.w_dec_last, dut.u_tile4.e_rst_n, dut.u_tile4.e_smp_sel, dut.u_tile4.e_smp_first, dut.u_tile4.e_tap_sel};
  assign tile_controls[5] = {dut.u_tile5.w_dec_valid, dut.u_tile5.w_dec_last, dut.u_tile5.e_rst_n, dut.u_tile5.e_smp_sel, dut.u_tile5.e_smp_first, dut.u_tile5.e_tap_sel};
  assign tile_controls[6] = {dut.u_tile6.w_dec_valid, dut.u_tile6.w_dec_last, dut.u_tile6.e_rst_n, dut.u_tile6.e_smp_sel, dut.u_tile6.e_smp_first, dut.u_tile6.e_tap_sel};
  assign tile_controls[7] = {dut.u_tile7.w_dec_valid, dut.u_tile7.w_dec_last, dut.u_tile7.e_rst_n, dut.u_tile7.e_smp_sel, dut.u_tile7.e_smp_first, dut.u_tile7.e_tap_sel};

  logic core_released = 1'b0;
  logic ring_released = 1'b0;
  int   dec_valid_unknown = 0;
  int   ring_out_unknown = 0;
  int   tile_unknown [TILES];
  int   core_checked = 0;
  int   ring_checked = 0;
  int   failures = 0;

  // minimum low times, each counted in both clocks
  initial begin
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (CORE_RESET_RING_CYCLES) @(posedge ring_clk);
    join
    #0.2;
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    fork
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
      repeat (RING_RESET_CORE_CYCLES) @(posedge clk);
    join
    #0.2;
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  always @(negedge clk) begin
    if (core_released) begin
      if ($isunknown(dec_valid)) begin
        dec_valid_unknown++;
        report("dec_valid", core_checked);
      end
      for (int tile = 0; tile < TILES; tile++) begin
        if ($isunknown(tile_controls[tile])) begin
          tile_unknown[tile]++;
          report($sformatf("u_tile%0d control %b", tile, tile_controls[tile]), core_checked);
        end
      end
      core_checked++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      if ($isunknown(ring_out)) begin
        ring_out_unknown++;
        report("ring_out", ring_checked);
      end
      ring_checked++;
    end
  end

  function automatic void report(string name, int cycle);
    if (failures < 10) begin
      $display("reset: %s unknown %0d cycles after the release", name, cycle);
    end
    failures++;
  endfunction

  initial begin
    int unknown_total;

    for (int tile = 0; tile < TILES; tile++) begin
      tile_unknown[tile] = 0;
    end
    wait (core_released && ring_released);
    repeat (RUN_CYCLES) @(posedge clk);
    @(posedge clk);

    $display("          output  clock     unknown");
    $display("%16s  clk       %0d of %0d cycles", "dec_valid", dec_valid_unknown, core_checked);
    $display("%16s  ring_clk  %0d of %0d cycles", "ring_out", ring_out_unknown, ring_checked);
    for (int tile = 0; tile < TILES; tile++) begin
      $display("%16s  clk       %0d of %0d cycles", $sformatf("u_tile%0d controls", tile), tile_unknown[tile], core_checked);
    end
    $display("%16s  data      %0d bits at the end", "dec_data", $countbits(dec_data, 'x, 'z));
    unknown_total = dec_valid_unknown + ring_out_unknown;
    for (int tile = 0; tile < TILES; tile++) begin
      unknown_total += tile_unknown[tile];
    end
    if (unknown_total != 0 || ring_checked == 0 || core_checked < RUN_CYCLES) begin
      $error("reset: control outputs unknown in %0d sampled cycles after the reset", unknown_total);
    end else begin
      $display("reset: PASS, no control output unknown in %0d clk and %0d ring_clk cycles after the reset",
               core_checked, ring_checked);
    end
    $finish;
  end

endmodule
