--- a/tests/idle_rules/tce_idle_rules.sv
+++ b/tests/idle_rules/tce_idle_rules.sv
@@ -1,4 +1,4 @@
-// Idle rules of the fit gate, record requests and lock-loss toggle
+// Idle rules of the fit gate, record requests, lock-loss toggle and mute
 
 module tce_idle_rules;
 
@@ -14,6 +14,9 @@
   wire locked     = bayeux_tce_tb.dut.u_ingress.locked;
   wire ready      = bayeux_tce_tb.dut.sample_ready;
   wire loss_toggle = bayeux_tce_tb.dut.u_regs.event_toggle[4];
+  wire mute       = bayeux_tce_tb.dut.cfg_ted_mute;
+  wire [12:0] corridor = {bayeux_tce_tb.dut.ted_mid2_valid, bayeux_tce_tb.dut.ted_mid2_error};
+  wire [12:0] pins = {bayeux_tce_tb.dut.ted_valid, bayeux_tce_tb.dut.ted_error};
 
   // Closest two moves of the lock-loss toggle, in clk_sample cycles
   localparam int TOGGLE_SPACING = 16;
@@ -26,6 +29,8 @@
   bit locked_before;
   bit ready_before;
   logic toggle_before;
+  bit mute_before;
+  logic [12:0] corridor_before;
   int since_toggle = TOGGLE_SPACING;
   int gate_errors;
   int request_errors;
@@ -35,6 +40,10 @@
   int lock_losses;
   int clean_losses;
   int toggle_moves;
+  int mute_errors;
+  int mute_commits;
+  int commits_shown;
+  int muted_errors;
 
   // Sample between edges, after the registers and their logic have settled
   always @(negedge clk) begin
@@ -63,6 +72,18 @@
       since_toggle = 0;
     end
 
+    // Load the east pins from the corridor's last stage, zero where mute held in the cycle before
+    // A commit of mute therefore changes the pins from the cycle after it on.
+    if (armed && !rst_before && pins !== (mute_before ? 13'd0 : corridor_before)) begin
+      mute_errors++;
+      if (mute_errors <= 5)
+        $error("east pins 0x%04h after corridor 0x%04h with mute %0d at %0t", pins, corridor_before, mute_before,
+               $realtime);
+    end
+    if (armed && !rst_before && mute !== mute_before) mute_commits++;
+    if (armed && !rst_before && mute_before && corridor_before[12]) muted_errors++;
+    if (armed && !rst_before && mute_before !== mute && corridor[12]) commits_shown++;
+
     // Count what the rules saw
     if (armed && fit_start) fit_starts++;
     if (armed && (map_grant || wr_grant)) grants++;
@@ -80,6 +101,8 @@
     locked_before = locked;
     ready_before = ready;
     toggle_before = loss_toggle;
+    mute_before = mute;
+    corridor_before = corridor;
   end
 
   // Match the moves to the losses, which also fails a probe that sees nothing
@@ -89,6 +112,8 @@
              fit_starts, grants, gate_errors, request_errors);
     $display("- idle rules: %0d lock losses (%0d clear of resets) and %0d lock-loss toggle moves seen, %0d spacing errors",
              lock_losses, clean_losses, toggle_moves, toggle_errors);
+    $display("- idle rules: %0d mute commits, %0d of them with an error due on the pins in the next cycle, %0d errors muted, %0d east-pin errors",
+             mute_commits, commits_shown, muted_errors, mute_errors);
     if (toggle_moves < clean_losses || toggle_moves > lock_losses)
       $error("lock-loss toggle moved %0d times for %0d lock losses, %0d of them clear of resets",
              toggle_moves, lock_losses, clean_losses);
