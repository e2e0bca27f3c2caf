`timescale 1ns / 1ps

// The scheduler with no block stored must repeat its outputs every frame from the
// end of its reset, since every register that the frame counter times must leave
// reset at the value that it holds at count 0 of a later frame.
module mlsd_scheduler_tb;

  localparam int FRAME = 1024;
  localparam int FRAMES = 3;

  logic       clk;
  logic       rst;
  logic       block_release;
  logic       read_enable;
  logic [1:0] read_bank;
  logic [7:0] read_row;
  logic [7:0] read_sel;
  logic [1:0] read_slot;
  logic       read_first;
  logic       block_read_done;
  logic       tap_read;
  logic [5:0] tap_entry;
  logic [1:0] tap_word;
  logic [7:0] tap_sel;
  logic [1:0] tap_slot;

  mlsd_top_scheduler dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .taps_stored     (1'b0),
    .block_release   (block_release),
    .read_enable     (read_enable),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .read_sel        (read_sel),
    .read_slot       (read_slot),
    .read_first      (read_first),
    .block_read_done (block_read_done),
    .tap_read        (tap_read),
    .tap_entry       (tap_entry),
    .tap_word        (tap_word),
    .tap_sel         (tap_sel),
    .tap_slot        (tap_slot)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // outputs that the frame counter times; the row, slot and entry are read only
  // with a block
  function automatic logic [31:0] timed_outputs();
    return {block_release, read_enable, read_bank, read_sel, read_first && read_enable, block_read_done,
            tap_read, tap_word, tap_sel, tap_slot, 7'd0};
  endfunction

  logic [31:0] seen [FRAMES * FRAME];
  int errors;

  initial begin
    rst = 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // cycle 0 is the one after the last edge in reset, frame count 0
    for (int cycle = 0; cycle < FRAMES * FRAME; cycle++) begin
      #0.1;
      seen[cycle] = timed_outputs();
      @(posedge clk);
    end

    errors = 0;
    for (int cycle = FRAME; cycle < FRAMES * FRAME; cycle++) begin
      if (seen[cycle] !== seen[cycle % FRAME]) begin
        if (errors < 10) begin
          $display("cycle %0d of frame %0d: outputs %h, %h in frame 0", cycle % FRAME, cycle / FRAME,
                   seen[cycle], seen[cycle % FRAME]);
        end
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCHEDULER PASS: outputs repeat every %0d cycles from the reset, %0d frames", FRAME, FRAMES);
      $finish;
    end
    $error("SCHEDULER FAIL: %0d cycles differ from frame 0", errors);
    $finish;
  end

endmodule
