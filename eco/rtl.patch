--- a/rtl/oatmeal_pool.sv
+++ b/rtl/oatmeal_pool.sv
@@ -79,6 +79,7 @@
   logic [31:0] entry_distance;
   logic [23:0] entry_product;
   logic [7:0]  entry_weight;
+  logic [7:0]  walk_weight;
 
   logic        check_valid;
   logic        check_first;
@@ -113,6 +114,10 @@
   logic        fits;
   logic [15:0] score;
 
+  // a window whose weights sum to zero is walked a second time with every weight taken as 1
+  logic        restart;
+  logic        unit_walk;
+
   // score queue and stream
   logic        push;
   logic        pop;
@@ -193,7 +198,7 @@
       read_valid_pipe <= '0;
     end else begin
       read_valid_pipe <= {read_valid_pipe[0], issuing & ~stop};
-      if (result_valid & result_last) begin
+      if ((result_valid & result_last) | restart) begin
         issuing <= 1'b1;
       end else if (stop || issue_remaining == 8'd1) begin
         issuing <= 1'b0;
@@ -207,6 +212,10 @@
     if (result_valid) begin
       issue_address <= write_pointer;
       issue_remaining <= (held_count == 8'd128) ? held_count : held_count + 8'd1;
+    end else if (restart) begin
+      // the newest entry and the held count, as the first walk started
+      issue_address <= write_pointer - 7'd1;
+      issue_remaining <= held_count;
     end else if (issuing) begin
       issue_address <= issue_address - 7'd1;
       issue_remaining <= issue_remaining - 8'd1;
@@ -232,14 +241,17 @@
     .gated_clock (entry_clock)
   );
 
+  // every kept entry of a window walked again has weight 0, so setting the low bit takes its weight as 1
+  assign walk_weight = {ring_read_data[63:57], ring_read_data[56] | unit_walk};
+
   always_ff @(posedge entry_clock) begin
     previous_frame <= ring_read_data[31:0];
     entry_first <= read_first_pipe[1];
     entry_oldest <= read_oldest_pipe[1];
     entry_same_group <= ring_read_data[31:0] == previous_frame;
     entry_distance <= window_frame - ring_read_data[31:0];
-    entry_product <= 24'($signed(ring_read_data[55:40]) * $signed({1'b0, ring_read_data[63:56]}));
-    entry_weight <= ring_read_data[63:56];
+    entry_product <= 24'($signed(ring_read_data[55:40]) * $signed({1'b0, walk_weight}));
+    entry_weight <= walk_weight;
   end
 
   // window check stage
@@ -323,7 +335,14 @@
         end
         SUM: phase <= NUMERATOR;
         NUMERATOR: phase <= MAGNITUDE;
-        MAGNITUDE: phase <= zero ? ROUND : DIVIDE;
+        MAGNITUDE: begin
+          if (restart) begin
+            phase <= WALK;
+            collecting <= 1'b1;
+          end else begin
+            phase <= zero ? ROUND : DIVIDE;
+          end
+        end
         DIVIDE: begin
           if (step == 4'd15) begin
             phase <= ROUND;
@@ -353,6 +372,9 @@
 
   assign dividing = phase != IDLE && phase != WALK;
 
+  // the second walk starts when the first one kept entries whose weights sum to zero
+  assign restart = phase == MAGNITUDE && zero && !unit_walk && sum_frames != 8'd0;
+
   oatmeal_clock_gate u_divide_gate (
     .clk         (clk),
     .enable      (dividing),
@@ -392,9 +414,20 @@
     endcase
   end
 
+  always_ff @(posedge divide_clock) begin
+    if (reset) begin
+      unit_walk <= 1'b0;
+    end else if (restart) begin
+      unit_walk <= 1'b1;
+    end else if (phase == PUSH) begin
+      unit_walk <= 1'b0;
+    end
+  end
+
   // score queue, three entries behind the output register
   assign push = phase == PUSH;
-  assign push_word = {zero, cut, sum_frames, zero ? 16'd0 : score, window_frame};
+  // ZERO stays set on the unweighted mean of the second walk
+  assign push_word = {zero | unit_walk, cut, sum_frames, zero ? 16'd0 : score, window_frame};
 
   for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
     logic word_clock;
