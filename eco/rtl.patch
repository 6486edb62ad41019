diff -ruN a/rtl/lane/cal_lane.sv b/rtl/lane/cal_lane.sv
--- a/rtl/lane/cal_lane.sv
+++ b/rtl/lane/cal_lane.sv
@@ -35,6 +35,7 @@
   logic         rst_ring_local;
 
   logic         cfg_freeze;
+  logic         cfg_bypass;
   logic [3:0]   cfg_mu_shift;
   logic [4:0]   cfg_epoch_log2;
   logic [15:0]  epoch_count;
@@ -49,6 +50,7 @@
   logic [63:0]  estimate;
 
   logic [47:0]  corrected;            // edge 7
+  logic [47:0]  sample_late;          // edge 7, input samples for the bypass
   logic [47:0]  corrected_delay;      // edge 8
   logic [63:0]  jitter_sample;        // edge 7
   logic [63:0]  jitter_delay [8:11];
@@ -154,13 +156,20 @@
       .slope        (slope[16 * k +: 16]),
       .estimate     (estimate[16 * k +: 16]),
       .corrected    (corrected[12 * k +: 12]),
+      .sample_late  (sample_late[12 * k +: 12]),
       .jitter_sample(jitter_sample[16 * k +: 16])
     );
   end
 
   // OUTPUT REGISTER
+  // The bypass selects all four samples of a word at once, and only here, so the loop and the estimates
+  // never see it.
   always_ff @(posedge clk_smp) begin
-    out_data <= corrected;
+    if (cfg_bypass) begin
+      out_data <= sample_late;
+    end else begin
+      out_data <= corrected;
+    end
   end
 
   always_ff @(posedge clk_smp) begin
@@ -339,6 +348,7 @@
     .ring_out_valid(ring_out_valid),
     .ring_busy     (ring_busy),
     .cfg_freeze    (cfg_freeze),
+    .cfg_bypass    (cfg_bypass),
     .cfg_mu_shift  (cfg_mu_shift),
     .cfg_epoch_log2(cfg_epoch_log2),
     .st_skew       (est_skew),
diff -ruN a/rtl/lane/lane_correct.sv b/rtl/lane/lane_correct.sv
--- a/rtl/lane/lane_correct.sv
+++ b/rtl/lane/lane_correct.sv
@@ -5,6 +5,7 @@
   input  logic signed [15:0] slope,
   input  logic signed [15:0] estimate,
   output logic signed [11:0] corrected,
+  output logic signed [11:0] sample_late,      // input sample with the latency of corrected
   output logic signed [15:0] jitter_sample     // corrected sample in 1/16 LSB
 );
 
@@ -30,6 +31,8 @@
   end
 
   always_ff @(posedge clk) begin
+    sample_late <= sample_held;
+
     if (rounded > 33'sd2047) begin
       corrected <= 12'sd2047;
     end else if (rounded < -33'sd2048) begin
diff -ruN a/rtl/ring/lane_regs.sv b/rtl/ring/lane_regs.sv
--- a/rtl/ring/lane_regs.sv
+++ b/rtl/ring/lane_regs.sv
@@ -21,6 +21,7 @@
   output logic         exec_wait,
 
   output logic         cfg_freeze,
+  output logic         cfg_bypass,
   output logic [3:0]   cfg_mu_shift,
   output logic [4:0]   cfg_epoch_log2,
   input  logic [63:0]  st_skew,
@@ -46,6 +47,7 @@
   logic [191:0] snapshot_slope_power;
 
   logic         copy_freeze;
+  logic         copy_bypass;
   logic [3:0]   copy_mu_shift;
   logic [4:0]   copy_epoch_log2;
   logic [63:0]  copy_skew;
@@ -66,10 +68,12 @@
   always_ff @(posedge clk_smp) begin
     if (rst_smp) begin
       cfg_freeze <= 1'b0;
+      cfg_bypass <= 1'b0;
       cfg_mu_shift <= RESET_MU_SHIFT;
       cfg_epoch_log2 <= RESET_EPOCH_LOG2;
     end else if (apply && (exec_address == ADDRESS_CONFIG)) begin
       cfg_freeze <= exec_data[0];
+      cfg_bypass <= exec_data[1];
       cfg_mu_shift <= exec_data[7:4];
       cfg_epoch_log2 <= exec_data[12:8];
     end
@@ -107,6 +111,7 @@
   always_ff @(posedge clk_ring) begin
     if (copy_load) begin
       copy_freeze <= cfg_freeze;
+      copy_bypass <= cfg_bypass;
       copy_mu_shift <= cfg_mu_shift;
       copy_epoch_log2 <= cfg_epoch_log2;
       copy_skew <= snapshot_skew;
@@ -142,7 +147,7 @@
     read_data = '0;
     if (decode_address == ADDRESS_CONFIG) begin
       read_copy = 1'b1;
-      read_data = {19'd0, copy_epoch_log2, copy_mu_shift, 3'd0, copy_freeze};
+      read_data = {19'd0, copy_epoch_log2, copy_mu_shift, 2'd0, copy_bypass, copy_freeze};
     end else if (decode_address == ADDRESS_NODE_STATUS) begin
       read_ring = 1'b1;
       read_data = {30'd0, status_reload, status_open};
diff -ruN a/rtl/ring/lane_ring.sv b/rtl/ring/lane_ring.sv
--- a/rtl/ring/lane_ring.sv
+++ b/rtl/ring/lane_ring.sv
@@ -12,6 +12,7 @@
   output logic         ring_busy,
 
   output logic         cfg_freeze,
+  output logic         cfg_bypass,
   output logic [3:0]   cfg_mu_shift,
   output logic [4:0]   cfg_epoch_log2,
   input  logic [63:0]  st_skew,
@@ -85,6 +86,7 @@
     .exec_data     (exec_data),
     .exec_wait     (exec_wait),
     .cfg_freeze    (cfg_freeze),
+    .cfg_bypass    (cfg_bypass),
     .cfg_mu_shift  (cfg_mu_shift),
     .cfg_epoch_log2(cfg_epoch_log2),
     .st_skew       (st_skew),
