diff -ru a/rtl/shr_apb.sv b/rtl/shr_apb.sv
--- a/rtl/shr_apb.sv
+++ b/rtl/shr_apb.sv
@@ -57,10 +57,14 @@
   // The core reset clears this synchronizer at once and its release is seen two edges later. The second
   // synchronizer makes the flag change only on pclk in both directions, because a flag cleared
   // asynchronously could reach the state register and PREADY on different sides of one edge.
+  // The flag is data and resets nothing, so it keeps the synchronizer's stretch with scan_mode high too.
+  // Through the scan bypass, a core reset pulse that fell and rose between two pclk edges never reached
+  // the ready flag, while it set the request mask and reset the core, and the access in flight hung
+  // (design review row S13).
   shr_reset_sync u_core_reset_sync (
     .clk       (pclk),
     .rst_n     (core_rst_n),
-    .scan_mode (scan_mode),
+    .scan_mode (1'b0),
     .rst_n_out (core_released)
   );
 
