--- a/tb/tracker_model.sv
+++ b/tb/tracker_model.sv
@@ -209,6 +209,10 @@
     int latency;
     int blank;
     int threshold[4];
+    bit pause[4];
+    bit pause_pending[4];
+    bit pause_next[4];
+    bit test_mode;
     int clamp[4];
     bit clamp_pending[4];
     int clamp_next[4];
@@ -262,8 +266,11 @@
       mod_n = 16;
       latency = 64;
       blank = 4;
+      test_mode = 0;
       for (int p = 0; p < 4; p++) begin
         threshold[p] = 16'h0100;
+        pause[p] = 0;
+        pause_pending[p] = 0;
         clamp[p] = 16'h7fff;
         clamp_pending[p] = 0;
         avg_shift[p] = 4;
@@ -450,7 +457,10 @@
         endcase
       end else if (node <= 4) begin
         case (offset)
-          0: threshold[node - 1] = value & 16'hffff;
+          0: begin
+            threshold[node - 1] = value & 16'hffff;
+            pause_written(node - 1, value[16]);
+          end
           1: clamp[node - 1] = value & 16'hffff;
           2: avg_shift[node - 1] = value & 7;
           3: k_floor[node - 1] = value & 16'hffff;
@@ -502,11 +512,56 @@
       return (clamp_pending[part] && c.clamp_new) ? clamp_next[part] : clamp[part];
     endfunction
 
+    // PAUSE lands somewhere between request and response, and an issue in between may see either value. A tone
+    // may offer while PAUSE may still read 0, and the queue may or may not take that offer.
+    function void pause_begin(int node, int value);
+      pause_pending[node - 1] = 1;
+      pause_next[node - 1] = value[16];
+    endfunction
+
+    // PAUSE holds no request while test_mode is 1
+    function bit may_issue(int part);
+      return test_mode || !pause[part] || (pause_pending[part] && !pause_next[part]);
+    endfunction
+
+    function void pause_written(int part, bit value);
+      pause[part] = value;
+      pause_pending[part] = 0;
+      if (value && !test_mode) hold_offers(part);
+    endfunction
+
+    // the bench sets test_mode ahead of the port and clears it after, so that the model allows every issue between
+    function void test_mode_set(bit value);
+      test_mode = value;
+      if (value) return;
+      for (int part = 0; part < 4; part++) if (pause[part] && !pause_pending[part]) hold_offers(part);
+    endfunction
+
+    // once the partition is paused, an offer not yet taken waits for PAUSE to return to 0
+    function void hold_offers(int part);
+      for (int a = part * 512; a < part * 512 + 512; a++) begin
+        tone_state taken[$];
+        foreach (cand[a][n]) begin
+          if (cand[a][n].st == PEND) begin
+            tone_state c;
+            c = cand[a][n].copy();
+            c.st = WAIT;
+            cand[a][n].st = IDLE;
+            taken.push_back(c);
+            branches++;
+          end
+        end
+        if (taken.size() == 0) continue;
+        foreach (taken[n]) cand[a].push_back(taken[n]);
+        merge(a);
+      end
+    endfunction
+
 
     // lane datapath
 
     function void issue_check(tone_state c, int part, longint t);
-      if (c.st == IDLE && c.seeded && c.km != 0 && c.acc != 0 && magnitude(c.acc) >= threshold[part]) begin
+      if (c.st == IDLE && c.seeded && c.km != 0 && c.acc != 0 && magnitude(c.acc) >= threshold[part] && may_issue(part)) begin
         c.st = PEND;
         c.delta = clampd(c.acc, clamp_for(c, part));
         c.offered = t;
@@ -591,7 +646,7 @@
         end
         // the period end's own issue check runs on the K it just used
         if (clamp_changes) c.clamp_new = 1;
-        if (c.st == IDLE && c.acc != 0 && magnitude(c.acc) >= threshold[part]) begin
+        if (c.st == IDLE && c.acc != 0 && magnitude(c.acc) >= threshold[part] && may_issue(part)) begin
           c.st = PEND;
           c.delta = clampd(c.acc, clamp_for(c, part));
           c.offered = t;
