diff --git a/rtl/carpo_iqc.sv b/rtl/carpo_iqc.sv
index 6294796..b4c9d27 100644
--- a/rtl/carpo_iqc.sv
+++ b/rtl/carpo_iqc.sv
@@ -148,6 +148,8 @@ module carpo_iqc
 
   // COEFFICIENT BROADCAST
   logic [WINDOW_W-1:0]             window_m1;
+  logic                            narrow_fit;
+  logic                            narrow_fit_sent;
   logic                            set_request;
   logic [COEFS*COEF_W-1:0]         set_coef;
   logic                            set_pending;
@@ -168,12 +170,14 @@ module carpo_iqc
     .block_first    (block_first),
     .block_last     (block_last),
     .window_m1      (window_m1),
+    .narrow_fit     (narrow_fit),
     .set_request    (set_request),
     .set_coef       (set_coef),
     .set_pending    (set_pending),
     .commit_sent    (commit_sent),
     .pending_coef   (pending_coef),
     .window_sent    (window_sent),
+    .narrow_fit_sent (narrow_fit_sent),
     .coef_valid     (coef_valid),
     .coef_index     (coef_index),
     .coef_value     (coef_value),
@@ -218,6 +222,7 @@ module carpo_iqc
     .start     (solve_start),
     .totals    (totals),
     .window_m1 (totals_window),
+    .narrow_fit (narrow_fit_sent),
     .busy      (solver_busy),
     .done      (solver_done),
     .set_valid (solver_set_valid),
@@ -270,6 +275,7 @@ module carpo_iqc
     .read_data        (read_data),
     .packet_error     (packet_error),
     .window_m1        (window_m1),
+    .narrow_fit       (narrow_fit),
     .set_request      (set_request),
     .set_coef         (set_coef),
     .set_pending      (set_pending),
diff --git a/rtl/iqc_broadcast.sv b/rtl/iqc_broadcast.sv
index 486448b..cbce678 100644
--- a/rtl/iqc_broadcast.sv
+++ b/rtl/iqc_broadcast.sv
@@ -10,6 +10,7 @@ module iqc_broadcast
   input  logic                            block_first,
   input  logic                            block_last,
   input  logic [WINDOW_W-1:0]             window_m1,        // CTRL field
+  input  logic                            narrow_fit,       // CTRL field
 
   // new set to send, from a manual COMMIT or the solver
   input  logic                            set_request,
@@ -20,6 +21,7 @@ module iqc_broadcast
   output logic                            commit_sent,      // pulse, a commit left on the last edge
   output logic [COEFS*COEF_W-1:0]         pending_coef,     // the set being sent or committed
   output logic [WINDOW_W-1:0]             window_sent,      // L-1 sent with the last block end
+  output logic                            narrow_fit_sent,  // fit set taken at the last block end
 
   // to the slices
   output logic [SLICES-1:0]               coef_valid,
@@ -115,6 +117,16 @@ module iqc_broadcast
     end
   end
 
+  // The fit set is taken on the edge where L is, and holds for the solve of
+  // the window that this block end closes.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      narrow_fit_sent <= 1'b0;
+    end else if (vector_take && block_last) begin
+      narrow_fit_sent <= narrow_fit;
+    end
+  end
+
   // SLICE STAGE
   // One register a slice beside its south-edge pins, the same depth for all.
   always_ff @(posedge clk) begin
diff --git a/rtl/iqc_regs.sv b/rtl/iqc_regs.sv
index 6c0d869..b3ed5f1 100644
--- a/rtl/iqc_regs.sv
+++ b/rtl/iqc_regs.sv
@@ -17,6 +17,7 @@ module iqc_regs
 
   // control
   output logic [WINDOW_W-1:0]           window_m1,
+  output logic                          narrow_fit,       // skew fit for the 0.6 band
   output logic                          set_request,      // pulse, a new set for the broadcast
   output logic [COEFS*COEF_W-1:0]       set_coef,
 
@@ -66,10 +67,12 @@ module iqc_regs
     if (!rst_n) begin
       adapt_enable <= 1'b1;
       manual_mode <= 1'b0;
+      narrow_fit <= 1'b0;
       window_m1 <= '1;
     end else if (write_enable && write_address == ADDR_CTRL) begin
       adapt_enable <= write_data[0];
       manual_mode <= write_data[1];
+      narrow_fit <= write_data[2];
       window_m1 <= write_data[14:8];
     end
   end
@@ -181,7 +184,7 @@ module iqc_regs
     read_data = '0;
     case (read_address)
       ADDR_ID: read_data = IDCODE;
-      ADDR_CTRL: read_data = {17'd0, window_m1, 6'd0, manual_mode, adapt_enable};
+      ADDR_CTRL: read_data = {17'd0, window_m1, 5'd0, narrow_fit, manual_mode, adapt_enable};
       ADDR_STATUS: read_data = {29'd0, window_full_seen, set_pending, solver_busy};
       ADDR_FLAGS: read_data = {24'd0, flags};
       ADDR_BLOCK_COUNT: read_data = block_count;
diff --git a/rtl/iqc_skew_table_pkg.sv b/rtl/iqc_skew_table_pkg.sv
index 045b8fe..fb85afa 100644
--- a/rtl/iqc_skew_table_pkg.sv
+++ b/rtl/iqc_skew_table_pkg.sv
@@ -51,4 +51,10 @@ package iqc_skew_table_pkg;
   localparam int FIT_CARRIER [4] = '{0, -13, -78, 99};
   localparam int FIT_PHASE_SKEW [4] = '{0, -61, -7, 30};
 
+  // The same for a flat spectrum over 0.6 of the sample rate, selected by CTRL[2].
+  localparam int FIT_NARROW_PHASE [4] = '{72, 51, 1, -24};
+  localparam int FIT_NARROW_CARRIER_SKEW [4] = '{19, -21, -27, 32};
+  localparam int FIT_NARROW_CARRIER [4] = '{0, 30, -114, -42};
+  localparam int FIT_NARROW_PHASE_SKEW [4] = '{0, -46, -78, 3};
+
 endpackage
diff --git a/rtl/iqc_solver.sv b/rtl/iqc_solver.sv
index cddb347..0bab54a 100644
--- a/rtl/iqc_solver.sv
+++ b/rtl/iqc_solver.sv
@@ -8,6 +8,7 @@ module iqc_solver
   input  logic         start,
   input  logic [287:0] totals,
   input  logic [6:0]   window_m1,
+  input  logic         narrow_fit,     // fit weights for the 0.6 band
   output logic         busy,
   output logic         done,
   output logic         set_valid,
@@ -228,14 +229,25 @@ module iqc_solver
       sum_carrier <= '0;
       sum_phase_skew <= '0;
     end else begin
-      half_sum[0] <= 26'(FIT_PHASE[0]) * even[0] + 26'(FIT_PHASE[1]) * even[1];
-      half_sum[1] <= 26'(FIT_PHASE[2]) * even[2] + 26'(FIT_PHASE[3]) * even[3];
-      half_sum[2] <= 26'(FIT_CARRIER_SKEW[0]) * even[0] + 26'(FIT_CARRIER_SKEW[1]) * even[1];
-      half_sum[3] <= 26'(FIT_CARRIER_SKEW[2]) * even[2] + 26'(FIT_CARRIER_SKEW[3]) * even[3];
-      half_sum[4] <= 26'(FIT_CARRIER[0]) * odd[0] + 26'(FIT_CARRIER[1]) * odd[1];
-      half_sum[5] <= 26'(FIT_CARRIER[2]) * odd[2] + 26'(FIT_CARRIER[3]) * odd[3];
-      half_sum[6] <= 26'(FIT_PHASE_SKEW[0]) * odd[0] + 26'(FIT_PHASE_SKEW[1]) * odd[1];
-      half_sum[7] <= 26'(FIT_PHASE_SKEW[2]) * odd[2] + 26'(FIT_PHASE_SKEW[3]) * odd[3];
+      if (narrow_fit) begin
+        half_sum[0] <= 26'(FIT_NARROW_PHASE[0]) * even[0] + 26'(FIT_NARROW_PHASE[1]) * even[1];
+        half_sum[1] <= 26'(FIT_NARROW_PHASE[2]) * even[2] + 26'(FIT_NARROW_PHASE[3]) * even[3];
+        half_sum[2] <= 26'(FIT_NARROW_CARRIER_SKEW[0]) * even[0] + 26'(FIT_NARROW_CARRIER_SKEW[1]) * even[1];
+        half_sum[3] <= 26'(FIT_NARROW_CARRIER_SKEW[2]) * even[2] + 26'(FIT_NARROW_CARRIER_SKEW[3]) * even[3];
+        half_sum[4] <= 26'(FIT_NARROW_CARRIER[0]) * odd[0] + 26'(FIT_NARROW_CARRIER[1]) * odd[1];
+        half_sum[5] <= 26'(FIT_NARROW_CARRIER[2]) * odd[2] + 26'(FIT_NARROW_CARRIER[3]) * odd[3];
+        half_sum[6] <= 26'(FIT_NARROW_PHASE_SKEW[0]) * odd[0] + 26'(FIT_NARROW_PHASE_SKEW[1]) * odd[1];
+        half_sum[7] <= 26'(FIT_NARROW_PHASE_SKEW[2]) * odd[2] + 26'(FIT_NARROW_PHASE_SKEW[3]) * odd[3];
+      end else begin
+        half_sum[0] <= 26'(FIT_PHASE[0]) * even[0] + 26'(FIT_PHASE[1]) * even[1];
+        half_sum[1] <= 26'(FIT_PHASE[2]) * even[2] + 26'(FIT_PHASE[3]) * even[3];
+        half_sum[2] <= 26'(FIT_CARRIER_SKEW[0]) * even[0] + 26'(FIT_CARRIER_SKEW[1]) * even[1];
+        half_sum[3] <= 26'(FIT_CARRIER_SKEW[2]) * even[2] + 26'(FIT_CARRIER_SKEW[3]) * even[3];
+        half_sum[4] <= 26'(FIT_CARRIER[0]) * odd[0] + 26'(FIT_CARRIER[1]) * odd[1];
+        half_sum[5] <= 26'(FIT_CARRIER[2]) * odd[2] + 26'(FIT_CARRIER[3]) * odd[3];
+        half_sum[6] <= 26'(FIT_PHASE_SKEW[0]) * odd[0] + 26'(FIT_PHASE_SKEW[1]) * odd[1];
+        half_sum[7] <= 26'(FIT_PHASE_SKEW[2]) * odd[2] + 26'(FIT_PHASE_SKEW[3]) * odd[3];
+      end
       sum_phase <= half_sum[0] + half_sum[1];
       sum_carrier_skew <= half_sum[2] + half_sum[3];
       sum_carrier <= half_sum[4] + half_sum[5];
