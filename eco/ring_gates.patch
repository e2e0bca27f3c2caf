diff --git a/rtl/mlsd_tile.sv b/rtl/mlsd_tile.sv
index 29d3a5d..3fde3dd 100644
--- a/rtl/mlsd_tile.sv
+++ b/rtl/mlsd_tile.sv
@@ -187,6 +187,7 @@ module mlsd_tile
   mlsd_tile_field u_field (
     .clk               (clk),
     .rst               (rst),
+    .scan_en           (scan_en),
     .start             (start),
     .start_position    (start_position),
     .state_valid       (state_valid),
@@ -218,6 +219,7 @@ module mlsd_tile
   mlsd_tile_level u_level (
     .clk              (clk),
     .rst              (rst),
+    .scan_en          (scan_en),
     .in_valid         (field_valid),
     .in_step          (field_step),
     .in_position      (field_position),
@@ -241,6 +243,7 @@ module mlsd_tile
   mlsd_tile_energy u_energy (
     .clk        (clk),
     .rst        (rst),
+    .scan_en    (scan_en),
     .in_valid   (level_valid),
     .in_step    (level_step),
     .in_position(level_position),
@@ -260,6 +263,7 @@ module mlsd_tile
   mlsd_tile_acs u_acs (
     .clk          (clk),
     .rst          (rst),
+    .scan_en      (scan_en),
     .clear        (copy),
     .in_valid     (energy_valid),
     .in_step      (energy_step),
diff --git a/rtl/mlsd_tile_acs.sv b/rtl/mlsd_tile_acs.sv
index 4f8b664..adfa4f5 100644
--- a/rtl/mlsd_tile_acs.sv
+++ b/rtl/mlsd_tile_acs.sv
@@ -3,6 +3,7 @@ module mlsd_tile_acs
 (
   input  logic clk,
   input  logic rst,
+  input  logic scan_en,
   input  logic clear,
 
   input  logic                                              in_valid,
@@ -85,18 +86,43 @@ module mlsd_tile_acs
     end
   end
 
-  // a slot that starts next holds symbol 0 in every older decision
+  // data held on cycles that carry no step, as in the field stage; the histories also
+  // take the clear, which the field stage reads at the start that follows
+  logic gated_clk;
+  logic history_clk;
+
+  mlsd_clock_gate u_gate (
+    .clk      (clk),
+    .enable   (in_valid || rst),
+    .scan_en  (scan_en),
+    .gated_clk(gated_clk)
+  );
+
+  mlsd_clock_gate u_history_gate (
+    .clk      (clk),
+    .enable   (in_valid || clear || rst),
+    .scan_en  (scan_en),
+    .gated_clk(history_clk)
+  );
+
   always_ff @(posedge clk) begin
     if (rst) begin
       valid <= 1'b0;
     end else begin
       valid <= in_valid;
     end
+  end
+
+  always_ff @(posedge gated_clk) begin
     step <= in_step;
     position <= in_position;
-    history <= clear ? '0 : in_history;
     metric <= next_metric;
     decision <= next_decision;
   end
 
+  // a slot that starts next holds symbol 0 in every older decision
+  always_ff @(posedge history_clk) begin
+    history <= clear ? '0 : in_history;
+  end
+
 endmodule
diff --git a/rtl/mlsd_tile_energy.sv b/rtl/mlsd_tile_energy.sv
index 9cae6b1..c821b2b 100644
--- a/rtl/mlsd_tile_energy.sv
+++ b/rtl/mlsd_tile_energy.sv
@@ -3,6 +3,7 @@ module mlsd_tile_energy
 (
   input  logic clk,
   input  logic rst,
+  input  logic scan_en,
 
   input  logic                                                in_valid,
   input  logic [STEP_WIDTH-1:0]                               in_step,
@@ -60,12 +61,25 @@ module mlsd_tile_energy
     next_difference[5] = in_metric[3] - in_metric[1];
   end
 
+  // data held on cycles that carry no step, as in the field stage
+  logic gated_clk;
+
+  mlsd_clock_gate u_gate (
+    .clk      (clk),
+    .enable   (in_valid || rst),
+    .scan_en  (scan_en),
+    .gated_clk(gated_clk)
+  );
+
   always_ff @(posedge clk) begin
     if (rst) begin
       valid <= 1'b0;
     end else begin
       valid <= in_valid;
     end
+  end
+
+  always_ff @(posedge gated_clk) begin
     step <= in_step;
     position <= in_position;
     history <= in_history;
diff --git a/rtl/mlsd_tile_field.sv b/rtl/mlsd_tile_field.sv
index 4d7308a..4394371 100644
--- a/rtl/mlsd_tile_field.sv
+++ b/rtl/mlsd_tile_field.sv
@@ -3,6 +3,7 @@ module mlsd_tile_field
 (
   input  logic       clk,
   input  logic       rst,
+  input  logic       scan_en,
   input  logic       start,
   input  logic [1:0] start_position,
 
@@ -111,12 +112,26 @@ module mlsd_tile_field
     end
   end
 
+  // A stage that takes no step holds its data, so that the ring's logic rests on the
+  // cycles that carry no slot; only the valid bit is clocked on every cycle.
+  logic gated_clk;
+
+  mlsd_clock_gate u_gate (
+    .clk      (clk),
+    .enable   (next_valid || rst),
+    .scan_en  (scan_en),
+    .gated_clk(gated_clk)
+  );
+
   always_ff @(posedge clk) begin
     if (rst) begin
       valid <= 1'b0;
     end else begin
       valid <= next_valid;
     end
+  end
+
+  always_ff @(posedge gated_clk) begin
     step <= next_step;
     position <= next_position;
     history <= next_history;
diff --git a/rtl/mlsd_tile_level.sv b/rtl/mlsd_tile_level.sv
index 3d1484c..caef612 100644
--- a/rtl/mlsd_tile_level.sv
+++ b/rtl/mlsd_tile_level.sv
@@ -3,6 +3,7 @@ module mlsd_tile_level
 (
   input  logic clk,
   input  logic rst,
+  input  logic scan_en,
 
   input  logic                                      in_valid,
   input  logic [STEP_WIDTH-1:0]                     in_step,
@@ -60,12 +61,25 @@ module mlsd_tile_level
     end
   end
 
+  // data held on cycles that carry no step, as in the field stage
+  logic gated_clk;
+
+  mlsd_clock_gate u_gate (
+    .clk      (clk),
+    .enable   (in_valid || rst),
+    .scan_en  (scan_en),
+    .gated_clk(gated_clk)
+  );
+
   always_ff @(posedge clk) begin
     if (rst) begin
       valid <= 1'b0;
     end else begin
       valid <= in_valid;
     end
+  end
+
+  always_ff @(posedge gated_clk) begin
     step <= in_step;
     position <= in_position;
     history <= in_history;
