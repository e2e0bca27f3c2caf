`timescale 1ns/1ps

module scan_shift #(
  parameter int PATTERN = 512
) (
  input  logic                          clk,
  output logic [scan_chains::COUNT-1:0] scan_in,
  input  logic [scan_chains::COUNT-1:0] scan_out
);

  import scan_chains::*;

  localparam int CYCLES = LONGEST + PATTERN;

  logic [COUNT-1:0] sent [CYCLES];
  logic [30:0]      lfsr [COUNT];
  int               checked [COUNT];
  int               wrong [COUNT];
  int               unknown [COUNT];
  int               failures;

  initial begin
    scan_in = '0;
    failures = 0;

    // every chain gets its own sequence, so that crossed chains do not pass
    for (int chain = 0; chain < COUNT; chain++) begin
      lfsr[chain] = 31'h2545f491 ^ (31'(chain + 1) * 31'h0001_9e37);
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end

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

    $display("chain  flops  inverts  checked  wrong  unknown");
    failures = 0;
    for (int chain = 0; chain < COUNT; chain++) begin
      $display("%5d  %5d  %7s  %7d  %5d  %7d", chain, LENGTH[chain], INVERTS[chain] ? "yes" : "no",
               checked[chain], wrong[chain], unknown[chain]);
      if (wrong[chain] != 0 || unknown[chain] != 0 || checked[chain] < PATTERN) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("scan: %0d of %0d chains do not return their pattern", failures, COUNT);
    end else begin
      $display("scan: PASS, %0d chains return their pattern over %0d cycles", COUNT, CYCLES);
    end
    $finish;
  end

endmodule
