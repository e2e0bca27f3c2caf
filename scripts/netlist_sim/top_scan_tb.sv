`timescale 1ns/1ps

module top_scan_tb;

  localparam int IDLE_CYCLES = 4;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;
  logic        shift_done;

  // both clocks at 100 MHz in the shift mode; chain 19 is the only one on ring_clk
  always #5 clk = ~clk;

  // scan_en moves 5 ns after a rising edge of clk, in the middle of its window
  initial begin
    repeat (IDLE_CYCLES) @(posedge clk);
    #5 scan_en = 1'b1;
    wait (shift_done);
    @(posedge clk);
    #5 scan_en = 1'b0;
  end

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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .done     (shift_done),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
