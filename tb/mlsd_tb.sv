`timescale 1ns / 1ps

module mlsd_tb;
  import mlsd_golden_pkg::*;

  localparam int NEVER = 1 << 30;
  localparam int MAX_ERRORS = 20;

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic [63:0] smp_data;
  logic        tap_valid;
  logic [1:0]  tap_word;
  logic [63:0] tap_data;
  logic        dec_valid;
  logic [15:0] dec_data;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in;
  logic        ring_en;
  logic        ring_upd;
  logic        ring_out;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  mlsd_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .tap_valid  (tap_valid),
    .tap_word   (tap_word),
    .tap_data   (tap_data),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_en    (ring_en),
    .ring_upd   (ring_upd),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  string       test_name;
  int          seed;
  real         period_ns;
  int unsigned random_state;
  int          errors;

  // clocks
  int core_cycle;
  int ring_cycle;
  int ring_rises;

  // port model of the current core epoch
  logic [63:0]   stream [$];
  int            arrival [$];
  tap_set_t      block_set [$];
  tap_set_t      current_set;
  tap_set_t      staging;
  logic [3:0]    present;
  int            discards;
  int            accept_from;
  int            shift_first [$];
  int            shift_value [$];
  int            unresolved_from;
  int            image_block_known;
  logic [31:0]   snapshot_before_reset;
  int            predictable;
  block_output_t expected [$];
  logic [15:0]   file_words [$];

  // output of the current epoch
  logic [15:0] observed [$];
  int          observed_cycle [$];
  int          compared;
  int          reset_fall;
  int          total_compared;

  // ring
  logic [3:0] ring_bits;
  bit         upd_while_shifting;
  int         ring_reset_fall;

  // channel for generated traffic
  tap_set_t channel_set;
  int       channel_shift;
  int       channel_noise;
  logic [2*(SPAN+2)-1:0] channel_history;

  logic [31:0] start_probe;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR core cycle %0d ring cycle %0d: %s", core_cycle, ring_cycle, message);
  endfunction

  // clocks: the core clock from +period_ns, the ring clock at 10 ns and out of phase with it

  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    half = period_ns / 2.0;
    core_cycle = 0;
    clk = 1'b0;
    forever begin
      #(half);
      clk = 1'b1;
      #(half);
      core_cycle++;
      clk = 1'b0;
    end
  end

  initial begin
    ring_cycle = 0;
    ring_rises = 0;
    ring_clk = 1'b0;
    #(2.3);
    forever begin
      ring_rises++;
      ring_clk = 1'b1;
      #(5.0);
      ring_cycle++;
      ring_clk = 1'b0;
      #(5.0);
    end
  end

  // port model

  function automatic void new_epoch();
    stream.delete();
    arrival.delete();
    block_set.delete();
    expected.delete();
    file_words.delete();
    shift_first.delete();
    shift_value.delete();
    shift_first.push_back(0);
    shift_value.push_back(0);
    current_set = '0;
    staging = '0;
    present = 4'b0000;
    discards = 0;
    unresolved_from = NEVER;
    image_block_known = 0;
    predictable = NEVER;
  endfunction

  // a block arriving in this cycle latches the set before this cycle's commit
  function automatic void model_accept(input logic sv, input logic [63:0] sd, input logic tv,
                                       input logic [1:0] tw, input logic [63:0] td);
    int last;
    if (sv) begin
      stream.push_back(sd);
      last = stream.size() - 1;
      if (last >= BLOCK_WORDS - 1 && (last - (BLOCK_WORDS - 1)) % STRIDE_WORDS == 0) begin
        arrival.push_back(core_cycle);
        block_set.push_back(current_set);
      end
    end
    if (tv) begin
      staging[64*tw +: 64] = td;
      present[tw] = 1'b1;
      if (tw == 2'd3) begin
        if (present == 4'b1111)
          current_set = staging;
        else if (discards < 255)
          discards++;
        present = 4'b0000;
      end
    end
  endfunction

  function automatic int block_shift(input int k);
    int shift;
    shift = shift_value[0];
    for (int i = 0; i < shift_first.size(); i++)
      if (k >= shift_first[i])
        shift = shift_value[i];
    return shift;
  endfunction

  function automatic block_words_t block_samples(input int k);
    block_words_t words;
    for (int i = 0; i < BLOCK_WORDS; i++)
      words[64*i +: 64] = stream[STRIDE_WORDS*k + i];
    return words;
  endfunction

  function automatic block_output_t block_expected(input int k);
    block_output_t words;
    while (expected.size() <= k) begin
      words = decode_block(block_samples(expected.size()), block_set[expected.size()],
                           block_shift(expected.size()), INIT_SPEC);
      expected.push_back(words);
    end
    return expected[k];
  endfunction

  // compare what has been seen so far, up to the first block whose shift is not yet known
  function automatic void compare_pending();
    int k;
    logic [15:0] want;
    while (compared < observed.size()) begin
      k = compared / OUTPUT_WORDS;
      if (k >= arrival.size()) begin
        fail($sformatf("output word %0d (%h) in cycle %0d belongs to block %0d, which has not arrived",
                       compared, observed[compared], observed_cycle[compared], k));
        compared++;
        continue;
      end
      if (k >= predictable) begin
        compared++;
        continue;
      end
      if (k >= unresolved_from)
        break;
      want = block_expected(k)[16*(compared % OUTPUT_WORDS) +: 16];
      if (observed[compared] !== want)
        fail($sformatf("block %0d word %0d in cycle %0d: expected %h got %h (shift %0d)", k,
                       compared % OUTPUT_WORDS, observed_cycle[compared], want, observed[compared], block_shift(k)));
      if (compared < file_words.size() && observed[compared] !== file_words[compared])
        fail($sformatf("block %0d word %0d: model file has %h, got %h", k, compared % OUTPUT_WORDS,
                       file_words[compared], observed[compared]));
      compared++;
      total_compared++;
    end
  endfunction

  // shift schedule of the epoch
  function automatic void image_pending();
    if (unresolved_from == NEVER)
      unresolved_from = arrival.size();
  endfunction

  function automatic void image_landed(input int first_block, input int shift);
    if (unresolved_from != NEVER && (first_block < unresolved_from || first_block > arrival.size()))
      fail($sformatf("image_block %0d outside blocks %0d to %0d around the update", first_block,
                     unresolved_from, arrival.size()));
    shift_first.push_back(first_block);
    shift_value.push_back(shift);
    image_block_known = first_block;
    unresolved_from = NEVER;
    compare_pending();
  endfunction

  function automatic void image_kept();
    unresolved_from = NEVER;
    compare_pending();
  endfunction

  // output monitor, a quarter period after the falling edge

  initial begin
    logic valid;
    compared = 0;
    total_compared = 0;
    reset_fall = 0;
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      valid = dec_valid;
      if (core_cycle >= reset_fall + 3) begin
        if ($isunknown(dec_valid))
          fail("dec_valid is unknown after reset");
        else if (rst_n !== 1'b1 && valid)
          fail($sformatf("dec_valid high during the core reset, data %h", dec_data));
        else if (valid) begin
          if ($isunknown(dec_data))
            fail("dec_data is unknown with dec_valid");
          observed.push_back(dec_data);
          observed_cycle.push_back(core_cycle);
          compare_pending();
        end
        if (rst_n !== 1'b1 && core_cycle == reset_fall + 3)
          close_epoch();
      end else if (valid === 1'b1 && core_cycle > 3) begin

        // the two synchronizer flops and the output register still carry the old epoch
        observed.push_back(dec_data);
        observed_cycle.push_back(core_cycle);
        compare_pending();
      end
    end
  end

  // words seen before a core reset must be a prefix of the expected output
  function automatic void close_epoch();
    compare_pending();
    if (compared < observed.size())
      fail($sformatf("%0d output words left unchecked at the core reset", observed.size() - compared));
    observed.delete();
    observed_cycle.delete();
    compared = 0;
  endfunction

  // ring monitor
  initial begin
    forever begin
      @(negedge ring_clk);
      if (ring_cycle >= ring_reset_fall + 3 && $isunknown(ring_out))
        fail("ring_out is unknown after the ring reset");
    end
  end

  // core port

  task automatic port_cycle(input logic sv, input logic [63:0] sd, input logic tv, input logic [1:0] tw,
                            input logic [63:0] td, output bit accepted);
    @(negedge clk);
    driven_cycle = core_cycle;
    accepted = core_cycle >= accept_from;
    if (accepted) begin
      smp_valid = sv;
      smp_data = sv ? sd : random_word(random_state);
      tap_valid = tv;
      tap_word = tv ? tw : 2'(random_range(random_state, 0, 3));
      tap_data = tv ? td : random_word(random_state);
      model_accept(sv, sd, tv, tw, td);
    end else begin

      // words in reset and in the two cycles after it must not be taken
      smp_valid = 1'b1;
      smp_data = random_word(random_state);
      tap_valid = 1'b1;
      tap_word = 2'd3;
      tap_data = random_word(random_state);
    end
  endtask

  // cycles that no traffic task drives are idle, or carry junk while the core ports may not take it
  int driven_cycle;

  initial begin
    driven_cycle = -1;
    forever begin
      @(negedge clk);
      #(period_ns / 16.0);
      if (driven_cycle != core_cycle) begin
        smp_valid = core_cycle < accept_from;
        smp_data = random_word(random_state);
        tap_valid = core_cycle < accept_from;
        tap_word = 2'd3;
        tap_data = random_word(random_state);
      end
    end
  end

  task automatic idle_cycles(input int count);
    bit accepted;
    for (int i = 0; i < count; i++)
      port_cycle(1'b0, '0, 1'b0, 2'd0, '0, accepted);
  endtask

  task automatic wait_accepting();
    bit accepted;
    accepted = 1'b0;
    while (!accepted)
      port_cycle(1'b0, '0, 1'b0, 2'd0, '0, accepted);
  endtask

  // core reset of at least clk_cycles and six ring cycles, changed just after a falling edge
  task automatic core_reset(input int clk_cycles);
    int start_cycle;
    int start_rises;
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    accept_from = NEVER;
    snapshot_before_reset = status_snapshot();
    reset_fall = core_cycle;
    start_cycle = core_cycle;
    start_rises = ring_rises;
    do
      @(negedge clk);
    while (core_cycle - start_cycle < clk_cycles || ring_rises - start_rises < 6);
    #(period_ns / 8.0);
    new_epoch();
    rst_n = 1'b1;
    accept_from = core_cycle + 2;
  endtask

  // ring

  task automatic ring_access(input logic [35:0] bits_in, input bit update, output logic [35:0] loaded);
    @(negedge ring_clk);
    ring_en = 1'b0;
    ring_upd = 1'b0;
    ring_in = 1'b0;
    @(negedge ring_clk);
    ring_en = 1'b1;
    ring_in = bits_in[0];
    ring_upd = upd_while_shifting;
    for (int b = 1; b < 36; b++) begin
      @(negedge ring_clk);
      loaded[b-1] = ring_out;
      ring_in = bits_in[b];
    end
    @(negedge ring_clk);
    loaded[35] = ring_out;
    if (update)
      image_pending();
    ring_en = 1'b0;
    ring_upd = update;
    ring_in = 1'b0;
    @(negedge ring_clk);
    ring_upd = 1'b0;
    ring_bits = bits_in[3:0];
  endtask

  task automatic ring_wait(input int count);
    repeat (count)
      @(negedge ring_clk);
  endtask

  task automatic ring_reset(input int ring_cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_reset_fall = ring_cycle;
    for (int i = 0; i < ring_cycles; i++) begin
      @(negedge ring_clk);
      if (i >= 2 && ring_out !== 1'b0)
        fail("ring_out is not 0 during the ring reset");
    end
    ring_rst_n = 1'b1;
    ring_bits = 4'd0;
  endtask

  function automatic logic [31:0] status_snapshot();
    return {image_block_known[15:0], discards[7:0], 8'd0};
  endfunction

  // after a ring reset the shift field reads its default, and the status field the defaults, an older
  // snapshot or the current one
  function automatic void check_first_access(input logic [35:0] loaded);
    if (loaded[3:0] !== 4'd0)
      fail($sformatf("first ring access after its reset read shift %0d, not the default", loaded[3:0]));
    if (loaded[35:4] !== '0 && loaded[35:4] !== status_snapshot() && loaded[35:4] !== snapshot_before_reset)
      fail($sformatf("first ring access after its reset read status %h, expected 0, %h or %h", loaded[35:4],
                     status_snapshot(), snapshot_before_reset));
  endfunction

  // a write of the shift: the chain's bits 3:0 and an update at the end
  task automatic program_shift(input int shift);
    logic [35:0] loaded;
    ring_access({32'd0, shift[3:0]}, 1'b1, loaded);
  endtask

  task automatic read_status(output int drops, output int discard_count, output int image_block);
    logic [35:0] loaded;
    ring_access({32'd0, ring_bits}, 1'b0, loaded);
    drops = int'(loaded[11:4]);
    discard_count = int'(loaded[19:12]);
    image_block = int'(loaded[35:20]);
  endtask

  // status changes reach the ring's copy within 16 ring cycles, and the chain loads it two cycles
  // into the access; -1 leaves a field unchecked and
  // MODEL takes the port model's count
  localparam int MODEL = -2;

  task automatic check_status(input int want_drops, input int want_discards, input int want_image_block,
                              output int image_block);
    int drops;
    int discard_count;
    ring_wait(16);
    read_status(drops, discard_count, image_block);
    if (want_discards == MODEL)
      want_discards = discards;
    if (want_image_block == MODEL)
      want_image_block = image_block_known;
    $display("status at core cycle %0d: drops %0d discards %0d image_block %0d", core_cycle, drops,
             discard_count, image_block);
    if (want_drops >= 0 && drops != want_drops)
      fail($sformatf("status drops: expected %0d got %0d", want_drops, drops));
    if (want_discards >= 0 && discard_count != want_discards)
      fail($sformatf("status discards: expected %0d got %0d", want_discards, discard_count));
    if (want_image_block >= 0 && image_block != want_image_block)
      fail($sformatf("status image_block: expected %0d got %0d", want_image_block, image_block));
  endtask

  // traffic

  function automatic logic [63:0] next_channel_word();
    return channel_word(random_state, channel_history, channel_set, channel_shift, channel_noise);
  endfunction

  function automatic void new_channel(input int older_low, input int older_high, input int noise);
    channel_set = channel_taps(random_state, older_low, older_high);
    channel_shift = random_range(random_state, 1, 2);
    channel_noise = noise;
    for (int i = 0; i < SPAN + 2; i++)
      channel_history[2*i +: 2] = 2'(random_range(random_state, 0, 3));
  endfunction

  // tap words queued for the next cycles of generated traffic
  logic [1:0]  tap_queue_word [$];
  logic [63:0] tap_queue_data [$];

  // the port ignores bits 63:60 of tap_data, so they carry noise
  function automatic void queue_set(input tap_set_t set, input int order);
    logic [63:0] word;
    int order_list [4];
    order_list = (order == 1) ? '{2, 0, 1, 3} : '{0, 1, 2, 3};
    for (int i = 0; i < 4; i++) begin
      word = set[64*order_list[i] +: 64];
      word[63:60] = 4'(random_range(random_state, 0, 15));
      tap_queue_word.push_back(2'(order_list[i]));
      tap_queue_data.push_back(word);
    end
  endfunction

  function automatic void queue_word(input int word_number, input logic [63:0] data);
    tap_queue_word.push_back(2'(word_number));
    tap_queue_data.push_back(data);
  endfunction

  localparam int RATE_WORKLOAD = 0;
  localparam int RATE_FULL = 1;
  localparam int RATE_BURSTS = 2;
  localparam int RATE_QUARTER = 3;
  localparam int RATE_EIGHTH = 4;

  bit stop_feed;

  // sample words of the channel at a given pattern, with queued tap words on the side
  task automatic feed_channel(input int word_count, input int rate);
    bit accepted;
    logic sv;
    logic tv;
    logic [63:0] word;
    int sent;
    int phase;
    int burst;
    sent = 0;
    phase = 0;
    burst = 0;
    word = next_channel_word();
    while ((sent < word_count && !stop_feed) || tap_queue_word.size() > 0) begin
      case (rate)
        RATE_WORKLOAD: sv = (phase % 4) != 3;
        RATE_FULL:     sv = 1'b1;
        RATE_QUARTER:  sv = (phase % 4) == 0;
        RATE_EIGHTH:   sv = (phase % 8) == 0;
        default: begin
          if (burst == 0)
            burst = random_range(random_state, -80, 100);
          sv = burst > 0;
          burst += (burst > 0) ? -1 : 1;
        end
      endcase
      sv = sv && sent < word_count && !stop_feed;
      tv = tap_queue_word.size() > 0;
      port_cycle(sv, word, tv, tv ? tap_queue_word[0] : 2'd0, tv ? tap_queue_data[0] : '0, accepted);
      if (accepted) begin
        phase++;
        if (sv) begin
          sent++;
          word = next_channel_word();
        end
        if (tv) begin
          void'(tap_queue_word.pop_front());
          void'(tap_queue_data.pop_front());
        end
      end
    end
  endtask

  // case files

  logic [131:0] stim_lines [$];

  function automatic bit read_lines(input string name, output logic [131:0] lines [$]);
    int fd;
    logic [131:0] value;
    lines.delete();
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      return 1'b0;
    end
    while ($fscanf(fd, "%h", value) == 1)
      lines.push_back(value);
    $fclose(fd);
    if (lines.size() == 0) begin
      fail($sformatf("%s is empty", name));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int read_value(input string name);
    logic [131:0] lines [$];
    if (!read_lines(name, lines))
      return 0;
    return int'(lines[0]);
  endfunction

  function automatic void read_words(input string name);
    logic [131:0] lines [$];
    file_words.delete();
    if (!read_lines(name, lines))
      return;
    foreach (lines[i])
      file_words.push_back(lines[i][15:0]);
  endfunction

  // stimulus line: {smp_valid, tap_valid, tap_word}, smp_data, tap_data
  task automatic replay_stim(input int first_line, input int line_count);
    bit accepted;
    logic [131:0] line;
    int i;
    i = first_line;
    while (i < first_line + line_count && i < stim_lines.size()) begin
      line = stim_lines[i];
      port_cycle(line[131], line[127:64], line[130], line[129:128], line[63:0], accepted);
      if (accepted)
        i++;
      else
        fail("a stimulus cycle fell into a core reset");
    end
  endtask

  // the bench's own detection must agree with the model's output file
  function automatic void check_against_file(input string name);
    int mismatches;
    block_output_t words;
    mismatches = 0;
    if (file_words.size() != OUTPUT_WORDS * arrival.size())
      fail($sformatf("%s has %0d words for %0d blocks", name, file_words.size(), arrival.size()));
    for (int k = 0; k < arrival.size() && OUTPUT_WORDS * (k + 1) <= file_words.size(); k++) begin
      words = block_expected(k);
      for (int m = 0; m < OUTPUT_WORDS; m++)
        if (words[16*m +: 16] !== file_words[OUTPUT_WORDS*k + m])
          mismatches++;
    end
    if (mismatches != 0)
      fail($sformatf("bench detection differs from %s in %0d words", name, mismatches));
    else
      $display("bench detection agrees with %s on %0d blocks", name, arrival.size());
  endfunction

  // wait until every block of the epoch has left, then make sure nothing else follows
  task automatic drain(input int timeout_cycles);
    int due;
    int start;
    due = arrival.size();
    if (predictable < due)
      due = predictable;
    start = core_cycle;
    while (observed.size() < OUTPUT_WORDS * due && core_cycle - start < timeout_cycles)
      @(negedge clk);
    if (observed.size() < OUTPUT_WORDS * due)
      fail($sformatf("only %0d of %0d output words after %0d cycles", observed.size(), OUTPUT_WORDS * due,
                     timeout_cycles));
    repeat (300)
      @(negedge clk);
    compare_pending();
    if (predictable == NEVER && observed.size() != OUTPUT_WORDS * arrival.size())
      fail($sformatf("%0d output words for %0d blocks", observed.size(), arrival.size()));
  endtask

  localparam int DRAIN_CYCLES = 3000;

  // power-up with both resets from time zero, each released after its own length
  task automatic power_up(input int clk_cycles, input int ring_cycles);
    fork
      begin
        ring_wait(ring_cycles);
        ring_rst_n = 1'b1;
        ring_bits = 4'd0;
      end
      begin
        do
          @(negedge clk);
        while (core_cycle < clk_cycles || ring_rises < 6);
        #(period_ns / 8.0);
        new_epoch();
        rst_n = 1'b1;
        accept_from = core_cycle + 2;
      end
    join
  endtask

  // program the shift and wait for the status to name the first block that uses it
  // the ring's status copy may be unknown for 16 ring cycles after the resets, and the access would
  // shift it out on ring_out
  task automatic settle_shift(input int shift, input int want_drops, input int want_discards);
    int image_block;
    ring_wait(16);
    program_shift(shift);
    check_status(want_drops, want_discards, -1, image_block);
    image_landed(image_block, shift);
  endtask

  // the next port cycle starts a 32-cycle window of the first accepting cycle
  task automatic align_to_window();
    while ((core_cycle + 1 - accept_from) % 32 != 0)
      idle_cycles(1);
  endtask

  function automatic int first_word_cycle(input int k);
    return observed_cycle[OUTPUT_WORDS * k];
  endfunction

  // a block whose output is different under another step-0 state
  function automatic void check_step0_sensitivity(input int block_count);
    int changed;
    for (int init = INIT_OLDER_THREE; init <= INIT_METRICS_SPREAD; init++) begin
      changed = 0;
      for (int k = 0; k < block_count; k++)
        if (decode_block(block_samples(k), block_set[k], block_shift(k), init) !== block_expected(k))
          changed++;
      if (changed == 0)
        fail($sformatf("no block is sensitive to step-0 state %0d", init));
      else
        $display("step-0 state %0d changes the output of %0d of %0d blocks", init, changed, block_count);
    end
  endfunction

  // file runs: program the case's shift, then replay its traffic from a window start
  task automatic start_file_case(input string name);
    int cfg;
    power_up(100, 8);
    void'(read_lines({"tests/cases/", name, ".stim.hex"}, stim_lines));
    cfg = read_value({"tests/cases/", name, ".cfg.hex"});
    settle_shift(cfg, 0, 0);
    read_words({"tests/cases/", name, ".dec.hex"});
    align_to_window();
  endtask

  task automatic test_workload();
    int first_block;
    int last_block;
    int latency;
    int reference;
    int image_block;
    real rate;
    start_file_case("workload");
    replay_stim(0, stim_lines.size());
    drain(DRAIN_CYCLES);
    check_against_file("workload.dec.hex");

    // throughput over 32 blocks in the steady state
    first_block = 16;
    last_block = first_block + 32;
    if (observed.size() < OUTPUT_WORDS * (last_block + 1)) begin
      fail("too few blocks for the throughput figure");
    end else begin
      rate = real'((last_block - first_block) * DECIDED) /
             real'(first_word_cycle(last_block) - first_word_cycle(first_block));
      $display("FIGURE symbols_per_cycle %0.4f", rate);
      $display("FIGURE steady_start_ns %0.1f", real'(first_word_cycle(first_block)) * period_ns);
      $display("FIGURE steady_end_ns %0.1f", real'(first_word_cycle(last_block)) * period_ns);
    end

    // a growing backlog shows as a latency that keeps rising from block to block
    if (arrival.size() > 9 && observed.size() >= OUTPUT_WORDS * arrival.size()) begin
      reference = first_word_cycle(8) - arrival[8];
      for (int k = 8; k < arrival.size(); k++) begin
        latency = first_word_cycle(k) - arrival[k];
        if (latency - reference >= 32)
          fail($sformatf("block %0d leaves %0d cycles after arrival, block 8 left after %0d", k, latency, reference));
      end
      $display("latency from arrival to first output word: %0d cycles at block 8, %0d at block %0d", reference,
               first_word_cycle(arrival.size() - 1) - arrival[arrival.size() - 1], arrival.size() - 1);
    end
    check_status(0, 0, 0, image_block);
  endtask

  task automatic test_taps_change();
    int image_block;
    start_file_case("taps_change");
    replay_stim(0, stim_lines.size());
    drain(DRAIN_CYCLES);
    check_against_file("taps_change.dec.hex");
    check_status(0, 2, 0, image_block);
    if (discards != 2)
      fail($sformatf("the bench's port model counted %0d discards", discards));
  endtask

  // noisy blocks from the case, then the same words again with random gaps so that blocks land in
  // slots that held earlier blocks
  task automatic test_noisy();
    int words;
    bit accepted;
    int gap;
    start_file_case("noisy");
    replay_stim(0, stim_lines.size());
    check_against_file("noisy.dec.hex");
    words = stream.size();
    for (int w = 0; w < 24 * 40; w++) begin
      gap = random_range(random_state, 0, 9);
      if (gap >= 7)
        idle_cycles(random_range(random_state, 1, 40));
      accepted = 1'b0;
      while (!accepted)
        port_cycle(1'b1, stream[w % words], 1'b0, 2'd0, '0, accepted);
    end
    drain(DRAIN_CYCLES);
    check_step0_sensitivity(arrival.size());
  endtask

  // R10: the block that first used the new shift comes from image_block
  task automatic test_shift_update();
    int stim_start;
    int new_shift;
    int image_block;
    logic [35:0] loaded;
    start_file_case("shift_update");
    new_shift = read_value("tests/cases/shift_update.upd.hex");

    // bits 3:0 hold the new shift until the update
    ring_access({32'd0, new_shift[3:0]}, 1'b0, loaded);
    align_to_window();
    stim_start = core_cycle + 1;
    fork
      replay_stim(0, stim_lines.size());
      begin

        // blocks 8 to 11 arrive in stimulus cycles 301 to 397
        wait (core_cycle >= stim_start + 290);
        image_pending();
        @(negedge ring_clk);
        ring_upd = 1'b1;
        @(negedge ring_clk);
        ring_upd = 1'b0;
        check_status(0, 0, -1, image_block);
        image_landed(image_block, new_shift);
      end
    join
    if (image_block < 8 || image_block > 11) begin
      fail($sformatf("image_block %0d is outside the blocks 8 to 11 of the case", image_block));
    end else begin
      read_words($sformatf("tests/cases/shift_update_at_%0d.dec.hex", image_block));
      $display("new shift first used by block %0d", image_block);
    end
    drain(DRAIN_CYCLES);
    check_against_file($sformatf("shift_update_at_%0d.dec.hex", image_block));
    for (int i = 0; i < observed.size() && i < file_words.size(); i++)
      if (observed[i] !== file_words[i])
        fail($sformatf("word %0d: model file has %h, got %h", i, file_words[i], observed[i]));
  endtask

  // generated traffic starts from a clean channel, its set written and its shift programmed
  task automatic start_channel(input int older_low, input int older_high, input int noise);
    power_up(100, 8);
    new_channel(older_low, older_high, noise);
    settle_shift(channel_shift, 0, 0);
    queue_set(channel_set, 0);
  endtask

  task automatic test_bursts();
    int image_block;
    start_channel(5, 25, 12);
    feed_channel(24 * 40 + 8, RATE_BURSTS);
    drain(DRAIN_CYCLES);
    check_status(0, 0, 0, image_block);
  endtask

  // core reset in mid-traffic, with a sample word and a tap word in the first accepting cycle
  task automatic test_reset_core();
    int image_block;
    int old_blocks;
    int new_shift;
    int start;
    start_channel(5, 25, 10);
    queue_word(3, random_word(random_state));
    queue_word(0, random_word(random_state));
    queue_word(3, random_word(random_state));
    old_blocks = 0;
    start = core_cycle;
    fork
      feed_channel(24 * 130, RATE_WORKLOAD);
      begin
        check_status(0, 2, 0, image_block);
        wait (core_cycle >= start + 2400);
        core_reset(100);

        // the image is back to its default, and the set must be written again
        queue_set(channel_set, 1);
        queue_word(3, random_word(random_state));
        check_status(0, 1, 0, image_block);
        new_shift = (channel_shift == 1) ? 2 : 1;
        settle_shift(new_shift, 0, 1);
      end
      begin
        wait (rst_n === 1'b0);
        old_blocks = total_compared / OUTPUT_WORDS;
      end
    join
    drain(DRAIN_CYCLES);
    $display("%0d blocks compared before the core reset", old_blocks);
    if (old_blocks < 20)
      fail("too few blocks left the core before its reset");
  endtask

  // ring reset in mid-traffic; the ring's first access after it reads the defaults and writes a new shift
  task automatic test_reset_ring();
    int image_block;
    int new_shift;
    logic [35:0] loaded;

    // the ring leaves its power-up reset 30 ring cycles after the core: the end of the core reset has
    // reached the ring's status copy by then, so the first access reads the core's status after its reset
    power_up(100, 40);
    ring_access({32'd0, 4'd0}, 1'b0, loaded);
    check_first_access(loaded);
    if (loaded[35:4] !== '0)
      fail($sformatf("first ring access after the power-up read status %h, not the core's status %h",
                     loaded[35:4], 32'd0));
    new_channel(5, 25, 10);
    settle_shift(channel_shift, 0, 0);
    queue_set(channel_set, 0);
    queue_word(3, random_word(random_state));
    fork
      feed_channel(24 * 40, RATE_WORKLOAD);
      begin
        ring_wait(60);
        ring_reset(10);
        new_shift = (channel_shift == 1) ? 2 : 1;
        ring_access({32'd0, new_shift[3:0]}, 1'b1, loaded);
        check_first_access(loaded);
        check_status(0, 1, -1, image_block);
        image_landed(image_block, new_shift);
      end
    join
    drain(DRAIN_CYCLES);
  endtask

  // both resets at their minimum length, together from the random start and then each alone
  task automatic test_reset_min();
    int image_block;
    int shift;
    int start;
    logic [35:0] loaded;
    $display("a bench variable without initializer starts as %h", start_probe);
    power_up(64, 6);
    new_channel(5, 25, 10);
    check_status(0, 0, 0, image_block);
    settle_shift(channel_shift, 0, 0);
    queue_set(channel_set, 0);
    start = core_cycle;
    fork
      feed_channel(24 * 130, RATE_WORKLOAD);
      begin
        wait (core_cycle >= start + 1500);
        core_reset(64);
        queue_set(channel_set, 1);
        ring_wait(120);

        ring_reset(6);
        shift = 2;
        ring_access({32'd0, shift[3:0]}, 1'b1, loaded);
        check_first_access(loaded);
        check_status(0, MODEL, -1, image_block);
        image_landed(image_block, shift);
        ring_wait(20);

        shift = 1;
        fork
          begin
            core_reset(64);
            queue_set(channel_set, 0);
          end
          begin
            ring_reset(6);
            ring_access({32'd0, shift[3:0]}, 1'b1, loaded);
            check_first_access(loaded);
          end
        join
        check_status(0, MODEL, -1, image_block);
        image_landed(image_block, shift);
      end
    join
    drain(DRAIN_CYCLES);
  endtask

  // one block of the channel at the full rate once the core has settled, and its output
  task automatic one_block_output(output bit arrived);
    int start;
    idle_cycles(16);
    feed_channel(BLOCK_WORDS, RATE_FULL);
    start = core_cycle;
    while (observed.size() < OUTPUT_WORDS && core_cycle - start < DRAIN_CYCLES)
      @(negedge clk);
    arrived = observed.size() >= OUTPUT_WORDS;
    if (!arrived)
      fail("no output for the block after the core reset");
  endtask

  // which of two shifts the first block of the epoch was decoded with
  function automatic int first_block_shift(input int first, input int second);
    block_output_t output_first;
    block_output_t output_second;
    block_output_t seen;
    output_first = decode_block(block_samples(0), block_set[0], first, INIT_SPEC);
    output_second = decode_block(block_samples(0), block_set[0], second, INIT_SPEC);
    if (output_first === output_second)
      fail($sformatf("the block decodes alike with shifts %0d and %0d", first, second));
    for (int m = 0; m < OUTPUT_WORDS; m++)
      seen[16*m +: 16] = observed[m];
    if (seen === output_first)
      return first;
    if (seen === output_second)
      return second;
    return -1;
  endfunction

  // R3: each reset in every cycle of both handshakes
  task automatic test_ring_cycles();
    int image_block;
    int shift;
    int landed;
    int taken_count;
    int default_count;
    int discard_count;
    int reference;
    int previous_block;
    int delay;
    bit arrived;
    logic [35:0] loaded;

    power_up(100, 8);
    new_channel(5, 25, 10);

    // core reset at each clk cycle of an image transfer, from before its request until it is idle, and
    // once long after it
    shift = channel_shift + 1;
    ring_wait(16);
    ring_access({32'd0, shift[3:0]}, 1'b0, loaded);
    taken_count = 0;
    default_count = 0;
    for (int trial = 0; trial <= 96; trial++) begin
      delay = (trial < 96) ? trial : 400;
      ring_wait(4);
      fork
        begin
          @(negedge ring_clk);
          ring_upd = 1'b1;
          @(negedge ring_clk);
          ring_upd = 1'b0;
        end
        begin
          @(negedge ring_clk);
          repeat (delay)
            @(negedge clk);
          core_reset(64);
        end
      join
      queue_set(channel_set, 0);
      unresolved_from = 0;
      fork
        one_block_output(arrived);
        check_status(0, 0, 0, image_block);
      join
      if (arrived) begin
        landed = first_block_shift(shift, 0);
        if (landed < 0)
          fail($sformatf("reset %0d cycles into the transfer: the block used neither shift %0d nor the default",
                         delay, shift));
        else if (delay == 400 && landed != 0)
          fail("an image that reached the core before its reset was not replaced by the default");
        else
          image_landed(0, landed);
        if (landed == shift)
          taken_count++;
        else if (landed == 0)
          default_count++;
      end
    end
    $display("core reset in the image transfer: update taken %0d times, default kept %0d times", taken_count,
             default_count);

    // core reset of minimum length at each clk cycle of the status handshake
    reference = ring_cycle;
    for (int offset = 0; offset < 90; offset++) begin
      while (ring_cycle < reference + 60)
        @(negedge ring_clk);
      repeat (offset)
        @(negedge clk);
      core_reset(64);
      reference = ring_cycle;
      discard_count = 1 + offset % 4;
      for (int i = 0; i < discard_count; i++)
        queue_word(3, random_word(random_state));
      fork
        feed_channel(0, RATE_FULL);
        check_status(0, discard_count, 0, image_block);
      join
    end

    // ring reset of minimum length at each ring cycle of the status handshake; the core keeps its image
    shift = channel_shift;
    settle_shift(shift, 0, discard_count);
    for (int offset = 0; offset < 10; offset++) begin
      ring_wait(offset);
      ring_reset(6);
      check_status(0, discard_count, 0, image_block);
    end
    queue_set(channel_set, 0);
    feed_channel(BLOCK_WORDS, RATE_FULL);
    drain(DRAIN_CYCLES);

    // ring reset at each ring cycle of an image transfer while traffic runs
    previous_block = 0;
    stop_feed = 1'b0;
    fork
      feed_channel(NEVER, RATE_EIGHTH);
      for (int offset = 0; offset < 12; offset++) begin
        shift = (offset % 2 == 0) ? 2 : 1;
        ring_access({32'd0, shift[3:0]}, 1'b1, loaded);
        ring_wait(offset);
        ring_reset(6);
        check_status(0, discard_count, -1, image_block);
        if (image_block != previous_block) begin
          image_landed(image_block, shift);
          previous_block = image_block;
        end else begin
          image_kept();
        end
        if (offset == 11)
          stop_feed = 1'b1;
      end
    join
    drain(DRAIN_CYCLES);
  endtask

  // R1 with a backlog that keeps all 32 slots busy, R4 in each bank phase, then R11
  task automatic test_directed();
    int image_block;
    int spacing;
    int base;
    int event_block [4];
    int event_cycle [4];
    tap_set_t event_set [4];
    tap_set_t overwritten;
    logic [63:0] junk;
    int pattern;
    bit accepted;
    logic [63:0] word;

    start_channel(5, 25, 10);

    // R1: 36 blocks at one word per cycle
    feed_channel(24 * 36 + 8, RATE_FULL);
    drain(DRAIN_CYCLES);
    for (int k = 1; k + 32 < 36; k++) begin
      spacing = first_word_cycle(k + 32) - first_word_cycle(k);
      $display("blocks %0d and %0d of the backlog leave %0d cycles apart", k, k + 32, spacing);
      if (spacing > 1024 + 16)
        fail($sformatf("blocks %0d and %0d leave %0d cycles apart, a slot went idle with a block waiting", k,
                       k + 32, spacing));
    end

    // R4: a set committed in the cycle that accepts a block's last word, one block in each bank phase
    base = arrival.size() + 2;
    for (int i = 0; i < 4; i++) begin
      event_block[i] = base + 3 * i;
      event_set[i] = channel_taps(random_state, 5, 25);
    end
    pattern = 0;
    word = next_channel_word();
    for (int i = 0; i < 4; i++) begin
      while (stream.size() < STRIDE_WORDS * event_block[i] + BLOCK_WORDS - 1) begin
        port_cycle(pattern % 4 != 3, word, 1'b0, 2'd0, '0, accepted);
        if (pattern % 4 != 3)
          word = next_channel_word();
        pattern++;
      end
      for (int q = 0; q < 3; q++)
        port_cycle(1'b0, '0, 1'b1, 2'(q), event_set[i][64*q +: 64], accepted);
      while ((core_cycle + 1 - accept_from) % 4 != i)
        idle_cycles(1);
      port_cycle(1'b1, word, 1'b1, 2'd3, event_set[i][192 +: 64], accepted);
      event_cycle[i] = core_cycle;
      word = next_channel_word();
      if (arrival.size() != event_block[i] + 1 || arrival[event_block[i]] != core_cycle)
        fail($sformatf("bench: block %0d did not arrive with the commit", event_block[i]));
    end
    feed_channel(24 * 4, RATE_WORKLOAD);
    for (int i = 0; i < 4; i++) begin
      $display("set committed with the last word of block %0d in cycle %0d, phase %0d", event_block[i],
               event_cycle[i], (event_cycle[i] - accept_from) % 4);
      if (decode_block(block_samples(event_block[i]), event_set[i], block_shift(event_block[i]), INIT_SPEC) ===
          block_expected(event_block[i]))
        fail($sformatf("block %0d decodes alike with the set committed in its arrival cycle", event_block[i]));
    end

    // R11: a short set and an out-of-order set are discarded, and a word written twice keeps the later one
    junk = random_word(random_state);
    queue_word(0, random_word(random_state));
    queue_word(1, random_word(random_state));
    queue_word(3, random_word(random_state));
    queue_word(0, random_word(random_state));
    queue_word(1, random_word(random_state));
    queue_word(3, random_word(random_state));
    queue_word(2, random_word(random_state));
    channel_set = channel_taps(random_state, 5, 25);
    queue_word(0, channel_set[0 +: 64]);
    queue_word(1, junk);
    queue_word(1, channel_set[64 +: 64]);
    queue_word(2, channel_set[128 +: 64]);
    queue_word(3, channel_set[192 +: 64]);
    base = arrival.size() + 2;
    feed_channel(24 * 10, RATE_WORKLOAD);
    overwritten = channel_set;
    overwritten[64 +: 64] = junk;
    if (decode_block(block_samples(base), overwritten, block_shift(base), INIT_SPEC) === block_expected(base))
      fail("the overwritten tap word does not change the output");
    check_status(0, 2, 0, image_block);
    drain(DRAIN_CYCLES);

    crafted_blocks();
  endtask

  // crafted blocks in a fresh epoch after a core reset, at the workload rate and the default shift 0:
  // - blocks that arrive before the first set after the reset use the all-zero set (Tap sets), with
  //   which every branch metric of a step is the sample and every decided symbol is 0, whatever the
  //   samples;
  // - blocks whose survivors stay apart to the end of the block, so that the decided symbols from the
  //   middle of the block to step 223 are the best end state; each order of the end metrics below comes
  //   to every tile, since consecutive blocks take consecutive slots, and the metrics straddle the wrap
  //   at 4096;
  // - fields on both saturation edges of the quantiser, in each component
  localparam int CRAFT_ZERO = -1;
  localparam int CRAFT_ENDS_KINDS = 5;
  localparam int CRAFT_EDGE = 10;
  localparam int HOLD_SAMPLE = 22;

  // A branch that keeps its state has the field 8 + 40i (q = 6) and every other branch a q of 66 or
  // more, so the hold sample 22 keeps each state on its own survivor while all path metrics grow by 16.
  function automatic tap_set_t ends_set();
    tap_set_t set;
    set = '0;
    set = set_value(set, 0, 8, 40);
    set = set_value(set, 1, 61, -12);
    set = set_value(set, 2, -61, 12);
    return set;
  endfunction

  // step n of an ends block: a few shaping samples from step 100 leave the four end metrics a few apart
  // in the order of the kind, and the trim from step 120 brings the smallest to 4094
  // kind 0: best 0, then 1; kind 1: best 1, then 0; kind 2: best 2, then 3; kind 3: best 3, then 2;
  // kind 4: all four equal, and the best is 0 as the lowest index
  function automatic int ends_sample(input int kind, input int n);
    case (kind)
      0: case (n)
           100: return 254;
           105: return 37;
           110: return 159;
           120, 121, 122, 123: return 6;
           124: return 11;
           default: return HOLD_SAMPLE;
         endcase
      1: case (n)
           100: return 254;
           105: return 158;
           120, 121, 122: return 6;
           123: return 7;
           default: return HOLD_SAMPLE;
         endcase
      2: case (n)
           100: return 254;
           105: return 67;
           120, 121, 122: return 30;
           123: return 23;
           default: return HOLD_SAMPLE;
         endcase
      3: case (n)
           100: return 254;
           120: return 30;
           121: return 24;
           default: return HOLD_SAMPLE;
         endcase
      default: case (n)
           120: return 20;
           default: return HOLD_SAMPLE;
         endcase
    endcase
  endfunction

  function automatic int ends_best(input int kind);
    return (kind == 4) ? 0 : kind;
  endfunction

  // the carrier and h0 to h3 of 1 in one component and zero elsewhere: with the carrier -255 the field
  // takes the odd values from -267 to -243 and with 256 the even ones from 244 to 268, and a branch
  // meets the carrier whenever its own two symbols and the last two of its survivor balance
  function automatic tap_set_t edge_set(input int component, input int carrier);
    tap_set_t set;
    set = '0;
    for (int v = 0; v <= 4; v++)
      if (component == 0)
        set = set_value(set, v, (v == 0) ? carrier : 1, 0);
      else
        set = set_value(set, v, 0, (v == 0) ? carrier : 1);
    return set;
  endfunction

  task automatic crafted_blocks();
    int kind [$];
    int change_block [$];
    tap_set_t change_set [$];
    logic [7:0] samples [$];
    logic [63:0] words [$];
    logic [63:0] word;
    int block_count;
    int this_kind;
    int previous_kind;
    int k;
    int n;
    int next;
    int phase;
    int w;
    int sensitive;
    int edge_count;
    bit accepted;
    logic sv;
    logic tv;
    decisions_t decisions;
    int best;
    logic [1:0] last_symbol [4];
    block_output_t traced;

    core_reset(64);

    // two blocks before any set, eight of each ends kind, then the four edge sets
    for (int i = 0; i < 2; i++)
      kind.push_back(CRAFT_ZERO);
    change_block.push_back(kind.size());
    change_set.push_back(ends_set());
    for (int i = 0; i < 8 * CRAFT_ENDS_KINDS; i++)
      kind.push_back(i % CRAFT_ENDS_KINDS);
    for (int g = 0; g < 4; g++) begin
      change_block.push_back(kind.size());
      change_set.push_back(edge_set(g % 2, (g < 2) ? -255 : 256));
      for (int i = 0; i < ((g < 2) ? 24 : 8); i++)
        kind.push_back(CRAFT_EDGE);
    end
    block_count = kind.size();

    // sample 192k + n is step n of block k and, for n < 64, also step 192 + n of block k - 1
    for (int i = 0; i < 192 * (block_count - 1) + 256; i++) begin
      k = i / 192;
      n = i % 192;
      this_kind = kind[(k < block_count) ? k : block_count - 1];
      previous_kind = (k > 0) ? kind[k - 1] : CRAFT_ZERO;
      if (this_kind == CRAFT_EDGE && (n >= 64 || previous_kind == CRAFT_EDGE))
        samples.push_back(8'(random_range(random_state, 248, 255)));
      else if (this_kind == CRAFT_ZERO && (n >= 64 || k == 0 || previous_kind == CRAFT_ZERO))
        samples.push_back(8'(random_range(random_state, 0, 255)));
      else if (this_kind >= 0 && this_kind < CRAFT_ENDS_KINDS && n >= 64 && k < block_count)
        samples.push_back(8'(ends_sample(this_kind, n)));
      else
        samples.push_back(8'(HOLD_SAMPLE));
    end
    for (int i = 0; i < samples.size() / 8; i++) begin
      for (int r = 0; r < 8; r++)
        word[8*r +: 8] = samples[8*i + r];
      words.push_back(word);
    end

    // each set is written after the block before its first has arrived
    w = 0;
    phase = 0;
    next = 0;
    while (w < words.size() || tap_queue_word.size() > 0) begin
      if (next < change_block.size() && arrival.size() >= change_block[next]) begin
        queue_set(change_set[next], next % 2);
        next++;
      end
      sv = (phase % 4 != 3) && (w < words.size());
      tv = tap_queue_word.size() > 0;
      port_cycle(sv, sv ? words[w] : '0, tv, tv ? tap_queue_word[0] : 2'd0, tv ? tap_queue_data[0] : '0,
                 accepted);
      if (accepted) begin
        phase++;
        if (sv)
          w++;
        if (tv) begin
          void'(tap_queue_word.pop_front());
          void'(tap_queue_data.pop_front());
        end
      end
    end
    if (arrival.size() != block_count)
      fail($sformatf("bench: %0d crafted blocks arrived, not %0d", arrival.size(), block_count));

    // the bench's own blocks must have the properties that they are meant to check
    sensitive = 0;
    edge_count = 0;
    for (k = 0; k < block_count && k < arrival.size(); k++) begin
      if (kind[k] == CRAFT_ZERO) begin
        if (block_set[k] !== '0 || block_expected(k) !== '0)
          fail($sformatf("bench: block %0d before the first set does not decode to zeros", k));
      end else if (kind[k] < CRAFT_ENDS_KINDS) begin
        detect_block(block_samples(k), block_set[k], block_shift(k), INIT_SPEC, decisions, best);
        for (int e = 0; e < 4; e++) begin
          traced = traceback(decisions, e);
          last_symbol[e] = traced[16*(OUTPUT_WORDS-1) + 14 +: 2];
        end
        if (best != ends_best(kind[k]))
          fail($sformatf("bench: ends block %0d has the best end state %0d, not %0d", k, best,
                         ends_best(kind[k])));
        for (int e = 0; e < 4; e++)
          if (last_symbol[e] != 2'(e))
            fail($sformatf("bench: in ends block %0d the survivor of end state %0d decides %0d at step 223", k,
                           e, last_symbol[e]));
      end else begin
        edge_count++;
        if (decode_block(block_samples(k), block_set[k], block_shift(k), INIT_EDGE_EARLY) !== block_expected(k))
          sensitive++;
      end
    end
    $display("%0d of %0d edge blocks decode differently with a quantiser that clamps one value early",
             sensitive, edge_count);
    if (4 * sensitive < 3 * edge_count)
      fail("bench: too few edge blocks reach the saturation edges");
    drain(DRAIN_CYCLES);
  endtask

  // the buffer overflows at one word per cycle; drops count, stick and clear with the core reset
  task automatic test_overflow();
    int image_block;
    int drops;
    int discard_count;
    int start;
    start_channel(5, 25, 10);

    // words 0 to 1023 always find room, so blocks 0 to 41 are known
    predictable = 42;
    start = core_cycle;
    fork
      feed_channel(2700, RATE_FULL);
      begin
        wait (core_cycle >= start + 1500);
        read_status(drops, discard_count, image_block);
        $display("drops %0d at core cycle %0d", drops, core_cycle);
        if (drops == 0)
          fail("no word dropped while the buffer was over full");
      end
    join
    check_status(255, 0, 0, image_block);
    drain(DRAIN_CYCLES);
    check_status(255, 0, 0, image_block);

    core_reset(100);
    queue_set(channel_set, 0);
    check_status(0, 0, 0, image_block);
    feed_channel(24 * 10 + 8, RATE_WORKLOAD);
    drain(DRAIN_CYCLES);
  endtask

  // a second update during an open transfer and during a core reset; the last one takes effect
  task automatic test_ring_update();
    int image_block;
    int first_shift;
    logic [35:0] loaded;

    start_channel(5, 25, 10);
    queue_word(3, random_word(random_state));
    queue_word(3, random_word(random_state));
    feed_channel(BLOCK_WORDS, RATE_FULL);

    // the first update sends the preloaded bits, k shifts later bits 3:0 hold zero drops from the status
    for (int k = 4; k <= 8; k++) begin
      first_shift = (k % 2 == 0) ? 1 : 2;
      ring_access({32'd0, first_shift[3:0]}, 1'b0, loaded);
      @(negedge ring_clk);
      ring_upd = 1'b1;
      for (int i = 0; i < k; i++) begin
        @(negedge ring_clk);
        ring_upd = 1'b0;
        ring_en = 1'b1;
        ring_in = 1'b0;
      end
      @(negedge ring_clk);
      ring_en = 1'b0;
      image_pending();
      ring_upd = 1'b1;
      @(negedge ring_clk);
      ring_upd = 1'b0;
      ring_bits = 4'd0;
      check_status(0, 2, arrival.size(), image_block);
      image_landed(image_block, 0);
      feed_channel(STRIDE_WORDS, RATE_FULL);
    end

    // ring_upd with ring_en high changes nothing
    upd_while_shifting = 1'b1;
    ring_access({32'd0, 4'd3}, 1'b0, loaded);
    upd_while_shifting = 1'b0;
    check_status(0, 2, image_block, image_block);
    feed_channel(STRIDE_WORDS, RATE_FULL);
    drain(DRAIN_CYCLES);

    // both updates while the core is in reset: the second sends bits 15:12, the two discards
    first_shift = 1;
    ring_access({32'd0, first_shift[3:0]}, 1'b0, loaded);
    fork
      core_reset(900);
      begin
        ring_wait(5);
        @(negedge ring_clk);
        ring_upd = 1'b1;
        for (int i = 0; i < 12; i++) begin
          @(negedge ring_clk);
          ring_upd = 1'b0;
          ring_en = 1'b1;
          ring_in = 1'b0;
        end
        @(negedge ring_clk);
        ring_en = 1'b0;
        ring_upd = 1'b1;
        @(negedge ring_clk);
        ring_upd = 1'b0;
        ring_bits = 4'd2;
        if (rst_n !== 1'b0)
          fail("bench: the updates were not inside the core reset");
      end
    join
    unresolved_from = 0;
    check_status(0, 0, 0, image_block);
    image_landed(0, 2);
    queue_set(channel_set, 0);
    feed_channel(STRIDE_WORDS * 2 + 8, RATE_WORKLOAD);
    drain(DRAIN_CYCLES);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    void'(next_random(random_state));
    errors = 0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    accept_from = NEVER;
    reset_fall = 0;
    ring_reset_fall = 0;
    snapshot_before_reset = '0;
    ring_bits = 4'd0;
    upd_while_shifting = 1'b0;
    stop_feed = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    tap_valid = 1'b0;
    tap_word = 2'd0;
    tap_data = '0;
    ring_in = 1'b0;
    ring_en = 1'b0;
    ring_upd = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tap_queue_word.delete();
    tap_queue_data.delete();
    new_epoch();

    case (test_name)
      "workload":     test_workload();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "reset_min":    test_reset_min();
      "ring_cycles":  test_ring_cycles();
      "directed":     test_directed();
      "shift_update": test_shift_update();
      "bursts":       test_bursts();
      "overflow":     test_overflow();
      "taps_change":  test_taps_change();
      "noisy":        test_noisy();
      "ring_update":  test_ring_update();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    int limit_cycles;
    real limit_period;
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("period_ns=%f", limit_period))
      limit_period = 1.0;
    limit_cycles = (name == "ring_cycles") ? 600000 : 80000;
    #(real'(limit_cycles) * limit_period);
    fail($sformatf("watchdog: test %s still running after %0d cycles", name, limit_cycles));
    finish_run();
  end

  function automatic void finish_run();
    $display("test %s seed %0d: %0d output words compared, %0d core cycles", test_name, seed, total_compared,
             core_cycle);
    if (total_compared == 0)
      fail("no output word was compared");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

endmodule
