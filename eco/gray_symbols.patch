diff -ruN -x __pycache__ -x cases a/model/mlsd_model.py b/model/mlsd_model.py
--- a/model/mlsd_model.py
+++ b/model/mlsd_model.py
@@ -200,12 +200,16 @@
     return symbols[WARMUP:WARMUP + DECIDED]
 
 
+def gray(symbol):
+    return symbol ^ (symbol >> 1)
+
+
 def output_words(symbols):
     words = []
     for start in range(0, len(symbols), SYMBOLS_PER_OUTPUT):
         word = 0
         for i, symbol in enumerate(symbols[start:start + SYMBOLS_PER_OUTPUT]):
-            word |= symbol << (2 * i)
+            word |= gray(symbol) << (2 * i)
         words.append(word)
     return words
 
diff -ruN -x __pycache__ -x cases a/rtl/mlsd_top_reorder.sv b/rtl/mlsd_top_reorder.sv
--- a/rtl/mlsd_top_reorder.sv
+++ b/rtl/mlsd_top_reorder.sv
@@ -46,6 +46,7 @@
   logic        read_bank_d1;
   logic        read_bank_d2;
   logic [63:0] row;
+  logic [15:0] row_gray;
   logic [2:0]  row_left;
 
   // tracebacks start in block order
@@ -196,6 +197,14 @@
     end
   end
 
+  // each symbol leaves as its Gray code, {s[1], s[1] ^ s[0]}
+  always_comb begin
+    for (int symbol = 0; symbol < 8; symbol++) begin
+      row_gray[2*symbol+1] = row[2*symbol+1];
+      row_gray[2*symbol] = row[2*symbol+1] ^ row[2*symbol];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       row_left <= '0;
@@ -209,7 +218,7 @@
       end
       dec_valid <= (row_left != 3'd0);
       if (row_left != 3'd0) begin
-        dec_data <= row[15:0];
+        dec_data <= row_gray;
       end
     end
   end
diff -ruN -x __pycache__ -x cases a/tb/mlsd_golden_pkg.sv b/tb/mlsd_golden_pkg.sv
--- a/tb/mlsd_golden_pkg.sv
+++ b/tb/mlsd_golden_pkg.sv
@@ -194,13 +194,21 @@
     return words;
   endfunction
 
+  // the decoder's symbol code, {s[1], s[1] ^ s[0]}
+  function automatic block_output_t gray_words(input block_output_t symbols);
+    block_output_t words;
+    for (int i = 0; i < $bits(block_output_t) / 2; i++)
+      words[2*i +: 2] = {symbols[2*i+1], symbols[2*i+1] ^ symbols[2*i]};
+    return words;
+  endfunction
+
   function automatic block_output_t decode_block(input block_words_t samples, input tap_set_t taps,
                                                  input int shift, input int init);
     /* verilator no_inline_task */
     decisions_t decisions;
     int best;
     detect_block(samples, taps, shift, init, decisions, best);
-    return traceback(decisions, best);
+    return gray_words(traceback(decisions, best));
   endfunction
 
   // xorshift32, so that every simulator draws the same stimulus
diff -ruN -x __pycache__ -x cases a/tb/mlsd_tb.sv b/tb/mlsd_tb.sv
--- a/tb/mlsd_tb.sv
+++ b/tb/mlsd_tb.sv
@@ -731,10 +731,10 @@
   task automatic start_file_case(input string name);
     int cfg;
     power_up(100, 8);
-    void'(read_lines({"tests/cases/", name, ".stim.hex"}, stim_lines));
-    cfg = read_value({"tests/cases/", name, ".cfg.hex"});
+    void'(read_lines({"build/mlsd_top_eco/src/tests/cases/", name, ".stim.hex"}, stim_lines));
+    cfg = read_value({"build/mlsd_top_eco/src/tests/cases/", name, ".cfg.hex"});
     settle_shift(cfg, 0, 0);
-    read_words({"tests/cases/", name, ".dec.hex"});
+    read_words({"build/mlsd_top_eco/src/tests/cases/", name, ".dec.hex"});
     align_to_window();
   endtask
 
@@ -817,7 +817,7 @@
     int image_block;
     logic [35:0] loaded;
     start_file_case("shift_update");
-    new_shift = read_value("tests/cases/shift_update.upd.hex");
+    new_shift = read_value("build/mlsd_top_eco/src/tests/cases/shift_update.upd.hex");
 
     // bits 3:0 hold the new shift until the update
     ring_access({32'd0, new_shift[3:0]}, 1'b0, loaded);
@@ -841,7 +841,7 @@
     if (image_block < 8 || image_block > 11) begin
       fail($sformatf("image_block %0d is outside the blocks 8 to 11 of the case", image_block));
     end else begin
-      read_words($sformatf("tests/cases/shift_update_at_%0d.dec.hex", image_block));
+      read_words($sformatf("build/mlsd_top_eco/src/tests/cases/shift_update_at_%0d.dec.hex", image_block));
       $display("new shift first used by block %0d", image_block);
     end
     drain(DRAIN_CYCLES);
diff -ruN -x __pycache__ -x cases a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -136,7 +136,7 @@
     for index, word in enumerate(output):
         for i in range(model.SYMBOLS_PER_OUTPUT):
             decided = (word >> (2 * i)) & 3
-            errors += decided != symbols[model.WARMUP + index * model.SYMBOLS_PER_OUTPUT + i]
+            errors += decided != model.gray(symbols[model.WARMUP + index * model.SYMBOLS_PER_OUTPUT + i])
     return errors
 
 
diff -ruN -x __pycache__ -x cases a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -90,7 +90,7 @@
 
 def test_output_word_layout():
     symbols = [0, 1, 2, 3, 3, 2, 1, 0]
-    assert model.output_words(symbols) == [0b00_01_10_11_11_10_01_00]
+    assert model.output_words(symbols) == [0b00_01_11_10_10_11_01_00]
 
 
 # detection
