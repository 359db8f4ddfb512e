--- a/tb/tracker_tb.sv
+++ b/tb/tracker_tb.sv
@@ -50,13 +50,14 @@
   logic [31:0]  ring_rsp_rdata;
   logic         ring_rsp_error;
   logic [45:0]  scan_out;
+  logic         test_mode = 1'b0;
 
   tracker dut (
     .clk            (clk),
     .rst_n          (rst_n),
     .ring_clk       (ring_clk),
     .ring_rst_n     (ring_rst_n),
-    .test_mode      (1'b0),
+    .test_mode      (test_mode),
     .scan_en        (1'b0),
     .scan_in        (46'd0),
     .scan_out       (scan_out),
@@ -171,6 +172,7 @@
   int contended_count = 0;
   int largest_delta [TONES];
   int retune_last [TONES];
+  longint retune_edge [TONES];
   longint release_edge = -1;
   longint sync_moves_at = -1;
   longint sync_origin = 0;
@@ -345,6 +347,7 @@
       end
       if (magnitude(delta) > magnitude(largest_delta[address])) largest_delta[address] = delta;
       retune_last[address] = delta;
+      retune_edge[address] = t;
       deltas_seen[address]++;
       lane_deltas[address / 256]++;
       deltas_total++;
@@ -589,6 +592,7 @@
     longint t_request;
     longint t_response;
     if (node >= 1 && node <= 4 && offset == 1) m.clamp_begin(node, value);
+    if (node >= 1 && node <= 4 && offset == 0) m.pause_begin(node, value);
     ring_access(1, node, offset, value, rdata, error, answered, t_request, t_response, 4000, at_once);
     if (node >= 1 && node <= 4 && offset == 1) m.clamp_end(node);
     check("ring", answered, $sformatf("write node %0d offset 0x%0h not answered", node, offset));
@@ -871,6 +875,198 @@
       expect_on_resonance("backpressure", stepped[n], 128);
     end
     void'(m.owing(edges + 1, 2048, 1));
+    pause_writes();
+    pause_every_partition();
+    pause_around_issues();
+    void'(m.owing(edges + 1, 2048, 1));
+  endtask
+
+  // PAUSE of partition 1 while its deltas are held at the port. The requests that its queues took before the write
+  // leave and are accepted, the tones that found a queue full are held, RETUNES_L0 and RETUNES_L1 stop, and the other
+  // partitions go on issuing. Steps during the pause stay in ACC, one of them larger than CLAMP. Every held tone issues
+  // in its first slot after PAUSE returns to 0, which a tone that wrote WAIT with no request queued would not, and a
+  // later step on every tone gives one more delta.
+  localparam int PAUSE_NODE = 2;
+  localparam int PAUSE_THRESHOLD = 100;
+  localparam int PAUSE_CLAMP = 200;
+  localparam longint PAUSE_RELEASE = 512 + 64;
+
+  task automatic pause_writes();
+    int queued [$];
+    int drained [$];
+    int held [$];
+    int others [$];
+    int paused [$];
+    int over_clamp;
+    int counted [2];
+    int port_before;
+    int seen_before [TONES];
+    longint released;
+    for (int lane = 2; lane < 4; lane++)
+      for (int tone = 30; tone < 256; tone += 40) queued.push_back(tone_address(lane, tone));
+    over_clamp = tone_address(2, 240);
+    for (int lane = 0; lane < 8; lane++) if (lane / 2 != PAUSE_NODE - 1) others.push_back(tone_address(lane, 120 + lane % 2));
+    ring_write(PAUSE_NODE, 0, PAUSE_THRESHOLD);
+    ring_write(PAUSE_NODE, 1, PAUSE_CLAMP);
+
+    // deltas held at the port when PAUSE is written
+    foreach (queued[n]) step_tone_at(period_start(10), queued[n], (n % 2) ? -180 : 180);
+    wait_until(period_start(11) - 1200);
+    retune_mode = 1;
+    wait_until(period_start(11) + 200);
+    port_before = lane_deltas[2 * PAUSE_NODE - 2] + lane_deltas[2 * PAUSE_NODE - 1];
+    ring_write(PAUSE_NODE, 0, 32'h0001_0000 | PAUSE_THRESHOLD);
+    ring_expect(PAUSE_NODE, 0, 32'h0001_0000 | PAUSE_THRESHOLD);
+    ring_read(PAUSE_NODE, 4, counted[0]);
+    ring_read(PAUSE_NODE, 5, counted[1]);
+    check("pause", lane_deltas[2 * PAUSE_NODE - 2] + lane_deltas[2 * PAUSE_NODE - 1] == port_before, "a delta left the port while retune_ready was low");
+    retune_mode = 0;
+    wait_until(period_start(11) + 1500);
+    foreach (queued[n]) begin
+      if (deltas_seen[queued[n]] == 1) drained.push_back(queued[n]);
+      else held.push_back(queued[n]);
+    end
+    $display("NOTE pause: %0d deltas left after the write, %0d tones held", drained.size(), held.size());
+    check("pause", drained.size() > 0, "no delta was in flight at the PAUSE write");
+    check("pause", held.size() > 0, $sformatf("all %0d tones were sent after the PAUSE write, none held", queued.size()));
+    check("pause", lane_deltas[2 * PAUSE_NODE - 2] == counted[0] && lane_deltas[2 * PAUSE_NODE - 1] == counted[1],
+          $sformatf("RETUNES %0d and %0d at the write, port saw %0d and %0d", counted[0], counted[1],
+                    lane_deltas[2 * PAUSE_NODE - 2], lane_deltas[2 * PAUSE_NODE - 1]));
+
+    // steps during the pause, on the drained tones, on a tone above CLAMP and in the other partitions
+    foreach (drained[n]) step_tone_at(period_start(12), drained[n], (retune_last[drained[n]] > 0) ? -180 : 180);
+    step_tone_at(period_start(12), over_clamp, 520);
+    foreach (others[n]) step_tone_at(period_start(12), others[n], (n % 2) ? -400 : 400);
+    port_before = lane_deltas[2 * PAUSE_NODE - 2] + lane_deltas[2 * PAUSE_NODE - 1];
+    wait_until(period_start(14) + 100);
+    check("pause", lane_deltas[2 * PAUSE_NODE - 2] + lane_deltas[2 * PAUSE_NODE - 1] == port_before,
+          $sformatf("partition %0d sent %0d deltas while paused", PAUSE_NODE - 1,
+                    lane_deltas[2 * PAUSE_NODE - 2] + lane_deltas[2 * PAUSE_NODE - 1] - port_before));
+    ring_expect(PAUSE_NODE, 4, counted[0]);
+    ring_expect(PAUSE_NODE, 5, counted[1]);
+    foreach (others[n]) begin
+      check("pause", deltas_seen[others[n]] == 1, $sformatf("tone %0d of a partition not paused got %0d deltas", others[n], deltas_seen[others[n]]));
+      expect_on_resonance("pause", others[n], 128);
+    end
+
+    // PAUSE back to 0: every tone holding a step issues in its next slot
+    paused = held;
+    foreach (drained[n]) paused.push_back(drained[n]);
+    paused.push_back(over_clamp);
+    foreach (paused[n]) seen_before[paused[n]] = deltas_seen[paused[n]];
+    ring_write(PAUSE_NODE, 0, PAUSE_THRESHOLD);
+    released = edges + 1;
+    wait_until(released + PAUSE_RELEASE);
+    foreach (paused[n])
+      check("pause", deltas_seen[paused[n]] > seen_before[paused[n]],
+            $sformatf("tone %0d sent nothing within %0d cycles of PAUSE returning to 0", paused[n], PAUSE_RELEASE));
+    check("pause", retune_last[over_clamp] == PAUSE_CLAMP, $sformatf("tone %0d above CLAMP was sent %0d first", over_clamp, retune_last[over_clamp]));
+    wait_until(period_start(20));
+    foreach (held[n]) begin
+      check("pause", deltas_seen[held[n]] == 1, $sformatf("held tone %0d got %0d deltas", held[n], deltas_seen[held[n]]));
+      expect_on_resonance("pause", held[n], 128);
+    end
+    foreach (drained[n]) begin
+      check("pause", deltas_seen[drained[n]] == 2, $sformatf("tone %0d got %0d deltas for a step before and one during the pause", drained[n], deltas_seen[drained[n]]));
+      expect_on_resonance("pause", drained[n], 128);
+    end
+    $display("NOTE pause: tone %0d stepped by 520 under CLAMP %0d got %0d deltas, the last %0d", over_clamp, PAUSE_CLAMP,
+             deltas_seen[over_clamp], retune_last[over_clamp]);
+    check("pause", deltas_seen[over_clamp] >= 3 && magnitude(largest_delta[over_clamp]) == PAUSE_CLAMP,
+          $sformatf("tone %0d stepped by 520 got %0d deltas, the largest %0d", over_clamp, deltas_seen[over_clamp], largest_delta[over_clamp]));
+    expect_on_resonance("pause", over_clamp, 128);
+
+    // a later step on every paused tone
+    foreach (paused[n]) seen_before[paused[n]] = deltas_seen[paused[n]];
+    foreach (paused[n]) step_tone_at(period_start(20), paused[n], (n % 2) ? 200 : -200);
+    wait_until(period_start(21) + 1024);
+    foreach (paused[n]) begin
+      check("pause", deltas_seen[paused[n]] == seen_before[paused[n]] + 1,
+            $sformatf("tone %0d got %0d deltas for a step after the pause", paused[n], deltas_seen[paused[n]] - seen_before[paused[n]]));
+      expect_on_resonance("pause", paused[n], 128);
+    end
+  endtask
+
+  // PAUSE in every partition, which holds one stepped tone of each lane, then test_mode raised while paused, which
+  // lets them issue, since PAUSE holds no request in test mode. With no reset asserted, test_mode changes nothing else.
+  // Partition 1 keeps its CLAMP of 200, so its tones step by less.
+  task automatic pause_every_partition();
+    int tones [8];
+    longint raised;
+    for (int lane = 0; lane < 8; lane++) begin
+      tones[lane] = tone_address(lane, 80 + lane);
+      step_tone_at(period_start(22), tones[lane], ((lane % 2) ? -1 : 1) * ((lane / 2 == PAUSE_NODE - 1) ? 180 : 400));
+    end
+    for (int node = 1; node <= 4; node++) ring_write(node, 0, 32'h0001_0000 | ((node == PAUSE_NODE) ? PAUSE_THRESHOLD : 16'h0100));
+    wait_until(period_start(23) + 1024);
+    foreach (tones[lane])
+      check("pause", deltas_seen[tones[lane]] == 0, $sformatf("tone %0d of paused partition %0d got %0d deltas", tones[lane], lane / 2, deltas_seen[tones[lane]]));
+
+    // an issue reads test_mode in cycle 12, so the model allows issues from 16 cycles before the rise to 16 after the fall
+    m.test_mode_set(1);
+    wait_edges(16);
+    test_mode = 1'b1;
+    raised = edges + 1;
+    wait_until(raised + PAUSE_RELEASE);
+    test_mode = 1'b0;
+    wait_edges(16);
+    m.test_mode_set(0);
+    foreach (tones[lane])
+      check("pause", deltas_seen[tones[lane]] == 1,
+            $sformatf("tone %0d of paused partition %0d got %0d deltas within %0d cycles of test_mode rising", tones[lane], lane / 2,
+                      deltas_seen[tones[lane]], PAUSE_RELEASE));
+    for (int node = 1; node <= 4; node++) ring_write(node, 0, (node == PAUSE_NODE) ? PAUSE_THRESHOLD : 16'h0100);
+    wait_until(period_start(24));
+    foreach (tones[lane]) expect_on_resonance("pause", tones[lane], 128);
+  endtask
+
+  // PAUSE written around the issue of a period end. Four periods each end two tones of partition 0 in one frame. PAUSE
+  // is requested from about 24 to 10 cycles before the issue of each, so that the write lands on either side of it, and
+  // is cleared at once. Each tone gets its delta exactly once, either before PAUSE takes effect or from its next slot,
+  // one frame later, and the sweep must give both outcomes.
+  task automatic pause_around_issues();
+    int tones [8];
+    longint issue [8];
+    longint set_at [8];
+    longint lead [8];
+    int early;
+    int late;
+    for (int k = 0; k < 8; k++) begin
+      tones[k] = tone_address((k / 2 + k) % 2, (k % 2) ? 184 + 4 * (k / 2) : 44 + 4 * (k / 2));
+      step_tone_at(period_start(24 + k / 2), tones[k], (k % 4 < 2) ? 400 : -400);
+    end
+    for (int k = 0; k < 8; k++) begin
+      longint frame;
+      frame = period_start(25 + k / 2) - 512;
+      issue[k] = frame + ((2 * (tones[k] % 256) - (frame - origin)) % 512 + 512) % 512 + 12;
+      wait_until(issue[k] - 200);
+      do @(negedge ring_clk); while (edges + 1 + RING_LANDING < issue[k] - 9 + 2 * k);
+      lead[k] = issue[k] - edges - 1;
+      ring_write(1, 0, 32'h0001_0100, 0, 1);
+      set_at[k] = edges + 1;
+      ring_write(1, 0, 16'h0100);
+    end
+    wait_until(period_start(29) + 1024);
+    early = 0;
+    late = 0;
+    foreach (tones[k]) begin
+      check("pause", deltas_seen[tones[k]] == 1, $sformatf("tone %0d got %0d deltas for a step whose issue met a PAUSE write", tones[k], deltas_seen[tones[k]]));
+      expect_on_resonance("pause", tones[k], 128);
+      if (deltas_seen[tones[k]] != 1) continue;
+      if (retune_edge[tones[k]] < set_at[k]) begin
+        early++;
+        $display("NOTE pause: write requested %0d cycles before the issue of tone %0d, which was sent %0d cycles after it",
+                 lead[k], tones[k], retune_edge[tones[k]] - issue[k]);
+      end else begin
+        late++;
+        $display("NOTE pause: write requested %0d cycles before the issue of tone %0d, which was held and sent %0d cycles after it",
+                 lead[k], tones[k], retune_edge[tones[k]] - issue[k]);
+        check("pause", retune_edge[tones[k]] - issue[k] >= 512 && retune_edge[tones[k]] - issue[k] < 512 + 32,
+              $sformatf("tone %0d held by PAUSE was sent %0d cycles after its issue, not in its next slot", tones[k], retune_edge[tones[k]] - issue[k]));
+      end
+    end
+    $display("NOTE pause: of 8 issues met by a PAUSE write, %0d went before it and %0d were held", early, late);
+    check("pause", early > 0 && late > 0, $sformatf("the writes did not straddle the issues: %0d before, %0d held", early, late));
   endtask
 
   task automatic run_ring();
@@ -890,6 +1086,14 @@
       ring_expect(node, 6, 2);
     end
 
+    // PAUSE is bit 16 of THRESHOLD, and bits 31:17 read 0 whatever is written to them
+    for (int node = 1; node <= 4; node++) begin
+      ring_write(node, 0, 32'hffff_0180 + node);
+      ring_expect(node, 0, 32'h0001_0180 + node);
+      ring_write(node, 0, 32'hfffe_0180 + node);
+      ring_expect(node, 0, 16'h0180 + node);
+    end
+
     // configuration round trip, with the host slow to take the responses
     response_stall = 3;
     for (int node = 1; node <= 4; node++) begin
@@ -1121,6 +1325,13 @@
     wait_until(period_start(2) + 3000);
     foreach (stepped[n]) check("reset", deltas_seen[stepped[n]] == 1, $sformatf("tone %0d got %0d deltas across a ring reset", stepped[n], deltas_seen[stepped[n]]));
 
+    // partition 0 paused across a ring reset, then through the core reset below, after which PAUSE reads 0 and
+    // its stepped tone issues again
+    ring_write(1, 0, 32'h0001_0180);
+    ring_reset(4);
+    after_reset_access(0);
+    ring_expect(1, 0, 32'h0001_0180);
+
     // core reset alone in mid-traffic
     wait_until(period_start(2) + 5000);
     core_reset(4);
@@ -1850,7 +2061,7 @@
     random_state = 32'h2545f491;
     if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ seed;
     m = new();
-    $readmemh("tests/cases/tones.hex", tone_table);
+    $readmemh("build/fix_src/tests/cases/tones.hex", tone_table);
     for (int a = 0; a < TONES; a++) begin
       amp_i[a] = int'($signed(tone_table[a][79:64]));
       amp_q[a] = int'($signed(tone_table[a][63:48]));
