--- a/rtl/oatmeal_pool.sv
+++ b/rtl/oatmeal_pool.sv
@@ -11,6 +11,7 @@
   input  logic        patch_last,
 
   input  logic [7:0]  window,
+  input  logic        weighted_only,
 
   output logic [63:0] score_tdata,
   output logic        score_tvalid,
@@ -372,8 +373,9 @@
 
   assign dividing = phase != IDLE && phase != WALK;
 
-  // the second walk starts when the first one kept entries whose weights sum to zero
-  assign restart = phase == MAGNITUDE && zero && !unit_walk && sum_frames != 8'd0;
+  // the second walk starts when the first one kept entries whose weights sum to zero, unless
+  // CONTROL.WEIGHTED_ONLY asks for release 1.1's score, read in this cycle
+  assign restart = phase == MAGNITUDE && zero && !unit_walk && sum_frames != 8'd0 && !weighted_only;
 
   oatmeal_clock_gate u_divide_gate (
     .clk         (clk),
--- a/rtl/oatmeal_regs.sv
+++ b/rtl/oatmeal_regs.sv
@@ -14,6 +14,7 @@
   output logic          reg_error,
 
   output logic          run,
+  output logic          weighted_only,
   output logic [3:0]    layers,
   output logic [1023:0] descriptors,
   output logic [7:0]    window,
@@ -110,7 +111,7 @@
     end else begin
       case (register_number)
         4'd0: read_value = IDENTITY;
-        4'd1: read_value = {31'd0, run};
+        4'd1: read_value = {30'd0, weighted_only, run};
         4'd2: read_value = status;
         4'd3: read_value = {24'd0, window};
         4'd4: read_value = {28'd0, layers};
@@ -141,6 +142,7 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       run <= 1'b0;
+      weighted_only <= 1'b0;
       window <= 8'd1;
       layers <= 4'd1;
       waddr <= '0;
@@ -150,6 +152,7 @@
       host_write <= commit;
       if (write_control) begin
         run <= reg_wdata[0];
+        weighted_only <= reg_wdata[1];
       end
       if (write_window) begin
         window <= reg_wdata[7:0];
--- a/rtl/oatmeal_vqa.sv
+++ b/rtl/oatmeal_vqa.sv
@@ -61,6 +61,7 @@
   logic         drop_pulse;
 
   logic          run;
+  logic          weighted_only;
   logic [3:0]    layers;
   logic [1023:0] descriptors;
   logic          busy;
@@ -390,6 +391,7 @@
     .patch_index  (patch_index),
     .patch_last   (patch_last),
     .window       (window),
+    .weighted_only (weighted_only),
     .score_tdata  (score_tdata),
     .score_tvalid (score_tvalid),
     .score_tready (score_tready),
@@ -436,6 +438,7 @@
     .reg_rdata    (reg_rdata),
     .reg_error    (reg_error),
     .run          (run),
+    .weighted_only (weighted_only),
     .layers       (layers),
     .descriptors  (descriptors),
     .window       (window),
