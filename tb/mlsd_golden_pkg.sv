package mlsd_golden_pkg;

  localparam int SPAN = mlsd_pkg::SPAN;
  localparam int BLOCK = 256;
  localparam int WARMUP = 32;
  localparam int DECIDED = 192;
  localparam int BLOCK_WORDS = 32;
  localparam int STRIDE_WORDS = 24;
  localparam int OUTPUT_WORDS = 24;
  localparam int D_TILE = 6;

  // a block's 32 sample words, word i in bits 64i+63:64i
  typedef logic [BLOCK_WORDS*64-1:0] block_words_t;

  // the four tap words of a set, word q in bits 64q+63:64q
  typedef logic [255:0] tap_set_t;

  // decision byte of step n in bits 8n+7:8n
  typedef logic [BLOCK*8-1:0] decisions_t;

  // output words 0 to 23 of a block, word m in bits 16m+15:16m
  typedef logic [OUTPUT_WORDS*16-1:0] block_output_t;

  // step-0 states used only to show that a case is sensitive to them
  localparam int INIT_SPEC = 0;
  localparam int INIT_OLDER_THREE = 1;
  localparam int INIT_METRICS_SPREAD = 2;

  // a quantiser that clamps one value early at each edge (254 to 255 and -255 to -256), only used to
  // show that a case reaches the saturation edges
  localparam int INIT_EDGE_EARLY = 3;

  function automatic int level(input int symbol);
    return 2 * symbol - 3;
  endfunction

  function automatic int signed10(input logic [9:0] field);
    return int'($signed(field));
  endfunction

  function automatic int tap_re(input tap_set_t set, input int value);
    int q;
    int m;
    q = value / 3;
    m = value % 3;
    return signed10(set[64*q + 20*m +: 10]);
  endfunction

  function automatic int tap_im(input tap_set_t set, input int value);
    int q;
    int m;
    q = value / 3;
    m = value % 3;
    return signed10(set[64*q + 20*m + 10 +: 10]);
  endfunction

  function automatic tap_set_t set_value(input tap_set_t set, input int value, input int re, input int im);
    tap_set_t result;
    int q;
    int m;
    result = set;
    q = value / 3;
    m = value % 3;
    result[64*q + 20*m +: 10] = re[9:0];
    result[64*q + 20*m + 10 +: 10] = im[9:0];
    return result;
  endfunction

  function automatic int saturate9(input int value);
    if (value > 255)
      return 255;
    if (value < -256)
      return -256;
    return value;
  endfunction

  // a is less than b when bit 11 of (a - b) mod 4096 is set
  function automatic bit metric_less(input int a, input int b);
    int difference;
    difference = (a - b) & 4095;
    return difference[11];
  endfunction

  function automatic int lowest_minimum(input int metric [4]);
    /* verilator no_inline_task */
    for (int s = 0; s < 4; s++) begin
      bit minimum;
      minimum = 1'b1;
      for (int t = 0; t < 4; t++)
        if (metric_less(metric[t], metric[s]))
          minimum = 1'b0;
      if (minimum)
        return s;
    end
    return -1;
  endfunction

  function automatic int early_edge(input int value);
    if (value == 254)
      return 255;
    if (value == -255)
      return -256;
    return value;
  endfunction

  function automatic int branch_metric(input int sample, input int field_re, input int field_im, input int shift,
                                       input int init);
    /* verilator no_inline_task */
    int g_re;
    int g_im;
    int energy;
    int q;
    g_re = saturate9(field_re >>> shift);
    g_im = saturate9(field_im >>> shift);
    if (init == INIT_EDGE_EARLY) begin
      g_re = early_edge(g_re);
      g_im = early_edge(g_im);
    end
    energy = g_re * g_re + g_im * g_im;
    q = (energy >> 8) & 1023;
    return (q > sample) ? q - sample : sample - q;
  endfunction

  function automatic void detect_block(input block_words_t samples, input tap_set_t taps, input int shift,
                              input int init, output decisions_t decisions, output int best);
    /* verilator no_inline_task */
    int pm [4];
    int older [4][SPAN+2];
    int next_pm [4];
    int next_older [4][SPAN+2];
    int base_re [4];
    int base_im [4];
    int candidate [4];
    int sample;
    int p;
    int field_re;
    int field_im;

    for (int s = 0; s < 4; s++) begin
      pm[s] = (init == INIT_METRICS_SPREAD) ? 100 * s : 0;
      for (int i = 0; i < SPAN + 2; i++)
        older[s][i] = (init == INIT_OLDER_THREE) ? 3 : 0;
    end
    decisions = '0;

    for (int n = 0; n < BLOCK; n++) begin
      sample = int'(samples[8*n +: 8]);

      // partial sums shared by the four branches of a state
      for (int s = 0; s < 4; s++) begin
        base_re[s] = tap_re(taps, 0) + tap_re(taps, 2) * level(s);
        base_im[s] = tap_im(taps, 0) + tap_im(taps, 2) * level(s);
        for (int i = 2; i <= SPAN + 1; i++) begin
          base_re[s] += tap_re(taps, i + 1) * level(older[s][i]);
          base_im[s] += tap_im(taps, i + 1) * level(older[s][i]);
        end
      end

      // add compare select
      for (int a = 0; a < 4; a++) begin
        for (int s = 0; s < 4; s++) begin
          field_re = base_re[s] + tap_re(taps, 1) * level(a);
          field_im = base_im[s] + tap_im(taps, 1) * level(a);
          candidate[s] = (pm[s] + branch_metric(sample, field_re, field_im, shift, init)) & 4095;
        end
        p = lowest_minimum(candidate);
        next_pm[a] = candidate[p];
        next_older[a][0] = 0;
        next_older[a][1] = 0;
        next_older[a][2] = p;
        for (int i = 3; i <= SPAN + 1; i++)
          next_older[a][i] = older[p][i-1];
        decisions[8*n + 2*a +: 2] = p[1:0];
      end

      pm = next_pm;
      older = next_older;
    end

    best = lowest_minimum(pm);
  endfunction

  function automatic block_output_t traceback(input decisions_t decisions, input int best);
    /* verilator no_inline_task */
    block_output_t words;
    int state;
    words = '0;
    state = best;
    for (int n = BLOCK - 1; n >= WARMUP; n--) begin
      if (n < WARMUP + DECIDED)
        words[2*(n - WARMUP) +: 2] = state[1:0];
      state = int'(decisions[8*n + 2*state +: 2]);
    end
    return words;
  endfunction

  function automatic block_output_t decode_block(input block_words_t samples, input tap_set_t taps,
                                                 input int shift, input int init);
    /* verilator no_inline_task */
    decisions_t decisions;
    int best;
    detect_block(samples, taps, shift, init, decisions, best);
    return traceback(decisions, best);
  endfunction

  // xorshift32, so that every simulator draws the same stimulus
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(inout int unsigned state, input int low, input int high);
    /* verilator no_inline_task */
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  function automatic logic [63:0] random_word(inout int unsigned state);
    /* verilator no_inline_task */
    logic [63:0] word;
    word[31:0] = next_random(state);
    word[63:32] = next_random(state);
    return word;
  endfunction

  // samples of a symbol sequence through the detector's own field model, with uniform noise
  function automatic block_words_t channel_block(inout int unsigned state, input tap_set_t taps,
                                                 input int shift, input int noise);
    /* verilator no_inline_task */
    block_words_t words;
    int symbol [BLOCK + SPAN + 2];
    int field_re;
    int field_im;
    int g_re;
    int g_im;
    int sample;
    for (int n = 0; n < BLOCK + SPAN + 2; n++)
      symbol[n] = random_range(state, 0, 3);
    for (int n = 0; n < BLOCK; n++) begin
      field_re = tap_re(taps, 0);
      field_im = tap_im(taps, 0);
      for (int i = 0; i <= SPAN + 1; i++) begin
        field_re += tap_re(taps, i + 1) * level(symbol[n + SPAN + 1 - i]);
        field_im += tap_im(taps, i + 1) * level(symbol[n + SPAN + 1 - i]);
      end
      g_re = saturate9(field_re >>> shift);
      g_im = saturate9(field_im >>> shift);
      sample = ((g_re * g_re + g_im * g_im) >> 8) + random_range(state, -noise, noise);
      if (sample < 0)
        sample = 0;
      if (sample > 255)
        sample = 255;
      words[8*n +: 8] = sample[7:0];
    end
    return words;
  endfunction

  // carrier and h0, h1 as given, older taps drawn with magnitudes from older_low to older_high
  function automatic tap_set_t channel_taps(inout int unsigned state, input int older_low, input int older_high);
    /* verilator no_inline_task */
    tap_set_t set;
    int magnitude;
    set = '0;
    set = set_value(set, 0, random_range(state, 200, 320), random_range(state, -60, 60));
    set = set_value(set, 1, random_range(state, 70, 110), random_range(state, -50, 50));
    set = set_value(set, 2, random_range(state, -70, 70), random_range(state, -50, 50));
    for (int v = 3; v <= SPAN + 2; v++) begin
      magnitude = random_range(state, older_low, older_high);
      set = set_value(set, v, next_random(state) % 2 == 1 ? magnitude : -magnitude,
                      random_range(state, -older_high, older_high));
    end
    return set;
  endfunction

  // next word of a symbol stream through the same field model; history holds the last SPAN+2
  // symbols, the newest in bits 1:0
  function automatic logic [63:0] channel_word(inout int unsigned state, inout logic [2*(SPAN+2)-1:0] history,
                                               input tap_set_t taps, input int shift, input int noise);
    /* verilator no_inline_task */
    logic [63:0] word;
    int field_re;
    int field_im;
    int g_re;
    int g_im;
    int sample;
    for (int r = 0; r < 8; r++) begin
      history = {history[2*(SPAN+1)-1:0], 2'(random_range(state, 0, 3))};
      field_re = tap_re(taps, 0);
      field_im = tap_im(taps, 0);
      for (int i = 0; i <= SPAN + 1; i++) begin
        field_re += tap_re(taps, i + 1) * level(int'(history[2*i +: 2]));
        field_im += tap_im(taps, i + 1) * level(int'(history[2*i +: 2]));
      end
      g_re = saturate9(field_re >>> shift);
      g_im = saturate9(field_im >>> shift);
      sample = ((g_re * g_re + g_im * g_im) >> 8) + random_range(state, -noise, noise);
      if (sample < 0)
        sample = 0;
      if (sample > 255)
        sample = 255;
      word[8*r +: 8] = sample[7:0];
    end
    return word;
  endfunction

endpackage
