diff -ru a/rtl/shr_apb.sv b/rtl/shr_apb.sv
--- a/rtl/shr_apb.sv
+++ b/rtl/shr_apb.sv
@@ -2,7 +2,8 @@
 // synchronized acknowledge comes back; the request drops with the response, and the next one waits until the
 // acknowledge is seen low. Address and write data sit in registers without reset, so a presetn pulse never
 // changes what the core uses. A core-ready flag turns every access into PSLVERR while the core is in reset,
-// and the request is hidden from the core from the start of a core reset until that flag has caught up.
+// and the request is hidden from the core from the start of a core reset until that flag has caught up. Both
+// follow one signal, so any core reset that reaches one reaches the other.
 
 module shr_apb (
   input  logic        pclk,
@@ -32,6 +33,8 @@
   logic request_active;
   logic core_lost;
   logic core_lost_rst_n;
+  logic core_reset_seen;
+  logic core_lost_seen;
   logic core_released;
   logic core_ready;
   logic ack_seen;
@@ -54,16 +57,29 @@
     .rst_n_out (apb_rst_n)
   );
 
-  // The core reset clears this synchronizer at once and its release is seen two edges later. The second
-  // synchronizer makes the flag change only on pclk in both directions, because a flag cleared
+  // The core reset clears these synchronizers at once and its release is seen two edges later. The ready
+  // flag's synchronizer makes the flag change only on pclk in both directions, because a flag cleared
   // asynchronously could reach the state register and PREADY on different sides of one edge.
+  // The release is data, so it keeps the two-edge stretch with scan_mode high too. Through the scan bypass,
+  // a core reset pulse between two pclk edges never reached the ready flag while it set the request mask and
+  // reset the core, and the access in flight hung (design review row S13). The release joins both
+  // synchronizers, because a runt reset may clear the flops of one and not of the other.
   shr_reset_sync u_core_reset_sync (
     .clk       (pclk),
     .rst_n     (core_rst_n),
-    .scan_mode (scan_mode),
-    .rst_n_out (core_released)
+    .scan_mode (1'b0),
+    .rst_n_out (core_reset_seen)
+  );
+
+  shr_reset_sync u_core_lost_sync (
+    .clk       (pclk),
+    .rst_n     (core_rst_n),
+    .scan_mode (1'b0),
+    .rst_n_out (core_lost_seen)
   );
 
+  assign core_released = core_reset_seen & core_lost_seen;
+
   shr_sync u_core_ready_sync (
     .clk   (pclk),
     .rst_n (apb_rst_n),
@@ -114,13 +130,10 @@
   // the core reset and clears the request that the core sees until the ready flag is seen low, at which edge
   // any access in flight is refused. It must not also wait for that refusal: after a reset pulse too short
   // for the ready flag's first stage, the flag is low for one edge only, and the mask would then stay set
-  // and hang every later access. It feeds no other decision here, so it cannot split one.
-  shr_reset_sync u_core_lost_sync (
-    .clk       (pclk),
-    .rst_n     (core_rst_n),
-    .scan_mode (scan_mode),
-    .rst_n_out (core_lost_rst_n)
-  );
+  // and hang every later access. It feeds no other decision here, so it cannot split one. The mask is set
+  // by the same release that the ready flag samples. In scan mode its set pin takes the port, as every reset
+  // pin does, so there a runt reset can still set the mask alone.
+  assign core_lost_rst_n = scan_mode ? core_rst_n : core_released;
 
   always_ff @(posedge pclk or negedge core_lost_rst_n) begin
     if (!core_lost_rst_n) begin
