--- a/rtl/top/fps_loader.sv
+++ b/rtl/top/fps_loader.sv
@@ -14,6 +14,7 @@
 
   output logic [2:0][15:0] origin,
   output logic [2:0][15:0] pitch,
+  output logic [31:0]      stop_distance,
 
   output logic [12:0]      point_count,
   output logic             prune_off,
@@ -45,6 +46,7 @@
   localparam logic [3:0] KIND_HEADER = 4'd4;
   localparam logic [3:0] KIND_POINT  = 4'd5;
   localparam logic [3:0] KIND_END    = 4'd6;
+  localparam logic [3:0] KIND_STOP   = 4'd8;
 
   typedef enum logic [2:0] {
     LOAD,
@@ -117,7 +119,8 @@
 
   assign kind      = word_data[51:48];
   assign bucket    = word_data[7:0];
-  assign is_config = (kind == KIND_ORIGIN) | (kind == KIND_PITCH) | (kind == KIND_RUN);
+  assign is_config = (kind == KIND_ORIGIN) | (kind == KIND_PITCH) | (kind == KIND_RUN)
+                   | (kind == KIND_STOP);
   assign is_header = (kind == KIND_HEADER);
   assign is_point  = (kind == KIND_POINT);
   assign is_end    = (kind == KIND_END);
@@ -175,6 +178,13 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      stop_distance <= '0;
+    else if (accept & !in_cloud & (kind == KIND_STOP))
+      stop_distance <= word_data[31:0];
+  end
+
   // ==========================================================================
   // Cloud state
   // ==========================================================================
--- a/rtl/top/fps_sequencer.sv
+++ b/rtl/top/fps_sequencer.sv
@@ -11,6 +11,7 @@
   input  logic             start,
   input  logic [10:0]      sample_total,
   input  logic [11:0]      seed_id,
+  input  logic [31:0]      stop_distance,
   output logic             done,
   output logic             early_stop,
   output logic [10:0]      samples_sent,
@@ -65,6 +66,8 @@
   logic [1:0][47:0] pair_point;
   logic             low_wins;
   logic             untouched_wins;
+  logic [1:0]       pair_stop;
+  logic             untouched_stop;
   logic [11:0]      winner_id;
   logic [47:0]      winner_point;
   logic             winner_zero;
@@ -108,6 +111,11 @@
   assign low_wins       = (pair_key[0] > pair_key[1]);
   assign untouched_wins = untouched_valid & (untouched_key > pair_key[0]) & (untouched_key > pair_key[1]);
 
+  // Stop compare on each candidate, beside the select and not behind it
+  assign pair_stop[0]   = (pair_key[0][43:12] <= stop_distance);
+  assign pair_stop[1]   = (pair_key[1][43:12] <= stop_distance);
+  assign untouched_stop = (untouched_key[43:12] <= stop_distance);
+
   assign proceed = !(winner_zero & !seed_phase) & ((samples_sent + 11'd1) != total);
 
   // ==========================================================================
@@ -192,7 +200,7 @@
           end
         end
 
-        // A winner at distance 0 ends the cloud and is not sent
+        // A winner at or below the stop distance ends the cloud and is not sent
         DECIDE: begin
           if (winner_zero & !seed_phase) begin
             early_stop <= 1'b1;
@@ -238,6 +246,8 @@
     .gated_clk (winner_clk)
   );
 
+  // winner_zero holds the stop bit. The name is kept so that the routed
+  // database's flip-flop still matches it.
   always_ff @(posedge winner_clk) begin
     if (seed_phase) begin
       winner_id    <= seed;
@@ -246,15 +256,15 @@
     end else if (untouched_wins) begin
       winner_id    <= ~untouched_key[11:0];
       winner_point <= fetched_point;
-      winner_zero  <= (untouched_key[43:12] == '0);
+      winner_zero  <= untouched_stop;
     end else if (low_wins) begin
       winner_id    <= ~pair_key[0][11:0];
       winner_point <= pair_point[0];
-      winner_zero  <= (pair_key[0][43:12] == '0);
+      winner_zero  <= pair_stop[0];
     end else begin
       winner_id    <= ~pair_key[1][11:0];
       winner_point <= pair_point[1];
-      winner_zero  <= (pair_key[1][43:12] == '0);
+      winner_zero  <= pair_stop[1];
     end
   end
 
--- a/rtl/top/fps_top.sv
+++ b/rtl/top/fps_top.sv
@@ -38,6 +38,7 @@
   // Configuration and cloud
   logic [2:0][15:0]  origin;
   logic [2:0][15:0]  pitch;
+  logic [31:0]       stop_distance;
   logic [12:0]       point_count;
   logic              prune_off;
   logic              sample_start;
@@ -183,6 +184,7 @@
     .word_ready         (word_ready),
     .origin             (origin),
     .pitch              (pitch),
+    .stop_distance      (stop_distance),
     .point_count        (point_count),
     .prune_off          (prune_off),
     .sample_start       (sample_start),
@@ -315,6 +317,7 @@
     .start           (sample_start),
     .sample_total    (sample_total),
     .seed_id         (seed_id),
+    .stop_distance   (stop_distance),
     .done            (sample_done),
     .early_stop      (early_stop),
     .samples_sent    (samples_sent),
