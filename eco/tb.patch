diff -ruN a/tb/oatmeal_tb.sv b/tb/oatmeal_tb.sv
--- a/tb/oatmeal_tb.sv
+++ b/tb/oatmeal_tb.sv
@@ -33,11 +33,13 @@
 
   // options
   string test_name = "workload";
-  string cases_root = "tests/cases";
+  // the patched copy's bench reads the cases that the patched model writes beside it
+  string cases_root = "build/eco1/src/tests/cases";
   int unsigned seed = 1;
   real period_ns = 0.6734;
   longint watchdog_ns = 0;
   bit apb_trace = 1'b0;
+  bit stream_trace = 1'b0;
 
   // ports
   logic         clk = 1'b0;
@@ -360,6 +362,8 @@
       if (beat[128]) begin
         if (packet_beat == 65 && !packet_discard) begin
           queued_since_reset++;
+          if (stream_trace)
+            $display("oatmeal_tb: clk cycle %0d packet %0d queued", cycle, queued_since_reset);
           packet_end_cycles.push_back(cycle);
           packet_end_pressured.push_back(source_saw_backpressure);
           if (packet_header[40]) begin
@@ -399,6 +403,8 @@
     static task automatic take_score(input logic [63:0] word);
       logic [63:0] expected;
       scores_received++;
+      if (stream_trace)
+        $display("oatmeal_tb: clk cycle %0d score %0d %h", cycle, scores_checked, word);
       score_cycles.push_back(cycle);
       score_phases.push_back(current_phase);
       if (expected_scores.size() == 0)
@@ -1119,6 +1125,74 @@
       run_scenario("zero_weight", 1'b0, 1'b0);
     endtask
 
+    // the data must hold a zero-weight window with a mean, and where asked one with nothing kept
+    static task automatic require_zero_means(input bit nothing_kept);
+      bit mean_found;
+      bit empty_found;
+      mean_found = 1'b0;
+      empty_found = 1'b0;
+      for (int i = 0; i < score_count; i++) begin
+        if (score_buffer[i][57] && score_buffer[i][55:48] != 8'd0 && score_buffer[i][47:32] != 16'd0)
+          mean_found = 1'b1;
+        if (score_buffer[i][57] && score_buffer[i][55:48] == 8'd0)
+          empty_found = 1'b1;
+      end
+      if (!mean_found)
+        fail($sformatf("%s: no expected score is a zero-weight mean, so the case is not exercised", scenario_name));
+      if (nothing_kept && !empty_found)
+        fail($sformatf("%s: no expected score has FRAMES 0, so the case is not exercised", scenario_name));
+    endtask
+
+    // Zero-weight windows after a reset and after the ring wraps, with the score stream
+    // stalling in the first scenario.
+    static task automatic run_zero_mean();
+      power_up(1'b0);
+      read_columns();
+      ready_mode = READY_RANDOM;
+      ready_percent = 60;
+      gap_percent = 20;
+      gap_max = 4;
+      load_scenario("zero_mean");
+      require_zero_means(1'b0);
+      run_scenario("zero_mean", 1'b0, 1'b0);
+      reset_between_scenarios();
+      load_scenario("zero_wrap");
+      require_zero_means(1'b1);
+      run_scenario("zero_wrap", 1'b0, 1'b0);
+    endtask
+
+    // Throughput of the reference network when every window has weights that sum to zero
+    // and walks a nearly full ring, measured as in the workload over the last phase.
+    static task automatic run_zero_cycles();
+      longint cycles;
+      longint patches;
+      longint measured;
+      int last;
+      power_up(1'b0);
+      read_columns();
+      ready_mode = READY_ALWAYS;
+      gap_percent = 0;
+      load_scenario("zero_reference");
+      require_zero_means(1'b0);
+      run_scenario("zero_reference", 1'b0, 1'b0);
+      last = phase_count - 1;
+      cycles = 0;
+      patches = 0;
+      for (int i = 1; i < score_cycles.size(); i++)
+        if (score_phases[i] == last && score_phases[i - 1] == last) begin
+          cycles += score_cycles[i] - score_cycles[i - 1];
+          patches += longint'(frame_end_patches[i] - frame_end_patches[i - 1]);
+        end
+      if (patches == 0)
+        fail("zero_cycles: too few frames in the last phase to measure the patch cycles");
+      measured = (cycles + patches / 2) / patches;
+      $display("oatmeal_tb: zero_cycles measured %0d clk cycles over %0d patches, %0d a patch by the schedule without windows",
+               cycles, patches, schedule_patch_cycles());
+      $display("FIGURE zero_weight_patch_cycles %0d", measured);
+      if (measured > longint'(patch_bound))
+        fail($sformatf("zero_cycles: %0d clk cycles a patch with zero-weight windows, limit %0d", measured, patch_bound));
+    endtask
+
     static task automatic run_requant();
       power_up(1'b0);
       read_columns();
@@ -2054,6 +2128,7 @@
     if ($value$plusargs("period_ns=%f", period_ns)) begin
     end
     apb_trace = $test$plusargs("apb_trace");
+    stream_trace = $test$plusargs("stream_trace");
     // Every run ends within about a third of this at three columns, the slowest size.
     if (!$value$plusargs("watchdog_ns=%d", watchdog_ns))
       watchdog_ns = 600_000;
@@ -2078,6 +2153,8 @@
       "both_reset": bench::run_both_reset();
       "reset_sweep": bench::run_reset_sweep();
       "scan_reset": bench::run_scan_reset();
+      "zero_mean": bench::run_zero_mean();
+      "zero_cycles": bench::run_zero_cycles();
       default: bench::fail($sformatf("unknown test %s", test_name));
     endcase
     bench::clk_cycles(20);
