diff -ruN a/tb/inside/oatmeal_decide_check.sv b/tb/inside/oatmeal_decide_check.sv
--- a/tb/inside/oatmeal_decide_check.sv
+++ b/tb/inside/oatmeal_decide_check.sv
@@ -0,0 +1,98 @@
+module oatmeal_decide_check (
+  input logic        clk,
+  input logic        reset,
+  input logic        deciding,
+  input logic        walk,
+  input logic        push,
+  input logic [63:0] push_word,
+  input logic        weighted_only
+);
+
+  logic control = 1'b0;
+  logic used = 1'b0;
+  logic flipped_before = 1'b0;
+  logic flipped;
+  int   since = -1;
+  int   decided = 0;
+  int   written_in = 0;
+  int   written_before = 0;
+  int   failures = 0;
+  bit   armed = 1'b0;
+
+  task automatic complain(input string reason);
+    failures++;
+    if (failures <= 5) begin
+      $display("DECIDE CHECK FAIL %s in %m at %0.3f ns", reason, $realtime);
+    end
+  endtask
+
+  initial begin
+    armed = $test$plusargs("decide_check");
+  end
+
+  // CONTROL.WEIGHTED_ONLY as the interface gives it: loaded at the edge that ends the cycle in
+  // which the core registers accept a CONTROL write, and cleared by the core reset
+  always @(posedge clk) begin
+    if (!armed) begin
+    end else if ($root.oatmeal_tb.rst_n !== 1'b1 || reset !== 1'b0) begin
+      control = 1'b0;
+      since = -1;
+      flipped_before = 1'b0;
+    end else begin
+      if (weighted_only !== control) begin
+        complain($sformatf("WEIGHTED_ONLY is %b at the pool, the writes accepted so far give %b", weighted_only, control));
+      end
+      if (since >= 0) begin
+        since++;
+      end
+      if (since == 1 && walk !== !used) begin
+        complain($sformatf("the second walk %s after a deciding cycle with WEIGHTED_ONLY %b", walk ? "starts" : "is missing", used));
+      end
+      if (since == 2 && used && (push !== 1'b1 || push_word[47:32] !== 16'd0 || push_word[57] !== 1'b1)) begin
+        complain($sformatf("push %b of %h two cycles after a deciding cycle with WEIGHTED_ONLY 1", push, push_word));
+      end
+
+      // a write accepted in the deciding cycle leaves the window with the value before it
+      flipped = $root.oatmeal_tb.dut.u_regs.write_control === 1'b1 && $root.oatmeal_tb.dut.u_regs.reg_wdata[1] !== control;
+      if (deciding === 1'b1) begin
+        decided++;
+        used = control;
+        since = 0;
+        if (flipped) begin
+          written_in++;
+        end
+        if (flipped_before) begin
+          written_before++;
+        end
+      end
+      flipped_before = flipped;
+      if ($root.oatmeal_tb.dut.u_regs.write_control === 1'b1) begin
+        control = $root.oatmeal_tb.dut.u_regs.reg_wdata[1];
+      end
+    end
+  end
+
+  final begin
+    if (armed) begin
+      if (failures == 0 && written_in > 0 && written_before > 0) begin
+        $display("DECIDE CHECK PASS %0d windows decided, %0d with WEIGHTED_ONLY flipped in the deciding cycle, %0d in the cycle before, in %m",
+                 decided, written_in, written_before);
+      end else if (failures == 0) begin
+        $display("DECIDE CHECK FAIL %0d windows decided, %0d with WEIGHTED_ONLY flipped in the deciding cycle, %0d in the cycle before, in %m",
+                 decided, written_in, written_before);
+      end
+    end
+  end
+
+endmodule
+
+// the deciding cycle of a zero-weight window that keeps results, inside the pool
+bind oatmeal_pool oatmeal_decide_check decide_check (
+  .clk           (clk),
+  .reset         (reset),
+  .deciding      (phase == MAGNITUDE && zero && !unit_walk && sum_frames != 8'd0),
+  .walk          (phase == WALK),
+  .push          (push),
+  .push_word     (push_word),
+  .weighted_only (weighted_only)
+);
diff -ruN a/tb/oatmeal_tb.sv b/tb/oatmeal_tb.sv
--- a/tb/oatmeal_tb.sv
+++ b/tb/oatmeal_tb.sv
@@ -213,6 +213,15 @@
   bit programmed_known = 1'b0;
   logic [31:0] programmed_config [34];
 
+  // CONTROL.WEIGHTED_ONLY as the loaded phase asks for it and as last written
+  logic phase_weighted_only = 1'b0;
+  logic control_weighted_only = 1'b0;
+  int window_delays [MAX_SCORES];
+  // a second word that a score may be instead of the expected one
+  logic [63:0] other_scores [$];
+  logic [63:0] score_words [$];
+  longint sweep_write_cycle = 0;
+
   // Bench steps are static methods of a class because Verilator inlines
   // module tasks at every call, which made the build take many minutes.
   class bench;
@@ -402,6 +411,7 @@
 
     static task automatic take_score(input logic [63:0] word);
       logic [63:0] expected;
+      logic [63:0] other;
       scores_received++;
       if (stream_trace)
         $display("oatmeal_tb: clk cycle %0d score %0d %h", cycle, scores_checked, word);
@@ -410,8 +420,11 @@
       if (expected_scores.size() == 0)
         fail($sformatf("score word %h arrived with none expected", word));
       expected = expected_scores.pop_front();
-      if (word !== expected)
-        fail($sformatf("score %0d: expected %h, seen %h (frame %0d)", scores_checked, expected, word, expected[31:0]));
+      other = other_scores.pop_front();
+      if (word !== expected && word !== other)
+        fail($sformatf("score %0d: expected %h%s, seen %h (frame %0d)", scores_checked, expected,
+                       other === expected ? "" : $sformatf(" or %h", other), word, expected[31:0]));
+      score_words.push_back(word);
       scores_checked++;
     endtask
 
@@ -420,6 +433,8 @@
       core_release_cycle = cycle;
       first_take_cycle = -1;
       expected_scores.delete();
+      other_scores.delete();
+      control_weighted_only = 1'b0;
       packet_beat = 0;
       packet_discard = 1'b0;
       queued_since_reset = 0;
@@ -496,12 +511,29 @@
       for (int i = 0; i < score_count; i++)
         if ($isunknown(score_buffer[i]))
           fail($sformatf("%s: score %0d of %0d missing from scores.hex", scenario, i, score_count));
+      read_window_delays(scenario);
       score_next = 0;
       phase_loaded = -1;
     endtask
 
+    static task automatic read_window_delays(input string scenario);
+      logic [31:0] delays [MAX_SCORES];
+      for (int i = 0; i < MAX_SCORES; i++)
+        delays[i] = 'x;
+      if (score_count > 0) begin
+        require_file(case_path(scenario, "window_cycles.hex"));
+        $readmemh(case_path(scenario, "window_cycles.hex"), delays, 0, score_count - 1);
+      end
+      for (int i = 0; i < score_count; i++) begin
+        if ($isunknown(delays[i]))
+          fail($sformatf("%s: window %0d of %0d missing from window_cycles.hex", scenario, i, score_count));
+        window_delays[i] = int'(delays[i]);
+      end
+    endtask
+
     static task automatic load_phase(input int phase);
       string prefix;
+      int control;
       prefix = $sformatf("phase%0d_", phase);
       read_count(case_path(scenario_name, {prefix, "beats.hex"}), beat_count);
       if (beat_count < 1 || beat_count > MAX_BEATS)
@@ -525,6 +557,10 @@
       for (int i = 0; i < beat_count; i++)
         if ($isunknown(stream_buffer[i]))
           fail($sformatf("%s phase %0d: stream line %0d missing", scenario_name, phase, i));
+      read_count(case_path(scenario_name, {prefix, "control.hex"}), control);
+      if (control < 0 || control > 1)
+        fail($sformatf("%s phase %0d: WEIGHTED_ONLY %0d", scenario_name, phase, control));
+      phase_weighted_only = 1'(control);
       phase_loaded = phase;
       check_model_counts(phase);
     endtask
@@ -672,8 +708,12 @@
       programmed_known = 1'b1;
     endtask
 
+    static function automatic logic [31:0] control_word(input bit run);
+      return {30'd0, control_weighted_only, run};
+    endfunction
+
     static task automatic stop_and_wait_idle(input string what);
-      apb_write(ADDRESS_CONTROL, 32'h0);
+      apb_write(ADDRESS_CONTROL, control_word(1'b0));
       wait_status_bit(STATUS_IDLE, 1'b1, longint'(4 * patch_bound), what);
     endtask
 
@@ -681,8 +721,9 @@
       stop_and_wait_idle($sformatf("%s phase %0d load", scenario_name, phase_loaded));
       program_registers();
       load_weights();
+      control_weighted_only = phase_weighted_only;
       if (run)
-        apb_write(ADDRESS_CONTROL, 32'h1);
+        apb_write(ADDRESS_CONTROL, control_word(1'b1));
     endtask
 
     // stream the first beats of the loaded phase and expect their scores
@@ -694,8 +735,10 @@
       count_stream(beats, queued, frame_ends, drops, fourth);
       if (score_next + frame_ends > score_count)
         fail($sformatf("%s: the streams end %0d frames but scores.hex holds %0d", scenario_name, score_next + frame_ends, score_count));
-      for (int i = 0; i < frame_ends; i++)
+      for (int i = 0; i < frame_ends; i++) begin
         expected_scores.push_back(score_buffer[score_next + i]);
+        other_scores.push_back(score_buffer[score_next + i]);
+      end
       score_next += frame_ends;
       for (int i = 0; i < beats; i++)
         beat_queue.push_back(stream_buffer[i]);
@@ -764,12 +807,18 @@
         apb_write(ADDRESS_WINDOW, window_value());
         apb_expect(ADDRESS_WINDOW, window_value() & 32'hFF, $sformatf("%s phase %0d WINDOW while running", scenario_name, phase));
         programmed_config[1] = config_buffer[1];
+        if (phase_weighted_only != control_weighted_only) begin
+          control_weighted_only = phase_weighted_only;
+          apb_write(ADDRESS_CONTROL, control_word(1'b1));
+          apb_expect(ADDRESS_CONTROL, control_word(1'b1), $sformatf("%s phase %0d CONTROL while running", scenario_name,
+                                                                     phase));
+        end
         start_phase_stream(beat_count);
       end else if (check_queue_status) begin
         program_phase(1'b0);
         start_phase_stream(beat_count);
         check_queue_while_stopped($sformatf("%s phase %0d", scenario_name, phase));
-        apb_write(ADDRESS_CONTROL, 32'h1);
+        apb_write(ADDRESS_CONTROL, control_word(1'b1));
       end else begin
         program_phase(1'b1);
         start_phase_stream(beat_count);
@@ -1159,6 +1208,33 @@
       load_scenario("zero_wrap");
       require_zero_means(1'b1);
       run_scenario("zero_wrap", 1'b0, 1'b0);
+
+      // the same windows with WEIGHTED_ONLY set
+      reset_between_scenarios();
+      load_scenario("zero_mean_only");
+      require_weighted_only();
+      run_scenario("zero_mean_only", 1'b0, 1'b0);
+      reset_between_scenarios();
+      load_scenario("zero_wrap_only");
+      require_weighted_only();
+      run_scenario("zero_wrap_only", 1'b0, 1'b0);
+    endtask
+
+    // every phase with the bit set, and a zero-weight window that keeps results
+    static task automatic require_weighted_only();
+      bit found;
+      found = 1'b0;
+      for (int i = 0; i < score_count; i++)
+        if (score_buffer[i][57] && score_buffer[i][55:48] != 8'd0)
+          found = 1'b1;
+      if (!found)
+        fail($sformatf("%s: no expected score is a zero-weight window that keeps results", scenario_name));
+      for (int phase = 0; phase < phase_count; phase++) begin
+        load_phase(phase);
+        if (!phase_weighted_only)
+          fail($sformatf("%s phase %0d: WEIGHTED_ONLY clear", scenario_name, phase));
+      end
+      phase_loaded = -1;
     endtask
 
     // Throughput of the reference network when every window has weights that sum to zero
@@ -1167,6 +1243,9 @@
       longint cycles;
       longint patches;
       longint measured;
+      longint plain_interval [MAX_SCORES];
+      int plain_delay [MAX_SCORES];
+      longint interval;
       int last;
       power_up(1'b0);
       read_columns();
@@ -1182,6 +1261,8 @@
         if (score_phases[i] == last && score_phases[i - 1] == last) begin
           cycles += score_cycles[i] - score_cycles[i - 1];
           patches += longint'(frame_end_patches[i] - frame_end_patches[i - 1]);
+          plain_interval[i] = score_cycles[i] - score_cycles[i - 1];
+          plain_delay[i] = window_delays[i];
         end
       if (patches == 0)
         fail("zero_cycles: too few frames in the last phase to measure the patch cycles");
@@ -1191,6 +1272,33 @@
       $display("FIGURE zero_weight_patch_cycles %0d", measured);
       if (measured > longint'(patch_bound))
         fail($sformatf("zero_cycles: %0d clk cycles a patch with zero-weight windows, limit %0d", measured, patch_bound));
+
+      // With WEIGHTED_ONLY set each window takes no second walk, so it and the next
+      // patch start come as many cycles earlier as the model gives for that walk.
+      reset_between_scenarios();
+      score_cycles.delete();
+      score_phases.delete();
+      load_scenario("zero_reference_only");
+      require_weighted_only();
+      run_scenario("zero_reference_only", 1'b0, 1'b0);
+      cycles = 0;
+      patches = 0;
+      for (int i = 1; i < score_cycles.size(); i++)
+        if (score_phases[i] == last && score_phases[i - 1] == last) begin
+          interval = score_cycles[i] - score_cycles[i - 1];
+          if (plain_interval[i] - interval != longint'(plain_delay[i] - window_delays[i]))
+            fail($sformatf("zero_cycles: window %0d came %0d clk cycles after the one before with WEIGHTED_ONLY clear and %0d with it set; the model gives %0d and %0d cycles of second walk",
+                           i, plain_interval[i], interval, plain_delay[i], window_delays[i]));
+          cycles += interval;
+          patches += longint'(frame_end_patches[i] - frame_end_patches[i - 1]);
+        end
+      if (patches == 0)
+        fail("zero_cycles: too few frames in the last phase to measure the patch cycles with WEIGHTED_ONLY set");
+      measured = (cycles + patches / 2) / patches;
+      $display("oatmeal_tb: zero_cycles with WEIGHTED_ONLY set measured %0d clk cycles over %0d patches", cycles, patches);
+      $display("FIGURE zero_weight_only_patch_cycles %0d", measured);
+      if (measured > longint'(patch_bound))
+        fail($sformatf("zero_cycles: %0d clk cycles a patch with WEIGHTED_ONLY set, limit %0d", measured, patch_bound));
     endtask
 
     static task automatic run_requant();
@@ -1277,9 +1385,9 @@
       waddr_known = 1'b0;
       wdata_lo_known = 1'b0;
 
-      // RUN alone makes IDLE 0
+      // RUN makes IDLE 0; WEIGHTED_ONLY reads back beside it
       apb_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
-      apb_expect(ADDRESS_CONTROL, 32'h1, "CONTROL width");
+      apb_expect(ADDRESS_CONTROL, 32'h3, "CONTROL width");
       apb_read(ADDRESS_STATUS, value);
       if (value[STATUS_IDLE] !== 1'b0 || value[STATUS_BUSY] !== 1'b0)
         fail($sformatf("STATUS %h with RUN set and nothing queued", value));
@@ -1294,8 +1402,17 @@
       apb_expect(ADDRESS_WDATA_LO, 32'h0000_0042, "WDATA_LO with RUN set");
       apb_write(ADDRESS_WINDOW, 32'h0000_0007);
       apb_expect(ADDRESS_WINDOW, 32'h0000_0007, "WINDOW with RUN set");
+      apb_write(ADDRESS_CONTROL, 32'h1);
+      apb_expect(ADDRESS_CONTROL, 32'h1, "CONTROL RUN alone");
       apb_write(ADDRESS_CONTROL, 32'h0);
       wait_status_bit(STATUS_IDLE, 1'b1, 1000, "IDLE after RUN clear");
+
+      // WEIGHTED_ONLY alone leaves the block idle
+      apb_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
+      apb_expect(ADDRESS_CONTROL, 32'h2, "CONTROL WEIGHTED_ONLY alone");
+      apb_expect(ADDRESS_STATUS, 32'h6, "STATUS with WEIGHTED_ONLY alone");
+      apb_write(ADDRESS_CONTROL, 32'h0);
+      apb_expect(ADDRESS_CONTROL, 32'h0, "CONTROL cleared");
     endtask
 
     static task automatic check_while_running(input string what);
@@ -1323,7 +1440,7 @@
         if (cycle - start > 4 * patch_bound)
           fail($sformatf("%s: STATUS %h and no patch started", what, status));
         if (status[STATUS_BUSY] === 1'b1 && status[11:8] >= 4'd2) begin
-          apb_write(ADDRESS_CONTROL, 32'h0);
+          apb_write(ADDRESS_CONTROL, control_word(1'b0));
           apb_read(ADDRESS_STATUS, status);
           apb_read(ADDRESS_PATCHES, patches_before);
           apb_read(ADDRESS_STATUS, status_later);
@@ -1345,7 +1462,7 @@
           if (source_idle() && int'(patches_late) + int'(status_late[11:8]) != queued_since_reset)
             fail($sformatf("%s: %0d patches scored and %0d queued, %0d sent", what, patches_late, status_late[11:8],
                            queued_since_reset));
-          apb_write(ADDRESS_CONTROL, 32'h1);
+          apb_write(ADDRESS_CONTROL, control_word(1'b1));
           if (status[STATUS_BUSY] === 1'b1) begin
             run_clear_tested = 1'b1;
             $display("oatmeal_tb: %s: RUN cleared in mid-patch, STATUS %h after, %0d patches held while stopped", what, status,
@@ -1392,6 +1509,141 @@
       run_scenario("reprogram", 1'b1, 1'b1);
       if (!run_clear_tested)
         fail("apb: no phase had patches enough to clear RUN in mid-patch with one queued");
+
+      // WEIGHTED_ONLY changed between windows with RUN set, then written around the deciding cycle
+      reset_between_scenarios();
+      run_scenario("weighted_switch", 1'b0, 1'b0);
+      reset_between_scenarios();
+      run_weighted_sweep();
+    endtask
+
+    // Frames come in pairs of one zero-weight patch each. After the first frame's last beat
+    // is taken, CONTROL is written with WEIGHTED_ONLY flipped, a little later at each pair,
+    // so the writes reach the core registers before, in and after the cycle in which the
+    // pool reads the bit for that frame's window. The first frame's word must be the old or
+    // the new bit's, with that bit's timing, the writes that reach it must be exactly those
+    // that left the APB setup phase before some cycle, and the second frame has the new bit.
+    static task automatic run_weighted_sweep();
+      logic [63:0] plain [MAX_SCORES];
+      logic [63:0] only [MAX_SCORES];
+      int delay [MAX_SCORES];
+      longint tlast;
+      longint start;
+      longint latency;
+      longint base;
+      longint first_latency;
+      longint offset;
+      longint applied_last;
+      longint kept_first;
+      longint wait_cycles;
+      longint span;
+      longint received;
+      int ended;
+      int pairs;
+      int applied_count;
+      int kept_count;
+      bit old_bit;
+      bit used;
+      logic [63:0] word;
+      load_scenario("zero_sweep_only");
+      for (int i = 0; i < score_count; i++)
+        only[i] = score_buffer[i];
+      load_scenario("zero_sweep");
+      for (int i = 0; i < score_count; i++) begin
+        plain[i] = score_buffer[i];
+        delay[i] = window_delays[i];
+        if (plain[i] === only[i] || delay[i] == 0)
+          fail($sformatf("zero_sweep: window %0d is the same with WEIGHTED_ONLY clear and set", i));
+      end
+      load_phase(0);
+      current_phase = 0;
+      ready_mode = READY_ALWAYS;
+      gap_percent = 0;
+      program_phase(1'b1);
+      if (beat_count != 65 * score_count)
+        fail($sformatf("zero_sweep: %0d beats for %0d frames of one patch", beat_count, score_count));
+      pairs = score_count / 2;
+      base = -1;
+      span = 24;
+      applied_count = 0;
+      kept_count = 0;
+      applied_last = -1;
+      kept_first = -1;
+      for (int pair = 0; pair < pairs; pair++) begin
+        old_bit = control_weighted_only;
+        ended = queued_since_reset;
+        received = scores_received;
+        for (int i = 0; i < 130; i++)
+          beat_queue.push_back(stream_buffer[130 * pair + i]);
+        expected_scores.push_back(old_bit ? only[2 * pair] : plain[2 * pair]);
+        other_scores.push_back((old_bit ^ (pair > 0)) ? only[2 * pair] : plain[2 * pair]);
+        expected_scores.push_back((old_bit ^ (pair > 0)) ? only[2 * pair + 1] : plain[2 * pair + 1]);
+        other_scores.push_back((old_bit ^ (pair > 0)) ? only[2 * pair + 1] : plain[2 * pair + 1]);
+
+        start = cycle;
+        while (queued_since_reset == ended) begin
+          @(posedge clk);
+          if (cycle - start > 1000)
+            fail($sformatf("zero_sweep pair %0d: the first frame was not taken", pair));
+        end
+        tlast = packet_end_cycles[packet_end_cycles.size() - 1];
+        if (pair > 0) begin
+          // the writes start 24 to 5 clk cycles before the latency of the first pair's word,
+          // which falls a few cycles after the deciding cycle
+          wait_cycles = first_latency - span + longint'((pair - 1) * (span - 5) / (pairs - 1));
+          if (wait_cycles > 0)
+            clk_cycles(int'(wait_cycles));
+          fork
+            begin
+              @(apb_setup_event);
+              @(posedge pclk);
+              @(posedge clk);
+              sweep_write_cycle = cycle;
+            end
+          join_none
+          control_weighted_only = !old_bit;
+          apb_write(ADDRESS_CONTROL, control_word(1'b1));
+        end
+
+        start = cycle;
+        while (scores_received < received + 2) begin
+          @(posedge clk);
+          if (cycle - start > 4000)
+            fail($sformatf("zero_sweep pair %0d: %0d of two scores", pair, scores_received - received));
+        end
+        word = score_words[score_words.size() - 2];
+        used = word === only[2 * pair];
+        latency = score_cycles[score_cycles.size() - 2] - tlast - (used ? 0 : longint'(delay[2 * pair]));
+        // the first window after the reset walks one entry fewer, so it only places the sweep
+        if (pair == 0)
+          first_latency = latency;
+        else if (base < 0)
+          base = latency;
+        else if (latency != base)
+          fail($sformatf("zero_sweep pair %0d: with WEIGHTED_ONLY %0d the word came %0d clk cycles after the last beat, the model gives %0d",
+                         pair, used, latency + (used ? 0 : longint'(delay[2 * pair])), base + (used ? 0 : longint'(delay[2 * pair]))));
+        if (pair > 0) begin
+          offset = sweep_write_cycle - tlast;
+          if (used != old_bit) begin
+            applied_count++;
+            if (applied_last < 0 || offset > applied_last)
+              applied_last = offset;
+          end else begin
+            kept_count++;
+            if (kept_first < 0 || offset < kept_first)
+              kept_first = offset;
+          end
+        end
+      end
+      if (applied_count == 0 || kept_count == 0)
+        fail($sformatf("zero_sweep: %0d writes applied to their window and %0d to the next only; the sweep missed the deciding cycle",
+                       applied_count, kept_count));
+      if (applied_last >= kept_first)
+        fail($sformatf("zero_sweep: a write set up %0d clk cycles after the last beat applied to its window, one set up %0d cycles after did not",
+                       applied_last, kept_first));
+      $display("oatmeal_tb: zero_sweep: %0d writes set up up to %0d clk cycles after the first frame's last beat applied to its window, %0d from %0d cycles on to the next window only; its word comes %0d cycles after that beat with WEIGHTED_ONLY set",
+               applied_count, applied_last, kept_count, kept_first, base);
+      check_counters("zero_sweep");
     endtask
 
     // background traffic on apb while a reset is placed
@@ -1489,7 +1741,8 @@
 
     // The source is not reset with the core: the rest of a cut packet follows
     // the reset and is dropped, and the scenario starts again behind it.
-    static task automatic reset_in_traffic(input bit both, input bit minimum, input int kind, input string what);
+    static task automatic reset_in_traffic(input bit both, input bit minimum, input int kind, input string what,
+                                           input bit first_control, input string after);
       logic [31:0] data;
       logic [31:0] value;
       logic error;
@@ -1518,21 +1771,32 @@
         set_apb_reset(1'b1);
       core_released();
 
+      // the same stream, with the words that the bit left by the reset gives
+      if (after != "") begin
+        load_scenario(after);
+        load_phase(0);
+      end
+
       // beat and access in the first cycle
       remainder = !source_idle();
       score_next = 0;
       current_phase = 0;
       if (!remainder)
         start_phase_stream(beat_count);
-      value = 32'(random_range(2, 254));
-      apb_transfer(1'b1, ADDRESS_WINDOW, value, data, error, aborted);
+      value = first_control ? 32'h2 : 32'(random_range(2, 254));
+      apb_transfer(1'b1, first_control ? ADDRESS_CONTROL : ADDRESS_WINDOW, value, data, error, aborted);
       if (aborted)
         fail($sformatf("%s: first write after reset was cut", what));
       check_first_beat(what);
       wait_side_tasks();
       pclk_cycles(8);
-      apb_expect(ADDRESS_WINDOW, error ? 32'h1 : value, {what, " WINDOW after the first write"});
-      apb_expect(ADDRESS_CONTROL, 32'h0, {what, " CONTROL"});
+      if (first_control) begin
+        apb_expect(ADDRESS_WINDOW, 32'h1, {what, " WINDOW"});
+        apb_expect(ADDRESS_CONTROL, error ? 32'h0 : value, {what, " CONTROL after the first write"});
+      end else begin
+        apb_expect(ADDRESS_WINDOW, error ? 32'h1 : value, {what, " WINDOW after the first write"});
+        apb_expect(ADDRESS_CONTROL, 32'h0, {what, " CONTROL"});
+      end
       apb_expect(ADDRESS_LAYERS, 32'h1, {what, " LAYERS"});
       apb_expect(ADDRESS_PATCHES, 32'h0, {what, " PATCHES"});
       apb_expect(ADDRESS_SCORES, 32'h0, {what, " SCORES"});
@@ -1554,7 +1818,23 @@
       // reprogram, relying on the weight memory kept through the reset
       program_registers();
       load_weights();
-      apb_write(ADDRESS_CONTROL, 32'h1);
+      control_weighted_only = phase_weighted_only;
+      apb_write(ADDRESS_CONTROL, control_word(1'b1));
+    endtask
+
+    // Traffic with WEIGHTED_ONLY set and a core reset alone in it. The reset clears the
+    // bit, CONTROL is the first write after it, and the stream then runs again with RUN
+    // alone written, so its zero-weight windows take the unweighted mean.
+    static task automatic weighted_only_reset(input bit minimum, input string what);
+      load_scenario("zero_mean_only");
+      load_phase(0);
+      current_phase = 0;
+      program_phase(1'b1);
+      start_phase_stream(beat_count);
+      wait_next_score({what, " before the reset"});
+      apb_expect(ADDRESS_CONTROL, 32'h3, {what, " CONTROL before the reset"});
+      reset_in_traffic(1'b0, minimum, 0, what, 1'b1, "zero_mean");
+      finish_scenario({what, ", zero_mean after it"});
     endtask
 
     static task automatic wait_next_score(input string what);
@@ -1594,7 +1874,7 @@
       current_phase = 0;
       program_phase(1'b1);
       start_phase_stream(beat_count);
-      reset_in_traffic(1'b0, 1'b0, 0, "core reset 0");
+      reset_in_traffic(1'b0, 1'b0, 0, "core reset 0", 1'b0, "");
       finish_scenario("stalls after a core reset");
       load_scenario("reset_traffic");
       load_phase(0);
@@ -1604,9 +1884,10 @@
       for (int i = 1; i < 3; i++) begin
         if (i != 1)
           wait_next_score($sformatf("core reset %0d", i));
-        reset_in_traffic(1'b0, 1'b0, i == 1, $sformatf("core reset %0d", i));
+        reset_in_traffic(1'b0, 1'b0, i == 1, $sformatf("core reset %0d", i), 1'b0, "");
       end
       finish_scenario("reset_traffic after core resets");
+      weighted_only_reset(1'b0, "core reset with WEIGHTED_ONLY set");
     endtask
 
     static task automatic run_both_reset();
@@ -1623,7 +1904,7 @@
       for (int i = 0; i < 2; i++) begin
         if (i != 0)
           wait_next_score($sformatf("both resets %0d", i));
-        reset_in_traffic(1'b1, 1'b1, i == 0, $sformatf("both resets %0d", i));
+        reset_in_traffic(1'b1, 1'b1, i == 0, $sformatf("both resets %0d", i), 1'b0, "");
       end
       finish_scenario("reset_traffic after both resets");
     endtask
@@ -1685,7 +1966,7 @@
         apb_expect(ADDRESS_LAYERS, layers, $sformatf("apb reset %0d: LAYERS", i));
         apb_expect(ADDRESS_WINDOW, window, $sformatf("apb reset %0d: WINDOW", i));
         apb_expect(ADDRESS_DESCRIPTOR + 16'd8, descriptor, $sformatf("apb reset %0d: descriptor", i));
-        apb_expect(ADDRESS_CONTROL, 32'h1, $sformatf("apb reset %0d: CONTROL", i));
+        apb_expect(ADDRESS_CONTROL, control_word(1'b1), $sformatf("apb reset %0d: CONTROL", i));
       end
       wait_traffic_done("reset_traffic phase 0 with apb resets");
 
@@ -1762,6 +2043,8 @@
       forget_weight(0);
       waddr_known = 1'b0;
       wdata_lo_known = 1'b0;
+      control_weighted_only = 1'b1;
+      apb_write(ADDRESS_CONTROL, control_word(1'b0));
       fork
         begin
           logic [31:0] read_value;
@@ -1798,6 +2081,16 @@
         apb_read(ADDRESS_WADDR, data);
         if (read ? data !== 32'(address + 1) : (data !== 32'(address + 1) && data !== 32'(address + 2)))
           fail($sformatf("%s: WADDR %0d after commits from %0d", what, data, address));
+        apb_expect(ADDRESS_CONTROL, 32'h2, {what, " CONTROL"});
+      end else if (index % 4 >= 2) begin
+        apb_transfer(1'b1, ADDRESS_CONTROL, 32'h2, data, error, aborted);
+        if (aborted)
+          fail($sformatf("%s: first write after reset was cut", what));
+        pclk_cycles(8);
+        apb_expect(ADDRESS_CONTROL, error ? 32'h0 : 32'h2, {what, " CONTROL after the first write"});
+        apb_expect(ADDRESS_WINDOW, 32'h1, {what, " WINDOW"});
+        apb_expect(ADDRESS_WADDR, 32'h0, {what, " WADDR"});
+        control_weighted_only = !error;
       end else begin
         value = 32'(random_range(2, 254));
         apb_transfer(1'b1, ADDRESS_WINDOW, value, data, error, aborted);
@@ -1806,6 +2099,7 @@
         pclk_cycles(8);
         apb_expect(ADDRESS_WINDOW, error ? 32'h1 : value, {what, " WINDOW after the first write"});
         apb_expect(ADDRESS_WADDR, 32'h0, {what, " WADDR"});
+        apb_expect(ADDRESS_CONTROL, 32'h0, {what, " CONTROL"});
       end
       wait_side_tasks();
     endtask
@@ -1846,6 +2140,7 @@
       score_next = 0;
       start_phase_stream(beat_count);
       finish_scenario("reset_traffic after the sweep");
+      weighted_only_reset(1'b1, "core reset of the minimum length with WEIGHTED_ONLY set");
     endtask
 
     // a header with LAST_IN_FRAME clear, then random pixels, patch_tlast on the last beat
