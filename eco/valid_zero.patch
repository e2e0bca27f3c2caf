diff -ruN -x __pycache__ -x cases a/rtl/mlsd_top_reorder.sv b/rtl/mlsd_top_reorder.sv
--- a/rtl/mlsd_top_reorder.sv
+++ b/rtl/mlsd_top_reorder.sv
@@ -217,9 +217,7 @@
         row_left <= row_left - 3'd1;
       end
       dec_valid <= (row_left != 3'd0);
-      if (row_left != 3'd0) begin
-        dec_data <= row_gray;
-      end
+      dec_data <= (row_left != 3'd0) ? row_gray : '0;
     end
   end
 
diff -ruN -x __pycache__ -x cases a/tb/mlsd_tb.sv b/tb/mlsd_tb.sv
--- a/tb/mlsd_tb.sv
+++ b/tb/mlsd_tb.sv
@@ -293,6 +293,17 @@
     end
   end
 
+  // dec_data is zero while dec_valid is low. The power-up reset reaches the output register
+  // by cycle 3, and a later core reset leaves the rule in force, so the check never pauses.
+  initial begin
+    forever begin
+      @(negedge clk);
+      #(period_ns / 4.0);
+      if (core_cycle >= 3 && dec_valid === 1'b0 && dec_data !== 16'd0)
+        fail($sformatf("dec_data is %h with dec_valid low", dec_data));
+    end
+  end
+
   // words seen before a core reset must be a prefix of the expected output
   function automatic void close_epoch();
     compare_pending();
@@ -731,10 +742,10 @@
   task automatic start_file_case(input string name);
     int cfg;
     power_up(100, 8);
-    void'(read_lines({"build/mlsd_top_eco/src/tests/cases/", name, ".stim.hex"}, stim_lines));
-    cfg = read_value({"build/mlsd_top_eco/src/tests/cases/", name, ".cfg.hex"});
+    void'(read_lines({"build/mlsd_top_r13/src/tests/cases/", name, ".stim.hex"}, stim_lines));
+    cfg = read_value({"build/mlsd_top_r13/src/tests/cases/", name, ".cfg.hex"});
     settle_shift(cfg, 0, 0);
-    read_words({"build/mlsd_top_eco/src/tests/cases/", name, ".dec.hex"});
+    read_words({"build/mlsd_top_r13/src/tests/cases/", name, ".dec.hex"});
     align_to_window();
   endtask
 
@@ -817,7 +828,7 @@
     int image_block;
     logic [35:0] loaded;
     start_file_case("shift_update");
-    new_shift = read_value("build/mlsd_top_eco/src/tests/cases/shift_update.upd.hex");
+    new_shift = read_value("build/mlsd_top_r13/src/tests/cases/shift_update.upd.hex");
 
     // bits 3:0 hold the new shift until the update
     ring_access({32'd0, new_shift[3:0]}, 1'b0, loaded);
@@ -841,7 +852,7 @@
     if (image_block < 8 || image_block > 11) begin
       fail($sformatf("image_block %0d is outside the blocks 8 to 11 of the case", image_block));
     end else begin
-      read_words($sformatf("build/mlsd_top_eco/src/tests/cases/shift_update_at_%0d.dec.hex", image_block));
+      read_words($sformatf("build/mlsd_top_r13/src/tests/cases/shift_update_at_%0d.dec.hex", image_block));
       $display("new shift first used by block %0d", image_block);
     end
     drain(DRAIN_CYCLES);
