--- a/rtl/mlsd_top_scheduler.sv
+++ b/rtl/mlsd_top_scheduler.sv
@@ -126,10 +126,12 @@
   assign block_release = window_start && history[RELEASE_WINDOWS-1];
 
   // sample read: word i of the slot that started i windows earlier
+  // The offsets leave reset one and two cycles behind the frame counter, as they run
+  // later, so that the bank read in the first frames after a reset never meets a held write.
   always_ff @(posedge clk) begin
     if (rst) begin
       read_slot_q <= '0;
-      read_offset_q <= '0;
+      read_offset_q <= 5'd31;
     end else begin
       read_slot_q <= window - offset;
       read_offset_q <= offset;
@@ -141,7 +143,7 @@
     read_slot_q2 <= read_slot_q;
     if (rst) begin
       read_valid_q2 <= 1'b0;
-      read_offset_q2 <= '0;
+      read_offset_q2 <= 5'd30;
     end else begin
       read_valid_q2 <= slot_valid[read_slot_q];
       read_offset_q2 <= read_offset_q;
--- a/tb/mlsd_tb.sv
+++ b/tb/mlsd_tb.sv
@@ -46,11 +46,14 @@
     .scan_out   (scan_out)
   );
 
-  string       test_name;
-  int          seed;
-  real         period_ns;
-  int unsigned random_state;
-  int          errors;
+  typedef string string_list_t[$];
+
+  string        test_name;
+  string_list_t test_names;
+  int           seed;
+  real          period_ns;
+  int unsigned  random_state;
+  int           errors;
 
   // clocks
   int core_cycle;
@@ -683,7 +686,15 @@
   localparam int DRAIN_CYCLES = 3000;
 
   // power-up with both resets from time zero, each released after its own length
+  // A test that follows another in the same run starts with both resets at these lengths instead.
   task automatic power_up(input int clk_cycles, input int ring_cycles);
+    if (rst_n === 1'b1) begin
+      fork
+        core_reset(clk_cycles);
+        ring_reset(ring_cycles);
+      join
+      return;
+    end
     fork
       begin
         ring_wait(ring_cycles);
@@ -742,10 +753,10 @@
   task automatic start_file_case(input string name);
     int cfg;
     power_up(100, 8);
-    void'(read_lines({"build/mlsd_top_r13/src/tests/cases/", name, ".stim.hex"}, stim_lines));
-    cfg = read_value({"build/mlsd_top_r13/src/tests/cases/", name, ".cfg.hex"});
+    void'(read_lines({"build/frame_reset/src/tests/cases/", name, ".stim.hex"}, stim_lines));
+    cfg = read_value({"build/frame_reset/src/tests/cases/", name, ".cfg.hex"});
     settle_shift(cfg, 0, 0);
-    read_words({"build/mlsd_top_r13/src/tests/cases/", name, ".dec.hex"});
+    read_words({"build/frame_reset/src/tests/cases/", name, ".dec.hex"});
     align_to_window();
   endtask
 
@@ -828,7 +839,7 @@
     int image_block;
     logic [35:0] loaded;
     start_file_case("shift_update");
-    new_shift = read_value("build/mlsd_top_r13/src/tests/cases/shift_update.upd.hex");
+    new_shift = read_value("build/frame_reset/src/tests/cases/shift_update.upd.hex");
 
     // bits 3:0 hold the new shift until the update
     ring_access({32'd0, new_shift[3:0]}, 1'b0, loaded);
@@ -852,7 +863,7 @@
     if (image_block < 8 || image_block > 11) begin
       fail($sformatf("image_block %0d is outside the blocks 8 to 11 of the case", image_block));
     end else begin
-      read_words($sformatf("build/mlsd_top_r13/src/tests/cases/shift_update_at_%0d.dec.hex", image_block));
+      read_words($sformatf("build/frame_reset/src/tests/cases/shift_update_at_%0d.dec.hex", image_block));
       $display("new shift first used by block %0d", image_block);
     end
     drain(DRAIN_CYCLES);
@@ -884,6 +895,8 @@
     int old_blocks;
     int new_shift;
     int start;
+    int earlier_blocks;
+    earlier_blocks = total_compared / OUTPUT_WORDS;
     start_channel(5, 25, 10);
     queue_word(3, random_word(random_state));
     queue_word(0, random_word(random_state));
@@ -906,7 +919,7 @@
       end
       begin
         wait (rst_n === 1'b0);
-        old_blocks = total_compared / OUTPUT_WORDS;
+        old_blocks = total_compared / OUTPUT_WORDS - earlier_blocks;
       end
     join
     drain(DRAIN_CYCLES);
@@ -1548,6 +1561,116 @@
     drain(DRAIN_CYCLES);
   endtask
 
+  localparam int FIRST_EDGE_WORDS = STRIDE_WORDS * 29 + BLOCK_WORDS;
+
+  // the ring's bits 3:0 go to the update register without an access
+  task automatic ring_update_pulse();
+    @(negedge ring_clk);
+    ring_upd = 1'b1;
+    @(negedge ring_clk);
+    ring_upd = 1'b0;
+  endtask
+
+  // taps of the channel scaled to shift 0, the default image
+  function automatic void scale_channel();
+    for (int v = 0; v <= SPAN + 2; v++)
+      channel_set = set_value(channel_set, v, tap_re(channel_set, v) >>> channel_shift,
+                              tap_im(channel_set, v) >>> channel_shift);
+    channel_shift = 0;
+  endfunction
+
+  // the port offers junk with smp_valid high at the first two rising edges after rst_n rises, and
+  // word 0 of the port model at the third
+  task automatic check_first_edge();
+    @(posedge rst_n);
+    for (int rise = 1; rise <= 3; rise++) begin
+      @(posedge clk);
+      if (smp_valid !== 1'b1)
+        fail($sformatf("bench: smp_valid is not high at rising edge %0d after rst_n rises", rise));
+      if (stream.size() != ((rise == 3) ? 1 : 0))
+        fail($sformatf("bench: %0d words taken at rising edge %0d after rst_n rises", stream.size(), rise));
+    end
+    if (stream.size() == 0 || smp_data !== stream[0])
+      fail("bench: word 0 is not on smp_data at the third rising edge after rst_n rises");
+    else
+      $display("word 0 (%h) on the sample port at the third rising clk edge after rst_n rises, core cycle %0d",
+               smp_data, core_cycle);
+  endtask
+
+  // a block read with one stale word must decode differently, or a lost read could pass
+  function automatic void check_word_sensitivity();
+    block_words_t words;
+    int alike;
+    alike = 0;
+    for (int k = 0; k < arrival.size(); k++) begin
+      words = block_samples(k);
+      words[64*16 +: 64] = words[64*12 +: 64];
+      if (decode_block(words, block_set[k], block_shift(k), INIT_SPEC) === block_expected(k))
+        alike++;
+    end
+    if (alike != 0)
+      fail($sformatf("bench: %0d of %0d blocks decode alike with word 12 in place of word 16", alike,
+                     arrival.size()));
+  endfunction
+
+  // full-rate streams from the first accepting cycle, from idle after the power-up and after a core
+  // reset with blocks in flight
+  task automatic test_first_edge();
+    int image_block;
+    int part_errors;
+
+    new_channel(5, 25, 10);
+    scale_channel();
+
+    // the ring leaves its reset and takes the update, then the core leaves its reset
+    part_errors = errors;
+    fork
+      check_first_edge();
+      begin
+        ring_wait(6);
+        ring_rst_n = 1'b1;
+        ring_bits = 4'd0;
+        ring_wait(1);
+        ring_update_pulse();
+        do
+          @(negedge clk);
+        while (core_cycle < 64);
+        #(period_ns / 8.0);
+        new_epoch();
+        rst_n = 1'b1;
+        accept_from = core_cycle + 2;
+        queue_set(channel_set, 0);
+        feed_channel(FIRST_EDGE_WORDS, RATE_FULL);
+      end
+    join
+    drain(DRAIN_CYCLES);
+    check_word_sensitivity();
+    check_status(0, 0, -1, image_block);
+    $display("stream after the power-up: %0d blocks, %0d errors", arrival.size(), errors - part_errors);
+
+    // blocks in flight, then a core reset of minimum length with the update inside it
+    feed_channel(500, RATE_FULL);
+    part_errors = errors;
+    fork
+      check_first_edge();
+      begin
+        core_reset(64);
+        queue_set(channel_set, 1);
+        feed_channel(FIRST_EDGE_WORDS, RATE_FULL);
+      end
+      begin
+        wait (rst_n === 1'b0);
+        ring_update_pulse();
+        if (rst_n !== 1'b0)
+          fail("bench: the update was not inside the core reset");
+      end
+    join
+    drain(DRAIN_CYCLES);
+    check_word_sensitivity();
+    check_status(0, 0, -1, image_block);
+    $display("stream after the core reset: %0d blocks, %0d errors", arrival.size(), errors - part_errors);
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1580,7 +1703,27 @@
     tap_queue_data.delete();
     new_epoch();
 
-    case (test_name)
+    // a run may name several tests, which follow each other
+    test_names = split_names(test_name);
+    foreach (test_names[t])
+      run_test(test_names[t]);
+    finish_run();
+  end
+
+  function automatic string_list_t split_names(input string names);
+    string_list_t list;
+    int first;
+    first = 0;
+    for (int c = 0; c <= names.len(); c++)
+      if (c == names.len() || names[c] == ",") begin
+        list.push_back(names.substr(first, c - 1));
+        first = c + 1;
+      end
+    return list;
+  endfunction
+
+  task automatic run_test(input string name);
+    case (name)
       "workload":     test_workload();
       "reset_core":   test_reset_core();
       "reset_ring":   test_reset_ring();
@@ -1593,10 +1736,10 @@
       "taps_change":  test_taps_change();
       "noisy":        test_noisy();
       "ring_update":  test_ring_update();
-      default:        fail($sformatf("unknown test %s", test_name));
+      "first_edge":   test_first_edge();
+      default:        fail($sformatf("unknown test %s", name));
     endcase
-    finish_run();
-  end
+  endtask
 
   // watchdog
   initial begin
@@ -1607,7 +1750,7 @@
       name = "workload";
     if (!$value$plusargs("period_ns=%f", limit_period))
       limit_period = 1.0;
-    limit_cycles = (name == "ring_cycles") ? 600000 : 80000;
+    limit_cycles = (name == "ring_cycles") ? 600000 : 80000 * split_names(name).size();
     #(real'(limit_cycles) * limit_period);
     fail($sformatf("watchdog: test %s still running after %0d cycles", name, limit_cycles));
     finish_run();
