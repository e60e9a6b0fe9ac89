--- a/tests/idle_rules/tce_idle_rules.sv
+++ b/tests/idle_rules/tce_idle_rules.sv
@@ -1,4 +1,4 @@
-// Idle rules of the fit gate and record requests
+// Idle rules of the fit gate, record requests and lock-loss toggle
 
 module tce_idle_rules;
 
@@ -11,15 +11,30 @@
   wire map_grant  = bayeux_tce_tb.dut.u_records.map_grant;
   wire wr_req     = bayeux_tce_tb.dut.u_records.wr_req;
   wire wr_grant   = bayeux_tce_tb.dut.u_records.wr_grant;
+  wire locked     = bayeux_tce_tb.dut.u_ingress.locked;
+  wire ready      = bayeux_tce_tb.dut.sample_ready;
+  wire loss_toggle = bayeux_tce_tb.dut.u_regs.event_toggle[4];
+
+  // Closest two moves of the lock-loss toggle, in clk_sample cycles
+  localparam int TOGGLE_SPACING = 16;
 
   bit armed;
   bit busy_before;
   bit map_grant_before;
   bit wr_grant_before;
+  bit rst_before;
+  bit locked_before;
+  bit ready_before;
+  logic toggle_before;
+  int since_toggle = TOGGLE_SPACING;
   int gate_errors;
   int request_errors;
+  int toggle_errors;
   int fit_starts;
   int grants;
+  int lock_losses;
+  int clean_losses;
+  int toggle_moves;
 
   // Sample between edges, after the registers and their logic have settled
   always @(negedge clk) begin
@@ -36,19 +51,48 @@
       if (request_errors <= 5) $error("wr_req still high in the cycle after wr_grant at %0t", $realtime);
     end
 
+    // Space the moves of the lock-loss toggle, leaving out those that a reset makes
+    if (since_toggle < TOGGLE_SPACING) since_toggle++;
+    if (armed && !rst_before && loss_toggle !== toggle_before) begin
+      toggle_moves++;
+      if (since_toggle < TOGGLE_SPACING) begin
+        toggle_errors++;
+        if (toggle_errors <= 5)
+          $error("lock-loss toggle moved again %0d cycles after its last move at %0t", since_toggle, $realtime);
+      end
+      since_toggle = 0;
+    end
+
     // Count what the rules saw
     if (armed && fit_start) fit_starts++;
     if (armed && (map_grant || wr_grant)) grants++;
+    if (armed && !func_rst && !rst_before && locked_before && !locked) begin
+      lock_losses++;
+      if (ready && ready_before) clean_losses++;
+    end
 
     // Arm once a reset has cleared the random start state
     if (func_rst) armed = 1'b1;
     busy_before = fit_busy;
     map_grant_before = map_grant;
     wr_grant_before = wr_grant;
+    rst_before = func_rst;
+    locked_before = locked;
+    ready_before = ready;
+    toggle_before = loss_toggle;
   end
 
-  final $display("- idle rules: %0d fit starts and %0d grants seen, %0d gate and %0d request errors",
-                 fit_starts, grants, gate_errors, request_errors);
+  // Match the moves to the losses, which also fails a probe that sees nothing
+  // A loss next to a reset may or may not move the toggle, since its receiver is disarmed then.
+  final begin
+    $display("- idle rules: %0d fit starts and %0d grants seen, %0d gate and %0d request errors",
+             fit_starts, grants, gate_errors, request_errors);
+    $display("- idle rules: %0d lock losses (%0d clear of resets) and %0d lock-loss toggle moves seen, %0d spacing errors",
+             lock_losses, clean_losses, toggle_moves, toggle_errors);
+    if (toggle_moves < clean_losses || toggle_moves > lock_losses)
+      $error("lock-loss toggle moved %0d times for %0d lock losses, %0d of them clear of resets",
+             toggle_moves, lock_losses, clean_losses);
+  end
 
 endmodule
 
