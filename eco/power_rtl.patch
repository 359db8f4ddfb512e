diff -ruN a/rtl/feedline/feedline.sv b/rtl/feedline/feedline.sv
--- a/rtl/feedline/feedline.sv
+++ b/rtl/feedline/feedline.sv
@@ -163,6 +163,8 @@
   logic [1:0][2:0]  track_stamp;
   logic [1:0]       track_cancel;
   logic [1:0]       track_seeded;
+  logic [1:0][25:0] track_acc_2;
+  logic             track_may_issue;
   logic [1:0]       track_k_zero;
   logic [1:0]       track_fresh;
   logic [1:0][2:0]  track_epoch;
@@ -194,6 +196,7 @@
   logic             track_cancel_13;
   logic [2:0]       track_stamp_13;
   logic             track_mean_write_13;
+  logic             track_end_13;
   logic [1:0]       rq_valid;
   logic [1:0]       rq_ready;
   logic [1:0][7:0]  rq_tone;
@@ -316,6 +319,8 @@
         .track_stamp       (track_stamp[l]),
         .track_cancel      (track_cancel[l]),
         .track_seeded      (track_seeded[l]),
+        .track_acc_2       (track_acc_2[l]),
+        .track_may_issue   (track_may_issue),
         .track_k_zero      (track_k_zero[l]),
         .track_fresh       (track_fresh[l]),
         .track_epoch       (track_epoch[l]),
@@ -347,6 +352,7 @@
         .track_cancel_13      (track_cancel_13),
         .track_stamp_13       (track_stamp_13),
         .track_mean_write_13  (track_mean_write_13),
+        .track_end_13         (track_end_13),
         .rq_valid       (rq_valid[l]),
         .rq_ready       (rq_ready[l]),
         .rq_tone        (rq_tone[l]),
@@ -389,6 +395,7 @@
       assign track_stamp[l] = '0;
       assign track_cancel[l] = 1'b0;
       assign track_seeded[l] = 1'b0;
+      assign track_acc_2[l] = '0;
       assign track_k_zero[l] = 1'b0;
       assign track_fresh[l] = 1'b0;
       assign track_epoch[l] = '0;
@@ -537,6 +544,8 @@
     .stamp         (track_stamp),
     .cancel        (track_cancel),
     .seeded        (track_seeded),
+    .acc_2         (track_acc_2),
+    .may_issue     (track_may_issue),
     .k_zero        (track_k_zero),
     .fresh         (track_fresh),
     .epoch         (track_epoch),
@@ -569,7 +578,9 @@
     .state_13      (track_state_13),
     .cancel_13     (track_cancel_13),
     .stamp_13      (track_stamp_13),
-    .mean_write_13 (track_mean_write_13)
+    .mean_write_13 (track_mean_write_13),
+    .end_12        (up_valid),
+    .end_13        (track_end_13)
   );
 
   // cadence checks
diff -ruN a/rtl/feedline/lane.sv b/rtl/feedline/lane.sv
--- a/rtl/feedline/lane.sv
+++ b/rtl/feedline/lane.sv
@@ -60,6 +60,8 @@
   output logic [2:0]  track_stamp,
   output logic        track_cancel,
   output logic        track_seeded,
+  output logic [25:0] track_acc_2,
+  input  logic        track_may_issue,
   output logic        track_k_zero,
   output logic        track_fresh,
   output logic [2:0]  track_epoch,
@@ -95,6 +97,7 @@
   input  logic        track_cancel_13,
   input  logic [2:0]  track_stamp_13,
   input  logic        track_mean_write_13,
+  input  logic        track_end_13,
 
   output logic        rq_valid,
   input  logic        rq_ready,
@@ -200,15 +203,19 @@
   logic clk_slot3;
   logic clk_end3;
   logic clk_slot4;
+  logic clk_end4;
   logic clk_slot5;
   logic clk_end5;
   logic clk_slot6;
+  logic clk_end6;
   logic clk_slot7;
   logic clk_end7;
   logic clk_slot8;
+  logic clk_end8;
   logic clk_slot9;
   logic clk_end9;
   logic clk_slot10;
+  logic clk_end10;
   logic clk_slot11;
   logic clk_end11;
   logic clk_slot12;
@@ -219,21 +226,34 @@
   clock_gate u_gate_slot3 (.clk(clk), .enable(slot_valid[2]), .scan_en(scan_en), .gated_clk(clk_slot3));
   clock_gate u_gate_end3 (.clk(clk), .enable(end_valid[2]), .scan_en(scan_en), .gated_clk(clk_end3));
   clock_gate u_gate_slot4 (.clk(clk), .enable(slot_valid[3]), .scan_en(scan_en), .gated_clk(clk_slot4));
+  clock_gate u_gate_end4 (.clk(clk), .enable(end_valid[3]), .scan_en(scan_en), .gated_clk(clk_end4));
   clock_gate u_gate_slot5 (.clk(clk), .enable(slot_valid[4]), .scan_en(scan_en), .gated_clk(clk_slot5));
   clock_gate u_gate_end5 (.clk(clk), .enable(end_valid[4]), .scan_en(scan_en), .gated_clk(clk_end5));
   clock_gate u_gate_slot6 (.clk(clk), .enable(slot_valid[5]), .scan_en(scan_en), .gated_clk(clk_slot6));
+  clock_gate u_gate_end6 (.clk(clk), .enable(end_valid[5]), .scan_en(scan_en), .gated_clk(clk_end6));
   clock_gate u_gate_slot7 (.clk(clk), .enable(slot_valid[6]), .scan_en(scan_en), .gated_clk(clk_slot7));
   clock_gate u_gate_end7 (.clk(clk), .enable(end_valid[6]), .scan_en(scan_en), .gated_clk(clk_end7));
   clock_gate u_gate_slot8 (.clk(clk), .enable(slot_valid[7]), .scan_en(scan_en), .gated_clk(clk_slot8));
+  clock_gate u_gate_end8 (.clk(clk), .enable(end_valid[7]), .scan_en(scan_en), .gated_clk(clk_end8));
   clock_gate u_gate_slot9 (.clk(clk), .enable(slot_valid[8]), .scan_en(scan_en), .gated_clk(clk_slot9));
   clock_gate u_gate_end9 (.clk(clk), .enable(end_valid[8]), .scan_en(scan_en), .gated_clk(clk_end9));
   clock_gate u_gate_slot10 (.clk(clk), .enable(slot_valid[9]), .scan_en(scan_en), .gated_clk(clk_slot10));
+  clock_gate u_gate_end10 (.clk(clk), .enable(end_valid[9]), .scan_en(scan_en), .gated_clk(clk_end10));
   clock_gate u_gate_slot11 (.clk(clk), .enable(slot_valid[10]), .scan_en(scan_en), .gated_clk(clk_slot11));
   clock_gate u_gate_end11 (.clk(clk), .enable(end_valid[10]), .scan_en(scan_en), .gated_clk(clk_end11));
   clock_gate u_gate_slot12 (.clk(clk), .enable(slot_valid[11]), .scan_en(scan_en), .gated_clk(clk_slot12));
   clock_gate u_gate_end12 (.clk(clk), .enable(end_valid[11]), .scan_en(scan_en), .gated_clk(clk_end12));
 
-  // SRAM read registers, loaded every cycle; the macro holds its output between reads
+  // SRAM read registers, loaded at the second edge after a sample cycle
+  // The macro holds its output in every cycle without a read, writes included, so these
+  // registers hold what a load in every cycle would give. The gradient register is loaded
+  // only after an early read, because a late read's word must not replace the word that a
+  // period end uses in its cycles 2 and 3.
+  logic        sample_1;
+  logic        grad_early_1;
+  logic        clk_sums_read;
+  logic        clk_grad_read;
+  logic        clk_hist_read;
   logic [63:0] sums_ram;
   logic [63:0] grad_ram;
   logic [63:0] hist_ram;
@@ -243,12 +263,36 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      sample_1 <= 1'b0;
+    end else begin
+      sample_1 <= sample_cycle;
+    end
+  end
+
+  clock_gate u_gate_sums_read (.clk(clk), .enable(sample_1), .scan_en(scan_en), .gated_clk(clk_sums_read));
+  clock_gate u_gate_grad_read (.clk(clk), .enable(grad_early_1), .scan_en(scan_en), .gated_clk(clk_grad_read));
+  clock_gate u_gate_hist_read (.clk(clk), .enable(sample_1), .scan_en(scan_en), .gated_clk(clk_hist_read));
+
+  always_ff @(posedge clk_sums_read or negedge rst_n) begin
+    if (!rst_n) begin
       sums_read <= '0;
-      grad_read <= '0;
-      hist_read <= '0;
     end else begin
       sums_read <= sums_ram;
+    end
+  end
+
+  always_ff @(posedge clk_grad_read or negedge rst_n) begin
+    if (!rst_n) begin
+      grad_read <= '0;
+    end else begin
       grad_read <= grad_ram;
+    end
+  end
+
+  always_ff @(posedge clk_hist_read or negedge rst_n) begin
+    if (!rst_n) begin
+      hist_read <= '0;
+    end else begin
       hist_read <= hist_ram;
     end
   end
@@ -311,6 +355,7 @@
   assign track_stamp = hist_read[HIST_EP +: 3];
   assign track_cancel = hist_read[HIST_CAN];
   assign track_seeded = grad_read[GRAD_SEEDED];
+  assign track_acc_2 = hist_read[HIST_ACC +: 26];
   assign track_k_zero = grad_read[GRAD_KM +: 9] == 9'd0;
   assign track_fresh = fresh_1;
   assign track_epoch = epoch_1;
@@ -332,6 +377,11 @@
   assign db_i_next = rule_seed ? d_i : db_i_old + step_i;
   assign db_q_next = rule_seed ? d_q : db_q_old + step_q;
 
+  // issue permission from the gradient read, early or late
+  logic grad_early_2;
+  logic grad_late_4;
+  logic grad_issue_ok;
+
   // control carried at slot rate: one register set per odd cycle
   logic [7:0] tone_3;
   logic [7:0] tone_5;
@@ -350,7 +400,7 @@
       control_3 <= '0;
     end else begin
       tone_3 <= tone_1;
-      control_3 <= track_control;
+      control_3 <= {track_control[12:3], track_control[2] && grad_early_2, track_control[1:0]};
     end
   end
 
@@ -360,7 +410,7 @@
       control_5 <= '0;
     end else begin
       tone_5 <= tone_3;
-      control_5 <= control_3;
+      control_5 <= {control_3[12:3], grad_late_4 ? grad_issue_ok : control_3[2], control_3[1:0]};
     end
   end
 
@@ -463,39 +513,64 @@
   always_ff @(posedge clk_slot4 or negedge rst_n) begin
     if (!rst_n) begin
       acc_4 <= '0;
-      mean_4 <= '0;
     end else begin
       acc_4 <= hist_read[HIST_ACC +: 26];
-      mean_4 <= {mean_q, mean_i};
     end
   end
 
   always_ff @(posedge clk_slot6 or negedge rst_n) begin
     if (!rst_n) begin
       acc_6 <= '0;
-      mean_6 <= '0;
     end else begin
       acc_6 <= acc_4;
-      mean_6 <= mean_4;
     end
   end
 
   always_ff @(posedge clk_slot8 or negedge rst_n) begin
     if (!rst_n) begin
       acc_8 <= '0;
-      mean_8 <= '0;
     end else begin
       acc_8 <= acc_6;
-      mean_8 <= mean_6;
     end
   end
 
   always_ff @(posedge clk_slot10 or negedge rst_n) begin
     if (!rst_n) begin
       acc_10 <= '0;
-      mean_10 <= '0;
     end else begin
       acc_10 <= acc_8;
+    end
+  end
+
+  // the mean is written back only at a period end
+  always_ff @(posedge clk_end4 or negedge rst_n) begin
+    if (!rst_n) begin
+      mean_4 <= '0;
+    end else begin
+      mean_4 <= {mean_q, mean_i};
+    end
+  end
+
+  always_ff @(posedge clk_end6 or negedge rst_n) begin
+    if (!rst_n) begin
+      mean_6 <= '0;
+    end else begin
+      mean_6 <= mean_4;
+    end
+  end
+
+  always_ff @(posedge clk_end8 or negedge rst_n) begin
+    if (!rst_n) begin
+      mean_8 <= '0;
+    end else begin
+      mean_8 <= mean_6;
+    end
+  end
+
+  always_ff @(posedge clk_end10 or negedge rst_n) begin
+    if (!rst_n) begin
+      mean_10 <= '0;
+    end else begin
       mean_10 <= mean_8;
     end
   end
@@ -577,6 +652,7 @@
   lane_queue u_queue (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .push       (issue),
     .push_tone  (tone_11),
     .push_delta (track_push_delta),
@@ -642,21 +718,54 @@
     end
   end
 
-  // gradient SRAM: reads in sample cycles, write-back in cycle 11, ring writes in free write cycles
+  // gradient SRAM: early reads in sample cycles, late reads in cycle 3, write-back in cycle 11,
+  // ring writes in free write cycles
   logic        grad_writeback;
+  logic        grad_early;
+  logic        grad_late_next;
+  logic        grad_late_3;
   logic        grad_read_now;
   logic        df_read_now;
   logic        df_read_1;
   logic        df_read_2;
+  logic        df_write_held;
   logic        df_write_done;
   logic [63:0] grad_wdata;
   logic [63:0] grad_mask;
   logic [7:0]  grad_address;
 
   assign grad_writeback = end_valid[11] && (grad_update_11 || grad_unseed_11);
-  assign grad_read_now = sample_cycle && !grad_writeback;
-  assign df_write_now = df_valid && df_write && !sweeping && !sample_cycle && !grad_writeback && !df_done;
-  assign df_read_now = df_valid && !df_write && grad_read_now && tone_now == df_tone && !df_read_1 && !df_read_2;
+  assign df_read_now = df_valid && !df_write && sample_cycle && !grad_writeback && tone_now == df_tone && !df_read_1 && !df_read_2;
+
+  // Read in cycle 0 for a period end, a ring access, and a slot whose cycle 3 may hold the
+  // write-back of a period end that started eight cycles earlier.
+  assign grad_early = sample_cycle && !grad_writeback &&
+                      (df_read_now || (slot_ok && ((seq_active && seq_last) || end_valid[8] || (df_valid && df_write))));
+
+  // otherwise read in cycle 3 for a tone that may issue
+  assign grad_late_next = slot_valid[2] && !grad_early_2 && track_may_issue;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      grad_early_1 <= 1'b0;
+      grad_early_2 <= 1'b0;
+      grad_late_3 <= 1'b0;
+      grad_late_4 <= 1'b0;
+    end else begin
+      grad_early_1 <= grad_early;
+      grad_early_2 <= grad_early_1;
+      grad_late_3 <= grad_late_next;
+      grad_late_4 <= grad_late_3;
+    end
+  end
+
+  assign grad_issue_ok = grad_ram[GRAD_SEEDED] && grad_ram[GRAD_KM +: 9] != 9'd0;
+  assign grad_read_now = grad_early || grad_late_3;
+
+  // A ring write of DF waits while a slot in cycle 1 of its tone may still read late, since
+  // the write clears SEEDED, which that slot's issue test takes as it stood in cycle 0.
+  assign df_write_held = grad_late_3 || (df_match[0] && !grad_early_1);
+  assign df_write_now = df_valid && df_write && !sweeping && !sample_cycle && !grad_writeback && !df_write_held && !df_done;
 
   always_comb begin
     if (sweeping) begin
@@ -672,7 +781,7 @@
       grad_wdata = {1'b0, 15'h0000, df_wdata, 32'h0000_0000};
       grad_mask = GRAD_DF_MASK;
     end else begin
-      grad_address = tone_now;
+      grad_address = grad_late_3 ? tone_3 : tone_now;
       grad_wdata = '0;
       grad_mask = '0;
     end
@@ -722,16 +831,21 @@
     .rdata  (sums_ram)
   );
 
-  // history SRAM: read in the sample cycle, written in cycle 13
+  // history SRAM: read in the sample cycle, written in cycle 13 when the word changes
+  logic        end_13;
   logic        hist_write;
   logic [7:0]  hist_address;
   logic [63:0] hist_wdata;
   logic [63:0] hist_mask;
 
-  assign hist_write = sweeping || slot_valid[13];
+  // Outside a period end, only a recorded send or an issue changes the word. Otherwise
+  // the word written would equal the word read, because the accumulator and cancel pass
+  // unchanged and the mean is masked off.
+  assign end_13 = track_end_13;
+  assign hist_write = sweeping || (slot_valid[13] && (end_13 || mean_write_13 || rq_accepted));
   assign hist_address = sweeping ? sweep_address : (slot_valid[13] ? tone_13 : tone_now);
   assign hist_wdata = sweeping ? HIST_SWEEP : {cancel_13, stamp_13, state_13, acc_12, mean_12};
-  assign hist_mask = (sweeping || mean_write_13) ? '1 : 64'hFFFF_FFFF_0000_0000;
+  assign hist_mask = (sweeping || (end_13 && mean_write_13)) ? '1 : 64'hFFFF_FFFF_0000_0000;
 
   sram_256x64 u_hist_ram (
     .clk    (clk),
@@ -755,6 +869,8 @@
     (slot_valid & ~$past(slot_gate)) == '0);
   end_stage_behind_open_gate: assert property (@(posedge clk) disable iff (!rst_n)
     (end_valid & ~$past(end_gate)) == '0);
+  late_read_alone: assert property (@(posedge clk) disable iff (!rst_n)
+    grad_late_3 |-> !sample_cycle && !grad_writeback && !df_write_now);
   one_request_a_slot: assert property (@(posedge clk) disable iff (!rst_n)
     norm_req_valid |=> !norm_req_valid);
   slot_tone_held: assert property (@(posedge clk) disable iff (!rst_n)
diff -ruN a/rtl/feedline/lane_queue.sv b/rtl/feedline/lane_queue.sv
--- a/rtl/feedline/lane_queue.sv
+++ b/rtl/feedline/lane_queue.sv
@@ -1,6 +1,7 @@
 module lane_queue (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        push,
   input  logic [7:0]  push_tone,
@@ -55,17 +56,32 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      for (int index = 0; index < 8; index++) begin
+  // entries, each clocked only when it is written
+  for (genvar index = 0; index < 8; index++) begin : g_tone
+    logic clk_entry;
+
+    clock_gate u_gate (.clk(clk), .enable(push && tail[2:0] == 3'(index)), .scan_en(scan_en), .gated_clk(clk_entry));
+
+    always_ff @(posedge clk_entry or negedge rst_n) begin
+      if (!rst_n) begin
         entry_tone[index] <= '0;
+      end else begin
+        entry_tone[index] <= push_tone;
       end
-      for (int index = 0; index < 2; index++) begin
+    end
+  end
+
+  for (genvar index = 0; index < 2; index++) begin : g_delta
+    logic clk_entry;
+
+    clock_gate u_gate (.clk(clk), .enable(push && tail[0] == 1'(index)), .scan_en(scan_en), .gated_clk(clk_entry));
+
+    always_ff @(posedge clk_entry or negedge rst_n) begin
+      if (!rst_n) begin
         entry_delta[index] <= '0;
+      end else begin
+        entry_delta[index] <= push_delta;
       end
-    end else if (push) begin
-      entry_tone[tail[2:0]] <= push_tone;
-      entry_delta[tail[0]] <= push_delta;
     end
   end
 
diff -ruN a/rtl/feedline/tracker_datapath.sv b/rtl/feedline/tracker_datapath.sv
--- a/rtl/feedline/tracker_datapath.sv
+++ b/rtl/feedline/tracker_datapath.sv
@@ -13,6 +13,8 @@
   input  logic [1:0][2:0]        stamp,
   input  logic [1:0]             cancel,
   input  logic [1:0]             seeded,
+  input  logic [1:0][25:0]       acc_2,
+  output logic                   may_issue,
   input  logic [1:0]             k_zero,
   input  logic [1:0]             fresh,
   input  logic [1:0][2:0]        epoch,
@@ -49,7 +51,9 @@
   output logic [1:0]             state_13,
   output logic                   cancel_13,
   output logic [2:0]             stamp_13,
-  output logic                   mean_write_13
+  output logic                   mean_write_13,
+  input  logic [1:0]             end_12,
+  output logic                   end_13
 );
 
   import feedline_pkg::*;
@@ -124,7 +128,9 @@
   assign grad_update_next = rule_seed || rule_hold || rule_project;
   assign grad_unseed_next = rule_straddle && fresh[pick_2];
   assign minus_next = !cancel[pick_2] && ((rule_seed && accepted) || rule_straddle);
-  assign mean_write_next = rule_seed || rule_project;
+  // Outside a period end the mean bit carries a recorded send instead, since the history word then changes and
+  // must be written. The mean itself is written only at a period end.
+  assign mean_write_next = period_end ? (rule_seed || rule_project) : recorded;
   assign state_next = (rule_seed || (accepted && rule_project)) ? ST_IDLE : state_now;
   assign cancel_next = rule_seed ? 1'b0 : (rule_straddle || cancel[pick_2]);
   assign credit_next = rule_project && accepted;
@@ -136,6 +142,18 @@
   assign control = {grad_update_next, grad_unseed_next, minus_next, mean_write_next, state_next,
                     cancel_next, stamp_next, issue_ok_next, credit_next, rule_project};
 
+  // Outside a period end the lane reads the gradient word only for a tone that may pass the issue
+  // test of cycle 12. |ACC| is formed as the ones' complement plus the sign, which needs only a
+  // 16-bit increment, since any |ACC| of 2^16 or more passes.
+  logic signed [25:0] acc_now_2;
+  logic [25:0]        ones_2;
+  logic [16:0]        low_2;
+
+  assign acc_now_2 = acc_2[pick_2];
+  assign ones_2 = acc_now_2 ^ {26{acc_now_2[25]}};
+  assign low_2 = {1'b0, ones_2[15:0]} + 17'(acc_now_2[25]);
+  assign may_issue = state_now == ST_IDLE && acc_now_2 != '0 && (ones_2[25:16] != '0 || low_2 >= {1'b0, cfg_threshold});
+
   // cycle 10: clamp of the old accumulator, projected shift and the flags of cycle 11
   logic signed [25:0] shift;
   logic signed [16:0] clamp_11;
@@ -233,12 +251,14 @@
       cancel_13 <= 1'b0;
       stamp_13 <= '0;
       mean_write_13 <= 1'b0;
+      end_13 <= 1'b0;
     end else begin
       tone_13 <= tone_11[pick_12];
       state_13 <= issue_now ? ST_WAIT : state_11[pick_12];
       cancel_13 <= cancel_11[pick_12];
       stamp_13 <= stamp_11[pick_12];
       mean_write_13 <= mean_write_11[pick_12];
+      end_13 <= end_12[pick_12];
     end
   end
 
