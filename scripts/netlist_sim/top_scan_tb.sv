`timescale 1ns/1ps

module top_scan_tb;

  logic        clk = 1'b0;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  // both clocks at 100 MHz in the shift mode; chain 19 is the only one on ring_clk
  always #5 clk = ~clk;

  mlsd_top dut (
    .clk        (clk),
    .rst_n      (1'bx),
    .smp_valid  (1'bx),
    .smp_data   ('x),
    .tap_valid  (1'bx),
    .tap_word   ('x),
    .tap_data   ('x),
    .dec_valid  (),
    .dec_data   (),
    .ring_clk   (clk),
    .ring_rst_n (1'bx),
    .ring_in    (1'bx),
    .ring_en    (1'bx),
    .ring_upd   (1'bx),
    .ring_out   (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
