`timescale 1ns/1ps

module tile_scan_tb;

  localparam int IDLE_CYCLES = 4;

  logic       clk = 1'b0;
  logic       scan_en = 1'b0;
  logic [1:0] scan_in;
  wire  [1:0] scan_out;
  logic       shift_done;

  always #5 clk = ~clk;

  // scan_en moves 5 ns after a rising edge of clk, in the middle of its window
  initial begin
    repeat (IDLE_CYCLES) @(posedge clk);
    #5 scan_en = 1'b1;
    wait (shift_done);
    @(posedge clk);
    #5 scan_en = 1'b0;
  end

  // functional inputs stay unknown, since no data may reach a chain while it shifts
  mlsd_tile dut (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .w_rst_n     (1'bx),
    .e_rst_n     (),
    .w_smp_data  ('x),
    .w_smp_sel   ('x),
    .w_smp_slot  ('x),
    .w_smp_first (1'bx),
    .e_smp_data  (),
    .e_smp_sel   (),
    .e_smp_slot  (),
    .e_smp_first (),
    .w_tap_data  ('x),
    .w_tap_sel   ('x),
    .w_tap_slot  ('x),
    .w_tap_word  ('x),
    .e_tap_data  (),
    .e_tap_sel   (),
    .e_tap_slot  (),
    .e_tap_word  (),
    .w_dec_valid (),
    .w_dec_last  (),
    .w_dec_best  (),
    .w_dec_bits  (),
    .e_dec_valid ('x),
    .e_dec_last  ('x),
    .e_dec_best  ('x),
    .e_dec_bits  ('x)
  );

  scan_shift shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .done     (shift_done),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
