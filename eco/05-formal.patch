--- a/tb/formal/mutant_miters.sv
+++ b/tb/formal/mutant_miters.sv
@@ -557,7 +557,8 @@
   input logic         rst_n,
   input logic         start,
   input logic [287:0] totals,
-  input logic [6:0]   window_m1
+  input logic [6:0]   window_m1,
+  input logic         narrow_fit
 );
 
   logic         settled;
@@ -584,6 +585,7 @@
     .start     (start),
     .totals    (totals),
     .window_m1 (window_m1),
+    .narrow_fit (narrow_fit),
     .busy      (busy),
     .done      (done),
     .set_valid (set_valid),
