`timescale 1ns / 1ps

module mlsd_tile_tb;
  import mlsd_golden_pkg::*;

  localparam int MAX_CYCLES = 12288;
  localparam int MAX_BLOCKS = 16;
  localparam int NEVER = 1 << 30;

  logic        clk;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic        w_rst_n;
  logic        e_rst_n;
  logic [63:0] w_smp_data;
  logic [7:0]  w_smp_sel;
  logic [1:0]  w_smp_slot;
  logic        w_smp_first;
  logic [63:0] e_smp_data;
  logic [7:0]  e_smp_sel;
  logic [1:0]  e_smp_slot;
  logic        e_smp_first;
  logic [63:0] w_tap_data;
  logic [7:0]  w_tap_sel;
  logic [1:0]  w_tap_slot;
  logic [1:0]  w_tap_word;
  logic [63:0] e_tap_data;
  logic [7:0]  e_tap_sel;
  logic [1:0]  e_tap_slot;
  logic [1:0]  e_tap_word;
  logic [7:0]  w_dec_valid;
  logic [7:0]  w_dec_last;
  logic [15:0] w_dec_best;
  logic [63:0] w_dec_bits;
  logic [7:0]  e_dec_valid;
  logic [7:0]  e_dec_last;
  logic [15:0] e_dec_best;
  logic [63:0] e_dec_bits;

  mlsd_tile dut (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .w_rst_n     (w_rst_n),
    .e_rst_n     (e_rst_n),
    .w_smp_data  (w_smp_data),
    .w_smp_sel   (w_smp_sel),
    .w_smp_slot  (w_smp_slot),
    .w_smp_first (w_smp_first),
    .e_smp_data  (e_smp_data),
    .e_smp_sel   (e_smp_sel),
    .e_smp_slot  (e_smp_slot),
    .e_smp_first (e_smp_first),
    .w_tap_data  (w_tap_data),
    .w_tap_sel   (w_tap_sel),
    .w_tap_slot  (w_tap_slot),
    .w_tap_word  (w_tap_word),
    .e_tap_data  (e_tap_data),
    .e_tap_sel   (e_tap_sel),
    .e_tap_slot  (e_tap_slot),
    .e_tap_word  (e_tap_word),
    .w_dec_valid (w_dec_valid),
    .w_dec_last  (w_dec_last),
    .w_dec_best  (w_dec_best),
    .w_dec_bits  (w_dec_bits),
    .e_dec_valid (e_dec_valid),
    .e_dec_last  (e_dec_last),
    .e_dec_best  (e_dec_best),
    .e_dec_bits  (e_dec_bits)
  );

  // run options
  string       test_name;
  int          seed;
  real         period_ns;
  int unsigned random_state;

  // blocks under test
  int           block_count;
  block_words_t block_samples [MAX_BLOCKS];
  tap_set_t     block_taps [MAX_BLOCKS];
  decisions_t   block_decisions [MAX_BLOCKS];
  int           block_best [MAX_BLOCKS];

  // per-cycle stimulus
  logic        rst_low [MAX_CYCLES];
  logic        smp_mine [MAX_CYCLES];
  logic [63:0] smp_data [MAX_CYCLES];
  logic [1:0]  smp_slot [MAX_CYCLES];
  logic        smp_first [MAX_CYCLES];
  logic        tap_mine [MAX_CYCLES];
  logic [63:0] tap_data [MAX_CYCLES];
  logic [1:0]  tap_slot [MAX_CYCLES];
  logic [1:0]  tap_word [MAX_CYCLES];

  // expected lane 0: 0 nothing valid, 1 this word, 2 nothing or this word
  logic [1:0] lane_mode [MAX_CYCLES];
  logic       lane_last [MAX_CYCLES];
  logic [1:0] lane_best [MAX_CYCLES];
  logic [7:0] lane_bits [MAX_CYCLES];

  int end_cycle;
  int first_reset_cycle;
  int errors;
  int checked_words;
  int checked_hops;

  // previous cycle's inputs, for the hop checks
  logic        last_rst_n [2];
  logic [63:0] last_smp_data;
  logic [7:0]  last_smp_sel;
  logic [1:0]  last_smp_slot;
  logic        last_smp_first;
  logic [63:0] last_tap_data;
  logic [7:0]  last_tap_sel;
  logic [1:0]  last_tap_slot;
  logic [1:0]  last_tap_word;
  logic [7:0]  last_dec_valid;
  logic [7:0]  last_dec_last;
  logic [15:0] last_dec_best;
  logic [63:0] last_dec_bits;

  int cycle;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // case files

  function automatic int read_blocks(input string name);
    int fd;
    int count;
    logic [63:0] value;
    logic [63:0] lines [$];
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      return 0;
    end
    while ($fscanf(fd, "%h", value) == 1)
      lines.push_back(value);
    $fclose(fd);
    if (lines.size() == 0 || lines.size() % 36 != 0) begin
      fail($sformatf("%s has %0d lines, not a multiple of 36", name, lines.size()));
      return 0;
    end
    count = lines.size() / 36;
    if (count > MAX_BLOCKS)
      count = MAX_BLOCKS;
    for (int b = 0; b < count; b++) begin
      for (int i = 0; i < 32; i++)
        block_samples[b][64*i +: 64] = lines[36*b + i];
      for (int q = 0; q < 4; q++)
        block_taps[b][64*q +: 64] = lines[36*b + 32 + q];
    end
    return count;
  endfunction

  function automatic void read_decisions(input string name, input int count);
    int fd;
    logic [11:0] value;
    logic [11:0] lines [$];
    decisions_t decisions;
    int best;
    int mismatches;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      return;
    end
    while ($fscanf(fd, "%h", value) == 1)
      lines.push_back(value);
    $fclose(fd);
    if (lines.size() != 256 * count) begin
      fail($sformatf("%s has %0d lines, expected %0d", name, lines.size(), 256 * count));
      return;
    end

    // the bench's own detection must agree with the model's file
    mismatches = 0;
    for (int b = 0; b < count; b++) begin
      for (int n = 0; n < 256; n++)
        decisions[8*n +: 8] = lines[256*b + n][7:0];
      best = int'(lines[256*b + 255][9:8]);
      if (decisions != block_decisions[b] || best != block_best[b]) begin
        mismatches++;
        fail($sformatf("block %0d: bench detection differs from %s", b, name));
      end
      block_decisions[b] = decisions;
      block_best[b] = best;
    end
    if (mismatches == 0)
      $display("bench detection agrees with %s on %0d blocks", name, count);
  endfunction

  // schedule

  function automatic void schedule_block(input int b, input int slot, input int c0, input int cut,
                                         input int lead_word);
    int order [4];
    int offset [4];
    int swap;
    int other;
    int c;

    // sample words at c0 + 33i, each used first by step 8i
    for (int i = 0; i < 32; i++) begin
      c = c0 + 33 * i;
      if (c >= cut - 2)
        break;
      if (c + 1 > c0 + 32 + slot + 4 * 8 * i)
        fail($sformatf("word %0d of slot %0d at cycle %0d is not ahead of its first use", i, slot, c));
      if (smp_mine[c])
        fail($sformatf("schedule: sample bus booked twice in cycle %0d", c));
      smp_mine[c] = 1'b1;
      smp_data[c] = block_samples[b][64*i +: 64];
      smp_slot[c] = slot[1:0];
      smp_first[c] = (i == 0);
    end

    // tap words in cycles c0+1 to c0+16, in random order
    for (int q = 0; q < 4; q++)
      order[q] = q;
    for (int q = 3; q > 0; q--) begin
      other = random_range(random_state, 0, q);
      swap = order[q];
      order[q] = order[other];
      order[other] = swap;
    end
    offset[0] = random_range(random_state, 1, 4);
    offset[1] = random_range(random_state, offset[0] + 1, 8);
    offset[2] = random_range(random_state, offset[1] + 1, 12);
    offset[3] = random_range(random_state, offset[2] + 1, 16);
    if (lead_word >= 0) begin
      for (int q = 1; q < 4; q++)
        if (order[q] == lead_word) begin
          order[q] = order[0];
          order[0] = lead_word;
        end
      offset[0] = 1;
    end
    for (int q = 0; q < 4; q++) begin
      c = c0 + offset[q];
      if (c >= cut - 2)
        continue;
      if (tap_mine[c])
        fail($sformatf("schedule: tap bus booked twice in cycle %0d", c));
      tap_mine[c] = 1'b1;
      tap_data[c] = block_taps[b][64*order[q] +: 64];
      tap_slot[c] = slot[1:0];
      tap_word[c] = order[q][1:0];
    end

    // decisions of step n at c0 + 32 + j + 4n + D_TILE on lane 0
    for (int n = 0; n < 256; n++) begin
      c = c0 + 32 + slot + 4 * n + D_TILE;
      if (c >= cut + D_TILE + 1)
        continue;
      if (lane_mode[c] != 0)
        fail($sformatf("schedule: lane 0 booked twice in cycle %0d", c));
      lane_mode[c] = (c < cut) ? 2'd1 : 2'd2;
      lane_last[c] = (n == 255);
      lane_best[c] = block_best[b][1:0];
      lane_bits[c] = block_decisions[b][8*n +: 8];
    end
    if (c0 + 32 + slot + 4 * 255 + D_TILE + 8 > end_cycle)
      end_cycle = c0 + 32 + slot + 4 * 255 + D_TILE + 8;
  endfunction

  function automatic void compute_blocks(input int count);
    decisions_t decisions;
    int best;
    for (int b = 0; b < count; b++) begin
      detect_block(block_samples[b], block_taps[b], int'(block_taps[b][63:60]), INIT_SPEC, decisions, best);
      block_decisions[b] = decisions;
      block_best[b] = best;
    end
  endfunction

  // a wrong step-0 state must change at least one decision of the run
  function automatic void check_sensitivity(input int count);
    decisions_t decisions;
    int best;
    int changed;
    for (int init = INIT_OLDER_THREE; init <= INIT_METRICS_SPREAD; init++) begin
      changed = 0;
      for (int b = 0; b < count; b++) begin
        detect_block(block_samples[b], block_taps[b], int'(block_taps[b][63:60]), init, decisions, best);
        for (int n = WARMUP; n < 256; n++)
          if (decisions[8*n +: 8] != block_decisions[b][8*n +: 8])
            changed++;
      end
      if (changed == 0)
        fail($sformatf("the blocks are blind to step-0 state %0d", init));
      else
        $display("step-0 state %0d changes %0d decisions after the warm-up", init, changed);
    end
  endfunction

  function automatic void noisy_blocks(input int count);
    tap_set_t taps;
    int shift;
    for (int b = 0; b < count; b++) begin
      taps = channel_taps(random_state, 40, 70);
      shift = random_range(random_state, 1, 2);
      taps[63:60] = shift[3:0];
      block_taps[b] = taps;
      block_samples[b] = channel_block(random_state, taps, shift, 30);
    end
  endfunction

  // slot and period of each block: back-to-back blocks and idle periods in every run
  function automatic void place_blocks(input int count, input int base, input int cut);
    int slot [MAX_BLOCKS];
    int period [MAX_BLOCKS];
    int taken [4][4];
    int s;
    int p;
    if (seed == 1) begin
      slot   = '{0, 0, 1, 1, 2, 2, 3, 3, 0, 1, 2, 3, 0, 1, 2, 3};
      period = '{0, 1, 0, 2, 1, 2, 0, 1, 3, 3, 3, 3, 0, 0, 0, 0};
    end else begin
      for (int j = 0; j < 4; j++)
        for (int q = 0; q < 4; q++)
          taken[j][q] = 0;
      for (int b = 0; b < count; b++) begin
        do begin
          s = random_range(random_state, 0, 3);
          p = random_range(random_state, 0, 2);
        end while (taken[s][p] != 0);
        taken[s][p] = 1;
        slot[b] = s;
        period[b] = p;
      end
    end
    for (int b = 0; b < count; b++)
      schedule_block(b, slot[b], base + 256 * slot[b] + 1024 * period[b], cut, -1);
  endfunction

  function automatic logic [7:0] rotate_sel(input logic [7:0] sel);
    return {sel[0], sel[7:1]};
  endfunction

  function automatic logic [7:0] other_sel();
    int pick;
    pick = random_range(random_state, 0, 7);
    return (pick == 0) ? 8'h00 : 8'h01 << pick[2:0];
  endfunction

  // test plans

  function automatic void plan_file(input string name);
    int count;
    count = read_blocks({"tests/cases/", name, ".blocks.hex"});
    compute_blocks(count);
    read_decisions({"tests/cases/", name, ".decisions.hex"}, count);
    place_blocks(count, random_range(random_state, 20, 60), NEVER);
    block_count = count;
  endfunction

  function automatic void plan_noisy();
    block_count = 8;
    noisy_blocks(block_count);
    compute_blocks(block_count);
    check_sensitivity(block_count);
    place_blocks(block_count, random_range(random_state, 20, 60), NEVER);
  endfunction

  // reset in mid-block, then four blocks in a new phase
  function automatic void plan_reset();
    int base;
    int reset_start;
    int reset_end;
    int restart;
    block_count = 8;
    noisy_blocks(block_count);
    compute_blocks(block_count);

    // the bus stops at the reset, as the top's would
    base = random_range(random_state, 20, 60);
    reset_start = base + 768 + random_range(random_state, 40, 240);
    for (int b = 0; b < 4; b++)
      schedule_block(b, b, base + 256 * b, reset_start + 2, -1);
    reset_end = reset_start + random_range(random_state, 3, 12);
    for (int c = reset_start; c < reset_end; c++)
      rst_low[c] = 1'b1;

    restart = reset_end + random_range(random_state, 8, 40);
    while ((restart - base) % 4 == 0)
      restart++;
    for (int b = 4; b < 8; b++)
      schedule_block(b, b - 4, restart + 256 * (b - 4) + 1024 * ((b - 4) % 2), NEVER, -1);
    $display("tile reset in cycles %0d to %0d, blocks restart at cycle %0d", reset_start, reset_end - 1, restart);
  endfunction

  // Slot j takes blocks 2j and 2j + 1 in periods j and j + 1, and the other slots stay idle in
  // between, so the second block's tap words rewrite a shadow that is still tagged j while the
  // first block runs its last steps. Word 0 goes first with the other shift, to change those steps.
  function automatic void plan_shadow();
    tap_set_t taps;
    int shift;
    int base;
    block_count = 8;
    for (int b = 0; b < block_count; b++) begin
      taps = channel_taps(random_state, 40, 70);
      shift = 1 + b % 2;
      taps[63:60] = shift[3:0];
      block_taps[b] = taps;
      block_samples[b] = channel_block(random_state, taps, shift, 30);
    end
    compute_blocks(block_count);

    base = random_range(random_state, 20, 60);
    for (int b = 0; b < block_count; b++)
      schedule_block(b, b / 2, base + 256 * (b / 2) + 1024 * (b / 2 + b % 2), NEVER, (b % 2 == 1) ? 0 : -1);
  endfunction

  // inputs change at the falling edge and outputs are checked a quarter period later, so that a
  // missing hop register shows up as a value that is one cycle early

  task automatic drive_cycle(input int c);
    last_rst_n[1] = last_rst_n[0];
    last_rst_n[0] = w_rst_n;
    last_smp_data = w_smp_data;
    last_smp_sel = w_smp_sel;
    last_smp_slot = w_smp_slot;
    last_smp_first = w_smp_first;
    last_tap_data = w_tap_data;
    last_tap_sel = w_tap_sel;
    last_tap_slot = w_tap_slot;
    last_tap_word = w_tap_word;
    last_dec_valid = e_dec_valid;
    last_dec_last = e_dec_last;
    last_dec_best = e_dec_best;
    last_dec_bits = e_dec_bits;

    w_rst_n = !rst_low[c];
    if (smp_mine[c]) begin
      w_smp_data = smp_data[c];
      w_smp_sel = 8'h01;
      w_smp_slot = smp_slot[c];
      w_smp_first = smp_first[c];
    end else begin
      w_smp_data = random_word(random_state);
      w_smp_sel = other_sel();
      w_smp_slot = 2'(random_range(random_state, 0, 3));
      w_smp_first = random_range(random_state, 0, 1) == 1;
    end
    if (tap_mine[c]) begin
      w_tap_data = tap_data[c];
      w_tap_sel = 8'h01;
      w_tap_slot = tap_slot[c];
      w_tap_word = tap_word[c];
    end else begin
      w_tap_data = random_word(random_state);
      w_tap_sel = other_sel();
      w_tap_slot = 2'(random_range(random_state, 0, 3));
      w_tap_word = 2'(random_range(random_state, 0, 3));
    end
    e_dec_valid = 8'(next_random(random_state));
    e_dec_last = 8'(next_random(random_state));
    e_dec_best = 16'(next_random(random_state));
    e_dec_bits = random_word(random_state);
  endtask

  task automatic check_cycle(input int c);
    logic lane_valid;

    // lane 0 against the expected decisions
    if (c >= first_reset_cycle + 2) begin
      lane_valid = w_dec_valid[0];
      if ($isunknown(w_dec_valid[0]))
        fail("lane 0 valid is unknown");
      else if (lane_mode[c] == 2'd1 && !lane_valid)
        fail($sformatf("lane 0: no decision where one is due (bits %h)", lane_bits[c]));
      else if (lane_mode[c] == 2'd0 && lane_valid)
        fail($sformatf("lane 0: unexpected decision bits %h last %b", w_dec_bits[7:0], w_dec_last[0]));
      else if (lane_valid) begin
        checked_words++;
        if (w_dec_bits[7:0] !== lane_bits[c])
          fail($sformatf("lane 0 bits: expected %h got %h", lane_bits[c], w_dec_bits[7:0]));
        if (w_dec_last[0] !== lane_last[c])
          fail($sformatf("lane 0 last: expected %b got %b", lane_last[c], w_dec_last[0]));
        if (lane_last[c] && w_dec_best[1:0] !== lane_best[c])
          fail($sformatf("lane 0 best: expected %0d got %0d", lane_best[c], w_dec_best[1:0]));
      end
    end

    // one register per hop
    if (c >= 1 && e_rst_n !== last_rst_n[0])
      fail($sformatf("e_rst_n: expected %b got %b", last_rst_n[0], e_rst_n));
    if (c >= first_reset_cycle + 2 && last_rst_n[1] === 1'b1) begin
      checked_hops++;
      if (e_smp_data !== last_smp_data || e_smp_sel !== rotate_sel(last_smp_sel) ||
          e_smp_slot !== last_smp_slot || e_smp_first !== last_smp_first)
        fail($sformatf("sample hop: got %h %h %h %b after %h %h %h %b", e_smp_data, e_smp_sel, e_smp_slot,
                       e_smp_first, last_smp_data, last_smp_sel, last_smp_slot, last_smp_first));
      if (e_tap_data !== last_tap_data || e_tap_sel !== rotate_sel(last_tap_sel) ||
          e_tap_slot !== last_tap_slot || e_tap_word !== last_tap_word)
        fail($sformatf("tap hop: got %h %h %h %h after %h %h %h %h", e_tap_data, e_tap_sel, e_tap_slot,
                       e_tap_word, last_tap_data, last_tap_sel, last_tap_slot, last_tap_word));
      if (w_dec_valid[7:1] !== last_dec_valid[6:0] || w_dec_last[7:1] !== last_dec_last[6:0] ||
          w_dec_best[15:2] !== last_dec_best[13:0] || w_dec_bits[63:8] !== last_dec_bits[55:0])
        fail($sformatf("lane shift: got %h %h %h %h after %h %h %h %h", w_dec_valid, w_dec_last, w_dec_best,
                       w_dec_bits, last_dec_valid, last_dec_last, last_dec_best, last_dec_bits));
    end
  endtask

  initial begin
    real half_period;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    half_period = period_ns / 2.0;
    clk = 1'b0;
    forever begin
      #(half_period);
      clk = ~clk;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "channel";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    void'(next_random(random_state));
    errors = 0;
    checked_words = 0;
    checked_hops = 0;
    cycle = 0;
    end_cycle = 0;
    first_reset_cycle = 0;
    last_rst_n = '{1'b0, 1'b0};
    for (int c = 0; c < MAX_CYCLES; c++) begin
      rst_low[c] = 1'b0;
      smp_mine[c] = 1'b0;
      tap_mine[c] = 1'b0;
      lane_mode[c] = 2'd0;
      smp_data[c] = '0;
      smp_slot[c] = '0;
      smp_first[c] = 1'b0;
      tap_data[c] = '0;
      tap_slot[c] = '0;
      tap_word[c] = '0;
      lane_last[c] = 1'b0;
      lane_best[c] = '0;
      lane_bits[c] = '0;
    end

    // power-up reset
    for (int c = 0; c < 8; c++)
      rst_low[c] = 1'b1;
    first_reset_cycle = 0;

    scan_en = 1'b0;
    scan_in = 2'b00;
    w_rst_n = 1'b0;
    w_smp_data = '0;
    w_smp_sel = '0;
    w_smp_slot = '0;
    w_smp_first = 1'b0;
    w_tap_data = '0;
    w_tap_sel = '0;
    w_tap_slot = '0;
    w_tap_word = '0;
    e_dec_valid = '0;
    e_dec_last = '0;
    e_dec_best = '0;
    e_dec_bits = '0;

    case (test_name)
      "channel": plan_file("tile_channel");
      "random":  plan_file("tile_random");
      "noisy":   plan_noisy();
      "reset":   plan_reset();
      "shadow":  plan_shadow();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s seed %0d: %0d blocks, %0d cycles", test_name, seed, block_count, end_cycle);
    if (end_cycle >= MAX_CYCLES)
      fail("schedule runs past the bench's cycle limit");

    for (int c = 0; c < end_cycle && c < MAX_CYCLES && errors < 20; c++) begin
      @(negedge clk);
      cycle = c;
      drive_cycle(c);
      #(period_ns / 4.0);
      check_cycle(c);
    end

    $display("checked %0d lane-0 decisions and %0d hop cycles", checked_words, checked_hops);
    if (checked_words == 0)
      fail("no decision was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("test %s failed", test_name);
    end
    $finish;
  end

  // watchdog
  initial begin
    real limit_ns;
    if (!$value$plusargs("period_ns=%f", limit_ns))
      limit_ns = 1.0;
    limit_ns = limit_ns * 2.0 * MAX_CYCLES;
    #(limit_ns);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
