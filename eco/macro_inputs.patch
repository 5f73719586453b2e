diff -ru a/rtl/shr.sv b/rtl/shr.sv
--- a/rtl/shr.sv
+++ b/rtl/shr.sv
@@ -213,7 +213,8 @@
   // Coarse clock gates
   // Each unit's clock runs while the unit holds work or while its input offers some. A unit only changes
   // state on such a cycle, so gating it elsewhere saves the tree below the unit's fine gates at idle and
-  // partial load.
+  // partial load. The units that drive macro inputs from synchronously reset flops also clock during a core
+  // reset, so that those flops clear.
   shr_clock_gate u_gate_pedestal (
     .clk         (clk_core),
     .enable      (beat_valid | ~unit_idle[1]),
@@ -230,14 +231,14 @@
 
   shr_clock_gate u_gate_ct_write (
     .clk         (clk_core),
-    .enable      (px_valid | cm_valid | bank_release | ~unit_idle[3]),
+    .enable      (px_valid | cm_valid | bank_release | ~unit_idle[3] | ~rst_n),
     .test_enable (scan_en),
     .gated_clk   (clk_ct_write)
   );
 
   shr_clock_gate u_gate_ct_read (
     .clk         (clk_core),
-    .enable      (bank_full | ~unit_idle[4]),
+    .enable      (bank_full | ~unit_idle[4] | ~rst_n),
     .test_enable (scan_en),
     .gated_clk   (clk_ct_read)
   );
@@ -258,28 +259,28 @@
 
   shr_clock_gate u_gate_fit_lane0 (
     .clk         (clk_core),
-    .enable      (fit_start | ~unit_idle[10]),
+    .enable      (fit_start | ~unit_idle[10] | ~rst_n),
     .test_enable (scan_en),
     .gated_clk   (clk_fit_lane[0])
   );
 
   shr_clock_gate u_gate_fit_lane1 (
     .clk         (clk_core),
-    .enable      (fit_start | ~unit_idle[11]),
+    .enable      (fit_start | ~unit_idle[11] | ~rst_n),
     .test_enable (scan_en),
     .gated_clk   (clk_fit_lane[1])
   );
 
   shr_clock_gate u_gate_fit_lane2 (
     .clk         (clk_core),
-    .enable      (fit_start | ~unit_idle[12]),
+    .enable      (fit_start | ~unit_idle[12] | ~rst_n),
     .test_enable (scan_en),
     .gated_clk   (clk_fit_lane[2])
   );
 
   shr_clock_gate u_gate_fit_lane3 (
     .clk         (clk_core),
-    .enable      (fit_start | ~unit_idle[13]),
+    .enable      (fit_start | ~unit_idle[13] | ~rst_n),
     .test_enable (scan_en),
     .gated_clk   (clk_fit_lane[3])
   );
diff -ru a/rtl/shr_ct_read.sv b/rtl/shr_ct_read.sv
--- a/rtl/shr_ct_read.sv
+++ b/rtl/shr_ct_read.sv
@@ -349,7 +349,8 @@
     end
 
     // Read requests
-    always_ff @(posedge clk or negedge rst_n) begin
+    // The selects enable the banks, so their reset is synchronous and they change only at clock edges.
+    always_ff @(posedge clk) begin
         if (!rst_n) begin
             read_select0 <= 1'b0;
             read_select1 <= 1'b0;
diff -ru a/rtl/shr_ct_write.sv b/rtl/shr_ct_write.sv
--- a/rtl/shr_ct_write.sv
+++ b/rtl/shr_ct_write.sv
@@ -228,16 +228,24 @@
   assign cm_pending_next = cm_valid | (cm_pending & !cm_write);
   assign cm_next = cm_pending_next & !sample_next & !threshold_next;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The write flags and the column address drive the banks' inputs, so their reset is synchronous and they
+  // change only at clock edges. A reset between edges would otherwise move a bank's inputs inside its hold time.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       sample_to <= 2'b00;
       threshold_to <= 2'b00;
       cm_to <= 2'b00;
-      cm_pending <= 1'b0;
     end else begin
       sample_to <= {sample_next & event_bank, sample_next & !event_bank};
       threshold_to <= {threshold_next & event_bank, threshold_next & !event_bank};
       cm_to <= {cm_next & cm_bank, cm_next & !cm_bank};
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cm_pending <= 1'b0;
+    end else begin
       cm_pending <= cm_pending_next;
     end
   end
@@ -245,12 +253,16 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       column_step <= 1'b0;
-      column_address <= 9'd0;
     end else begin
       column_step <= sample_write;
-      if (column_step) begin
-        column_address <= (column_address == LAST_COLUMN_ADDRESS) ? 9'd0 : column_address + 9'd1;
-      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      column_address <= 9'd0;
+    end else if (column_step) begin
+      column_address <= (column_address == LAST_COLUMN_ADDRESS) ? 9'd0 : column_address + 9'd1;
     end
   end
 
diff -ru a/rtl/shr_fit_lane.sv b/rtl/shr_fit_lane.sv
--- a/rtl/shr_fit_lane.sv
+++ b/rtl/shr_fit_lane.sv
@@ -59,7 +59,8 @@
   end
 
   // Step counter and template read
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Both drive the template memory's inputs, so their reset is synchronous and they change only at clock edges.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       reading <= 1'b0;
     end else if (fit_start) begin
@@ -69,7 +70,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       step <= '0;
     end else if (fit_start) begin
diff -ru a/rtl/shr_input.sv b/rtl/shr_input.sv
--- a/rtl/shr_input.sv
+++ b/rtl/shr_input.sv
@@ -105,7 +105,8 @@
   assign flags_before = at_first ? 4'd0 : beat_flags;
 
   // Beat towards the pedestal stage
-  always_ff @(posedge clk or negedge rst_n) begin
+  // beat_valid selects the pedestal table, so its reset is synchronous and it changes only at clock edges.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       beat_valid <= 1'b0;
     end else begin
diff -ru a/rtl/shr_regs.sv b/rtl/shr_regs.sv
--- a/rtl/shr_regs.sv
+++ b/rtl/shr_regs.sv
@@ -175,8 +175,8 @@
   always_comb begin
     case (state)
       IDLE:          next_state = accept ? EXECUTE : IDLE;
-      EXECUTE:       next_state = table_allowed ? TABLE_ACCESS : ACKNOWLEDGE;
-      TABLE_ACCESS:  next_state = write ? ACKNOWLEDGE : TABLE_WAIT;
+      EXECUTE:       next_state = table_allowed && !write ? TABLE_ACCESS : ACKNOWLEDGE;
+      TABLE_ACCESS:  next_state = TABLE_WAIT;
       TABLE_WAIT:    next_state = TABLE_CAPTURE;
       TABLE_CAPTURE: next_state = ACKNOWLEDGE;
       default:       next_state = request_seen ? ACKNOWLEDGE : IDLE;
@@ -192,7 +192,8 @@
   end
 
   // The acknowledge crosses into pclk, so it comes straight from a flop. It rises at the edge that completes
-  // the access, also for a table write, so a core reset can never cut a write whose acknowledge was seen.
+  // the access, so a core reset can never cut a write whose acknowledge was seen. For a table write that is
+  // the edge that loads the table request, since the macro then writes at the next edge whatever the reset.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       core_ack <= 1'b0;
@@ -290,7 +291,10 @@
 
   // Table port
   // One request cycle per access. Template writes use the bit mask to write one half of the 48-bit word.
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The request flops drive the macros' inputs and clock gates, so their reset is synchronous and they change
+  // only at clock edges. A write is acknowledged at the edge that loads it, and a core reset after that edge
+  // lets the macro write at the next one.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       ped_table_select <= 1'b0;
       template_table_select <= '0;
