--- a/tb/awc_model.sv
+++ b/tb/awc_model.sv
@@ -32,7 +32,8 @@
     CHECK_EXACT,
     CHECK_PREFIX,
     CHECK_ANY,
-    CHECK_FIRST
+    CHECK_FIRST,
+    CHECK_MUTED
   } check_t;
 
   typedef struct {
@@ -185,6 +186,8 @@
     int          resolve_index;
     bit          underrun;
     longint      underrun_edge;
+    bit          underrun_open;
+    longint      words_muted;
     bit          optional;
     bit          decided;
     bit          cut;
@@ -565,8 +568,10 @@
       if (p.cut || sent > p.idle_edge()) return;
       p.cut            = 1;
       p.stop_sent_edge = sent;
+      if (p.underrun && !p.optional && p.underrun_edge >= sent) p.underrun_open = 1;
       if (locate_stops) begin
         if (lag < LATENCY - FIRST_LOAD + 1) plan(c, "a located stop needs the resolution lag");
+        if (p.underrun) plan(c, "a located stop on an underrunning program");
         p.locate         = 1;
         p.uncertain_from = p.idle_edge() + 1;
         p.dropped_from   = p.idle_edge() + 1;
@@ -585,6 +590,20 @@
       awc_playback p;
       if (history[c].size() == 0) return;
       p = history[c][$];
+
+      // A stop taken before the underrun edge means no group loads there,
+      // so the flag is never set. Between its address phase and its answer
+      // the outcome is open, and the bench must not stop there.
+      if (p.underrun_open && p.stop_sent_edge == sent) begin
+        p.underrun_open = 0;
+        if (p.underrun_edge >= answered) begin
+          p.underrun       = 0;
+          underrun_flag[c] = 0;
+        end else begin
+          plan(c, $sformatf("stop between edges %0d and %0d races the underrun at edge %0d", sent, answered, p.underrun_edge));
+        end
+      end
+
       if (p.locate && p.stop_sent_edge == sent) p.stop_answer_edge = answered;
       if (!p.cut || p.locate || p.uncertain_from != sent) return;
       p.dropped_from = answered + 1;
@@ -728,13 +747,17 @@
       who  = null;
       for (int i = history[c].size() - 1; i >= 0; i--) begin
         p = history[c][i];
-        if (k >= p.e0 + 1 && k <= p.last_edge() + 8) begin
-          if (p.underrun && !p.optional) begin
-            mode = CHECK_ANY;
-            who  = p;
-            return 0;
-          end
+
+        // The underrun flag mutes the lane from the edge after it is set
+        // until the next arm, so groups still in the pipeline are not
+        // played. A stop leaves the flag set, and a core reset clears the
+        // pipeline as well, so the lane is 0 either way.
+        if (p.underrun && !p.optional && !p.underrun_open && k > p.underrun_edge) begin
+          mode = CHECK_MUTED;
+          who  = p;
+          return 0;
         end
+
         if (k >= p.e0 + LATENCY && k <= p.last_edge()) begin
           who = p;
           if (p.cut && k >= p.zero_from) begin
--- a/tb/lysekil_awc_tb.sv
+++ b/tb/lysekil_awc_tb.sv
@@ -211,6 +211,7 @@
   longint    mismatches;
   longint    words_exact;
   longint    words_other;
+  longint    words_muted;
   int        crossing_waits_max;
 
   function automatic void fail(string message);
@@ -224,8 +225,8 @@
 
   task automatic finish_bench();
     if (model.plan_errors > 0) fail($sformatf("bench plan: %0d problems, last: %s", model.plan_errors, model.plan_message));
-    $display("SUMMARY test=%s seed=%0d errors=%0d core_edges=%0d exact_words=%0d zero_words=%0d lane_mismatches=%0d crossing_waits_max=%0d time=%0.1f ns",
-             test_name, seed, errors, core_edge, words_exact, words_other, mismatches, crossing_waits_max, $realtime);
+    $display("SUMMARY test=%s seed=%0d errors=%0d core_edges=%0d exact_words=%0d zero_words=%0d muted_words=%0d lane_mismatches=%0d crossing_waits_max=%0d time=%0.1f ns",
+             test_name, seed, errors, core_edge, words_exact, words_other, words_muted, mismatches, crossing_waits_max, $realtime);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
@@ -270,7 +271,7 @@
           first_nonzero[c] = -1;
           start_edge[c]    = k + 1;
           if (p.underrun && test_name != "underrun")
-            note($sformatf("channel %0d program underruns at edge %0d by the credit rule, its lanes go unchecked", c, p.underrun_edge));
+            note($sformatf("channel %0d program underruns at edge %0d by the credit rule, its lane is muted after it", c, p.underrun_edge));
         end
       end
     end
@@ -288,6 +289,11 @@
             words_other++;
             if (got != 0) lane_mismatch(c, k, p, 32'h0, got, "zero");
           end
+          CHECK_MUTED: begin
+            words_muted++;
+            p.words_muted++;
+            if (got != 0) lane_mismatch(c, k, p, 32'h0, got, "muted after the underrun");
+          end
           CHECK_EXACT: begin
             words_exact++;
             p.words_checked++;
@@ -2639,10 +2645,73 @@
   // Run: underrun of short slots
   // ==========================================================================
 
+  function automatic awc_playback probe_segments(int c, segment_t list[$]);
+    logic [63:0] words[$];
+    foreach (list[s]) words.push_back(model.taps[c][list[s].phase]);
+    return model.probe_program(c, 0, list, words);
+  endfunction
+
+  // Gapless head, then one-cycle slots until one underruns, then a gapless
+  // tail of tail_cycles. Later slots never move earlier fetches, so the
+  // underrun is in the last one-cycle slot, and with no tail it is in the
+  // last group of the program.
+  task automatic underrun_program(int c, int tail_cycles);
+    awc_playback p;
+    int          low;
+    int          left;
+    int          length;
+
+    low = 8192 * c;
+    segments[c].delete();
+    for (int s = 0; s < 2; s++) append_gapless(c, low, low + 8192, 4, 8, 6);
+    p = probe_segments(c, segments[c]);
+    while (!p.underrun && segments[c].size() < 40) begin
+      segments[c].push_back(random_segment(low, low + 8192, 1, 1, 2, pick_phase(c)));
+      p = probe_segments(c, segments[c]);
+    end
+    if (!p.underrun || p.underrun_edge != p.e0 + FIRST_LOAD - 1 + p.groups)
+      fail($sformatf("bench plan: channel %0d program does not underrun in its last group", c));
+
+    left = tail_cycles;
+    while (left > 0) begin
+      length = (left > 60) ? rng.range(20, 40) : left;
+      segments[c].push_back(random_segment(low, low + 8192, length, length, 6, pick_phase(c)));
+      left -= length;
+    end
+    seg_last[c] = segments[c].size() - 1;
+    write_program(c, segments[c]);
+  endtask
+
+  // Every lane word of an underrunning program up to the underrun edge is
+  // exact, and every one after it up to the program's last edge is 0.
+  function automatic void check_muted(int c, string what);
+    awc_playback p;
+    longint      exact_words;
+    longint      last_seen;
+    p = model.latest(c);
+    if (p == null || !p.underrun) begin
+      fail($sformatf("%s: channel %0d has no underrunning program", what, c));
+      return;
+    end
+    exact_words = p.underrun_edge - (p.e0 + LATENCY) + 1;
+    if (exact_words < 0) exact_words = 0;
+    if (p.words_checked != exact_words || p.words_matched != exact_words)
+      fail($sformatf("%s: channel %0d matched %0d of %0d lane words before the underrun, expected %0d",
+                     what, c, p.words_matched, p.words_checked, exact_words));
+    last_seen = (core_edge - 1 < p.last_edge()) ? core_edge - 1 : p.last_edge();
+    if (p.words_muted < last_seen - p.underrun_edge)
+      fail($sformatf("%s: channel %0d compared %0d muted lane words, expected at least %0d",
+                     what, c, p.words_muted, last_seen - p.underrun_edge));
+  endfunction
+
   task automatic test_underrun();
-    segment_t s;
-    int       want;
-    status_t  st;
+    segment_t    s;
+    int          want;
+    status_t     st;
+    resp_t       resp;
+    awc_playback p;
+    longint      target;
+    int          polls;
 
     watchdog_ns = 40000.0;
     fork
@@ -2676,10 +2745,74 @@
       if (round == 0 && (!model.underrun_flag[0] || model.underrun_flag[3])) fail("bench plan: round 0 underrun pattern");
       want = 32'h00F;
       for (int c = 0; c < CHANNELS; c++) if (model.underrun_flag[c]) want |= 32'h100 << c;
+      for (int c = 0; c < CHANNELS; c++) if (model.underrun_flag[c]) check_muted(c, $sformatf("underrun round %0d", round));
       check_irq_status(want, $sformatf("underrun round %0d", round));
       check_irq_pin(want > 32'h0FF, "underrun interrupt");
       expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear");
     end
+
+    // Underrun in the last group: the last seven groups are muted in the
+    // pipeline. Channel 0 plays a gapless program beside them.
+    random_program(0, 3, 0, 8192, 4, 20, 6);
+    for (int c = 1; c < CHANNELS; c++) underrun_program(c, 0);
+    for (int c = 0; c < CHANNELS; c++) must_arm(c, seg_last[c]);
+    settle_and_trigger();
+    finish_programs(4'hF, "underrun in the last group");
+    if (model.underrun_flag[0]) fail("bench plan: gapless program underruns");
+    for (int c = 1; c < CHANNELS; c++) check_muted(c, "underrun in the last group");
+    check_irq_status(32'hE0F, "underrun in the last group");
+    expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear");
+
+    // Stop after an underrun with groups in the pipeline. The address phase
+    // falls first just after the underrun edge, then from 30 to 2 edges
+    // before the last load in steps of 2, so that the stop is taken in
+    // RUNNING, DRAINING or IDLE. The stop leaves the flag set and the lane
+    // at 0.
+    for (int step = 0; step < 16; step++) begin
+      underrun_program(2, 160);
+      must_arm(2, seg_last[2]);
+      settle_and_trigger();
+      p = model.latest(2);
+      if (step == 0) target = p.underrun_edge + 1;
+      else target = p.e0 + FIRST_LOAD - 1 + p.groups - 32 + 2 * step;
+      if (target <= p.underrun_edge) fail("bench plan: stop before the underrun edge");
+      while (core_edge < target) @(posedge clk_core);
+      stop(2, resp);
+      finish_programs(4'h4, $sformatf("stop after an underrun, step %0d", step));
+      check_muted(2, $sformatf("stop after an underrun, step %0d", step));
+      check_irq_status(32'h404, $sformatf("stop after an underrun, step %0d", step));
+      expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear");
+    end
+
+    // the next arm clears the flag and the lane plays again
+    random_program(2, 4, 16384, 24576, 4, 30, 6);
+    play(4'h4, seg_last, "gapless program after a stopped underrun");
+    check_flags(2, "gapless program after a stopped underrun");
+    expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear");
+
+    // Core reset after an underrun: flag and pipeline cleared, lane at 0,
+    // then the channel plays again.
+    underrun_program(1, 200);
+    must_arm(1, seg_last[1]);
+    settle_and_trigger();
+    polls = 0;
+    do begin
+      read_status(1, st);
+      polls++;
+    end while (!st.underrun && polls < 60);
+    if (!st.underrun) fail("underrun flag of channel 1 never seen");
+    if (st.state != 3) fail($sformatf("bench plan: channel 1 in state %0d at the core reset", st.state));
+    check_irq_status(32'h200, "underrun before a core reset");
+    assert_core_reset();
+    #(RESET_MIN);
+    release_core_reset();
+    wait_ready(300);
+    for (int c = 0; c < CHANNELS; c++) check_flags(c, "core reset after an underrun");
+    check_muted(1, "core reset after an underrun");
+    expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear");
+    random_program(1, 4, 8192, 16384, 4, 30, 6);
+    play(4'h2, seg_last, "gapless program after a core reset");
+    check_flags(1, "gapless program after a core reset");
   endtask
 
   // ==========================================================================
@@ -2691,6 +2824,7 @@
     mismatches          = 0;
     words_exact         = 0;
     words_other         = 0;
+    words_muted         = 0;
     crossing_waits_max  = 0;
     watchdog_ns         = 0.0;
     core_checks         = 0;
