`timescale 1ns/1ps

module scan_shift #(
  parameter int PATTERN = 512
) (
  input  logic                          clk,
  input  logic                          scan_en,
  output logic                          done,
  output logic [scan_chains::COUNT-1:0] scan_in,
  input  logic [scan_chains::COUNT-1:0] scan_out
);

  import scan_chains::*;

  localparam int CYCLES = LONGEST + PATTERN;
  localparam int TAIL_CYCLES = 2;
  localparam realtime WINDOW_OPEN = 3.0;
  localparam realtime WINDOW_CLOSE = 7.0;

  logic [COUNT-1:0] sent [CYCLES];
  logic [30:0]      lfsr [COUNT];
  int               checked [COUNT];
  int               wrong [COUNT];
  int               unknown [COUNT];
  int               failures;

  // scan_en window
  realtime last_rise = -1.0;
  int      enable_changes = 0;
  int      enable_misplaced = 0;

  always @(posedge clk) begin
    last_rise = $realtime;
  end

  // the value set at time 0 is the start state, not a change
  always @(scan_en) begin
    if ($realtime > 0) begin
      enable_changes++;
      enable_window: assert (last_rise >= 0 && $realtime - last_rise >= WINDOW_OPEN && $realtime - last_rise <= WINDOW_CLOSE)
      else begin
        enable_misplaced++;
        $error("scan: scan_en changed to %b at %0.3f ns, %0.3f ns after the last rising edge of clk, outside %0.1f to %0.1f ns",
               scan_en, $realtime, $realtime - last_rise, WINDOW_OPEN, WINDOW_CLOSE);
      end
    end
  end

  // a bench that never moves scan_en would otherwise run forever
  initial begin
    repeat (CYCLES + 256) @(posedge clk);
    $error("scan: scan_en did not rise and fall again within %0d cycles", CYCLES + 256);
    $finish;
  end

  initial begin
    scan_in = '0;
    done = 1'b0;
    failures = 0;

    // every chain gets its own sequence, so that crossed chains do not pass
    for (int chain = 0; chain < COUNT; chain++) begin
      lfsr[chain] = 31'h2545f491 ^ (31'(chain + 1) * 31'h0001_9e37);
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end

    // the first bit goes in a full cycle after scan_en rises
    wait (scan_en === 1'b1);
    @(posedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // compare with the bit sent one chain length earlier
      for (int chain = 0; chain < COUNT; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = sent[cycle - LENGTH[chain]][chain] ^ INVERTS[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
          if (scan_out[chain] !== expected && failures < 10) begin
            failures++;
            $display("scan: chain %0d cycle %0d gives %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end

      // next bit of each chain
      for (int chain = 0; chain < COUNT; chain++) begin
        sent[cycle][chain] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
      scan_in = sent[cycle];
    end
    done = 1'b1;

    wait (scan_en === 1'b0);
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("chain  flops  inverts  checked  wrong  unknown");
    failures = 0;
    for (int chain = 0; chain < COUNT; chain++) begin
      $display("%5d  %5d  %7s  %7d  %5d  %7d", chain, LENGTH[chain], INVERTS[chain] ? "yes" : "no",
               checked[chain], wrong[chain], unknown[chain]);
      if (wrong[chain] != 0 || unknown[chain] != 0 || checked[chain] < PATTERN) begin
        failures++;
      end
    end
    $display("scan: scan_en changed %0d times, %0d of them outside its window", enable_changes, enable_misplaced);
    if (failures != 0) begin
      $error("scan: %0d of %0d chains do not return their pattern", failures, COUNT);
    end
    if (enable_misplaced != 0) begin
      $error("scan: scan_en changed outside its window");
    end
    if (failures == 0 && enable_misplaced == 0) begin
      $display("scan: PASS, %0d chains return their pattern over %0d cycles", COUNT, CYCLES);
    end
    $finish;
  end

endmodule
