diff -ruN a/rtl/feedline/feedline.sv b/rtl/feedline/feedline.sv
--- a/rtl/feedline/feedline.sv
+++ b/rtl/feedline/feedline.sv
@@ -136,6 +136,8 @@
   logic [1:0]       sent;
   logic             sent_late;
   logic [15:0]      cfg_threshold;
+  logic             cfg_pause;
+  logic             issue_pause;
   logic [15:0]      cfg_clamp;
   logic [2:0]       cfg_avg_shift;
   logic [15:0]      cfg_k_floor;
@@ -517,12 +519,16 @@
     .projection  (proj_result)
   );
 
+  // PAUSE holds no request in test mode, so that scan reaches the issue logic
+  assign issue_pause = cfg_pause && !test_mode;
+
   // shared tracker logic
   tracker_datapath u_tracker_datapath (
     .clk           (clk),
     .rst_n         (rst_n),
     .scan_en       (scan_en),
     .cfg_threshold (cfg_threshold),
+    .cfg_pause     (issue_pause),
     .cfg_clamp     (cfg_clamp),
     .slot_2        (track_slot_2),
     .end_2         (track_end_2),
@@ -621,6 +627,7 @@
     .df_done       (df_done),
     .df_rdata      (df_rdata),
     .cfg_threshold (cfg_threshold),
+    .cfg_pause     (cfg_pause),
     .cfg_clamp     (cfg_clamp),
     .cfg_avg_shift (cfg_avg_shift),
     .cfg_k_floor   (cfg_k_floor)
diff -ruN a/rtl/feedline/ring_node.sv b/rtl/feedline/ring_node.sv
--- a/rtl/feedline/ring_node.sv
+++ b/rtl/feedline/ring_node.sv
@@ -19,6 +19,7 @@
   input  logic [1:0][15:0] df_rdata,
 
   output logic [15:0]      cfg_threshold,
+  output logic             cfg_pause,
   output logic [15:0]      cfg_clamp,
   output logic [2:0]       cfg_avg_shift,
   output logic [15:0]      cfg_k_floor
@@ -86,7 +87,7 @@
     read_only = 1'b0;
     register_value = '0;
     case (offset)
-      OFFSET_THRESHOLD: register_value = 32'(cfg_threshold);
+      OFFSET_THRESHOLD: register_value = {15'b0, cfg_pause, cfg_threshold};
       OFFSET_CLAMP: register_value = 32'(cfg_clamp);
       OFFSET_AVG_SHIFT: register_value = 32'(cfg_avg_shift);
       OFFSET_K_FLOOR: register_value = 32'(cfg_k_floor);
@@ -191,12 +192,16 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_threshold <= 16'h0100;
+      cfg_pause <= 1'b0;
       cfg_clamp <= 16'h7fff;
       cfg_avg_shift <= 3'd4;
       cfg_k_floor <= 16'h0001;
     end else if (register_write) begin
       case (offset)
-        OFFSET_THRESHOLD: cfg_threshold <= data[15:0];
+        OFFSET_THRESHOLD: begin
+          cfg_threshold <= data[15:0];
+          cfg_pause <= data[16];
+        end
         OFFSET_CLAMP: cfg_clamp <= data[15:0];
         OFFSET_AVG_SHIFT: cfg_avg_shift <= data[2:0];
         OFFSET_K_FLOOR: cfg_k_floor <= data[15:0];
diff -ruN a/rtl/feedline/tracker_datapath.sv b/rtl/feedline/tracker_datapath.sv
--- a/rtl/feedline/tracker_datapath.sv
+++ b/rtl/feedline/tracker_datapath.sv
@@ -3,6 +3,7 @@
   input  logic                   rst_n,
   input  logic                   scan_en,
   input  logic [15:0]            cfg_threshold,
+  input  logic                   cfg_pause,
   input  logic [15:0]            cfg_clamp,
 
   input  logic [1:0]             slot_2,
@@ -215,7 +216,11 @@
 
   assign acc_now = acc_12[pick_12];
   assign magnitude = acc_now[25] ? 26'(-acc_now) : acc_now;
-  assign issue_now = slot_12[pick_12] && issue_ok_11[pick_12] && acc_now != '0 && magnitude >= {10'h000, cfg_threshold} && !queue_full[pick_12];
+  // PAUSE gates issue_now, which both pushes the request and writes ST := WAIT, so a paused tone stays IDLE with its
+  // ACC and tries again in its next slot. Gating the push alone would write WAIT with no request queued, and the sent
+  // record would then take a delta as sent that never left.
+  assign issue_now = slot_12[pick_12] && issue_ok_11[pick_12] && acc_now != '0 && magnitude >= {10'h000, cfg_threshold} && !queue_full[pick_12] &&
+                     !cfg_pause;
   assign issue[0] = issue_now && !pick_12;
   assign issue[1] = issue_now && pick_12;
   assign push_delta = clamp_delta(acc_now, cfg_clamp);
