--- a/tb/bayeux_tce_tb.sv
+++ b/tb/bayeux_tce_tb.sv
@@ -26,6 +26,10 @@
   localparam int BIST_BOUND       = 3000;
   localparam int VIRUS_WINDOW_MIN = 2048;
   localparam int FAIL_LIMIT       = 40;
+  localparam real RAISE_BEFORE    = 6.0;
+  localparam real FABRIC_LOST     = 4.0;
+  localparam real FABRIC_RAISE    = 10.0;
+  localparam real NEAR_RESET      = 60.0;
   localparam real HCLK_PERIOD     = 2.0;
   localparam real START_TIME      = 1.0;
 
@@ -104,6 +108,13 @@
   // Run settings
   string   test_name = "";
   string   case_dir = "";
+
+  // Folder of the cases, from the folder that the run starts in
+`ifdef CASE_ROOT
+  localparam string CASE_ROOT_DIR = `CASE_ROOT;
+`else
+  localparam string CASE_ROOT_DIR = "tests/cases/";
+`endif
   real     period_ns = 0.714;
   int      phase_ps = 0;
   realtime sample_high = 0.357;
@@ -168,9 +179,29 @@
   // Interrupt tracking
   bit       irq_previous = 1'b0;
   bit       irq_quiet = 1'b1;
-  logic [3:0] irq_enable_shadow = 4'd0;
+  logic [4:0] irq_enable_shadow = 5'd0;
   int       irq_enable_settle = 0;
   realtime  irq_rise_time [$];
+  int       irq_rises = 0;
+
+  // Lock-loss tracker and the edges that an event can race with
+  bit          loss_have_ref = 1'b0;
+  bit          loss_locked = 1'b0;
+  int          loss_count = 0;
+  int          bist_rise_cycle = 0;
+  int          lock_losses = 0;
+  realtime     loss_time = -1.0;
+  realtime     loss_rise_edge = -1.0;
+  realtime     sample_fall_time = -1.0;
+  realtime     bist_entry_time = -1.0;
+  logic [4:0]  clear_bits = 5'd0;
+  realtime     clear_first_edge = -1.0;
+  realtime     clear_last_edge = -1.0;
+  realtime     transfer_first_edge = -1.0;
+  realtime     transfer_last_edge = -1.0;
+  int          open_reads = 0;
+  int          open_judged = 0;
+  int          open_set = 0;
 
   // Target tracking
   bit        tgt_valid_previous = 1'b0;
@@ -335,6 +366,7 @@
     if (code == "TGT")   return count == 2;
     if (code == "NOTGT") return count == 0;
     if (code == "IRQ")   return count == 1;
+    if (code == "RISES") return count == 1;
     if (code == "MARK")  return count == 1;
     if (code == "END")   return count == 0;
     return 1'b0;
@@ -514,6 +546,109 @@
     end
   endfunction
 
+  // Follow the lock as the function sees it and note each lock loss
+  // The function enters BIST in the cycle in which the synchronized mbist_en rises, three cycles
+  // after the pin, so the tracker stays out of BIST until then.
+  function automatic void track_losses(logic [35:0] line);
+    bit valid;
+    bit sync;
+    bit locked;
+    valid = line[33];
+    sync = line[32];
+    if (!rst_sample_n || sample_since_release < RESET_SETTLE || (mbist_en && cycle >= bist_rise_cycle + 3)
+        || (!mbist_en && bist_low_edges < RESET_SETTLE)) begin
+      loss_have_ref = 1'b0;
+      loss_locked = 1'b0;
+      loss_count = 0;
+      return;
+    end
+    locked = loss_locked;
+    if (!valid) begin
+      locked = 1'b0;
+      loss_have_ref = 1'b0;
+    end else if (sync) begin
+      locked = loss_have_ref && loss_count == 2047;
+      loss_have_ref = 1'b1;
+      loss_count = 0;
+    end else if (loss_have_ref && loss_count == 2047) begin
+      locked = 1'b0;
+      loss_have_ref = 1'b0;
+    end else begin
+      loss_count++;
+    end
+    if (loss_locked && !locked) begin
+      lock_losses++;
+      loss_time = cycle_edge + drive_skew;
+      loss_rise_edge = -1.0;
+
+      // A lock loss is an event that needs no write since the last reset
+      if (irq_enable_shadow[4]) irq_quiet = 1'b0;
+    end
+    loss_locked = locked;
+  endfunction
+
+  // Judge an open lock_lost bit from the times of the last loss and of what raced with it
+  // Returns 1 when the bit must be set, 0 when it must be clear and 2 when either is right.
+  function automatic int judge_lock_lost(output string rule);
+    realtime gap;
+    realtime arrival;
+    if (loss_time < 0.0) begin
+      rule = "no lock loss seen";
+      return 2;
+    end
+    if (sample_fall_time >= loss_time && sample_fall_time - loss_time < NEAR_RESET) begin
+      gap = sample_fall_time - loss_time;
+      rule = $sformatf("loss %0.3f ns before rst_sample_n fell", gap);
+      return gap > RAISE_BEFORE ? 1 : 2;
+    end
+    if (bist_entry_time >= loss_time && bist_entry_time - loss_time < NEAR_RESET) begin
+      gap = bist_entry_time - loss_time;
+      rule = $sformatf("loss %0.3f ns before the synchronized mbist_en rose", gap);
+      return gap > RAISE_BEFORE ? 1 : 2;
+    end
+    if (fabric_release_time >= 0.0 && fabric_release_time - loss_time < NEAR_RESET
+        && loss_time - fabric_release_time < NEAR_RESET) begin
+      gap = loss_time - fabric_release_time;
+      rule = $sformatf("loss %0.3f ns after hresetn rose", gap);
+      return gap < -FABRIC_LOST ? 0 : gap > FABRIC_RAISE ? 1 : 2;
+    end
+    if (clear_bits[4] && clear_last_edge >= loss_time && clear_first_edge - loss_time < NEAR_RESET) begin
+      if (irq_enable_shadow != 5'h10 || loss_rise_edge < 0.0) begin
+        rule = "clear near the loss, with no irq rise from lock_lost alone to time the arrival";
+        return 2;
+      end
+
+      // irq is registered, so the status bit set one hclk edge before irq rose
+      arrival = loss_rise_edge - HCLK_PERIOD;
+      rule = $sformatf("status set %0.1f hclk cycles after the clear's address phase, %0.1f before its end",
+                       (arrival - clear_first_edge) / HCLK_PERIOD, (clear_last_edge - arrival) / HCLK_PERIOD);
+      if (arrival <= clear_first_edge + 0.1) return 0;
+      if (arrival >= clear_last_edge - 0.1) return 1;
+      return 2;
+    end
+    rule = "no reset or clear near the loss";
+    return 2;
+  endfunction
+
+  // Report a read of IRQ_STATUS whose bits the model leaves open
+  function automatic void report_open_bits(logic [4:0] value, logic [4:0] open_bits, int index);
+    string rule;
+    int    wanted;
+    open_reads++;
+    rule = "";
+    if (open_bits[4]) begin
+      wanted = judge_lock_lost(rule);
+      if (value[4]) open_set++;
+      if (wanted != 2) open_judged++;
+      if (wanted == 1 && !value[4])
+        fail($sformatf("lock_lost clear, must be set: %s, %s", rule, op_where(index)));
+      else if (wanted == 0 && value[4])
+        fail($sformatf("lock_lost set, must be clear: %s, %s", rule, op_where(index)));
+      rule = {": ", rule};
+    end
+    $display("bench: cycle %0d, IRQ_STATUS 0x%02h, bits 0x%02h not checked by the model%s", cycle, value, open_bits, rule);
+  endfunction
+
   // Sample clock and the stream
   task automatic run_sample_clock();
     logic [35:0] line;
@@ -528,6 +663,7 @@
       adc_sync = line[32];
       adc_data = line[31:0];
       track_stream(line, !rst_sample_n || sample_since_release < RESET_SETTLE || mbist_en || bist_low_edges < RESET_SETTLE);
+      track_losses(line);
       if (cycle > 0 && cycle % 8192 == 0)
         $display("bench: cycle %0d, %0d transfers, %0d ted lines compared, %0d failures",
                  cycle, bus_transfers, ted_compared, failures);
@@ -716,8 +852,10 @@
         if (irq && !irq_previous) begin
           if (irq_quiet) fail("irq rose after a reset with no event enabled since");
           irq_rise_time.push_back($realtime);
+          irq_rises++;
+          if (loss_time >= 0.0 && loss_rise_edge < 0.0) loss_rise_edge = $realtime - HCLK_PERIOD / 2.0;
         end
-        if (irq && irq_enable_shadow == 4'd0 && irq_enable_settle == 0)
+        if (irq && irq_enable_shadow == 5'd0 && irq_enable_settle == 0)
           fail("irq high while IRQ_ENABLE is 0");
       end
       irq_previous = irq;
@@ -769,6 +907,7 @@
 
     // Drive the data phase and wait for hready
     @(posedge hclk);
+    transfer_first_edge = $realtime;
     #(drive_skew);
     hsel = 1'b0;
     htrans = 2'b00;
@@ -787,6 +926,7 @@
     error = hresp;
     read_data = hrdata;
     @(posedge hclk);
+    transfer_last_edge = $realtime;
     #(drive_skew);
     hwdata = 32'd0;
     haddr = 16'd0;
@@ -853,10 +993,17 @@
 
     // Follow the configuration that the bench itself needs
     if (!error && write) begin
-      if (address == REG_IRQ_ENABLE) irq_enable_shadow = data[3:0];
+      if (address == REG_IRQ_ENABLE) irq_enable_shadow = data[4:0];
+      if (address == REG_IRQ_STATUS) begin
+        clear_bits = data[4:0];
+        clear_first_edge = transfer_first_edge;
+        clear_last_edge = transfer_last_edge;
+      end
       if (address == REG_SEED) seed_shadow = data[15:0];
       if (address == REG_POLY) taps_shadow = {data[15:3], 3'b000};
     end
+    if (!error && code == "R" && address == REG_IRQ_STATUS && mask[4:0] != 5'h1F)
+      report_open_bits(read_data[4:0], ~mask[4:0], index);
     if (!error && !write && address == REG_RECORDS) begin
       records_issue.push_back(issued);
       records_done.push_back($realtime);
@@ -889,6 +1036,7 @@
     note_late(index);
     start = cycle;
     rst_sample_n = 1'b0;
+    sample_fall_time = $realtime;
     irq_quiet = 1'b1;
     seed_shadow = 16'hFFFF;
     taps_shadow = 16'h6000;
@@ -910,7 +1058,7 @@
     #(drive_skew);
     hresetn = 1'b0;
     irq_quiet = 1'b1;
-    irq_enable_shadow = 4'd0;
+    irq_enable_shadow = 5'd0;
     irq_enable_settle = 8;
     fabric_fresh = 1'b1;
     $display("bench: cycle %0d, hresetn low for %0d hclk cycles", cycle, length);
@@ -948,11 +1096,12 @@
     start = cycle;
     fall = $realtime;
     rst_sample_n = 1'b0;
+    sample_fall_time = fall;
     hresetn = 1'b0;
     irq_quiet = 1'b1;
     seed_shadow = 16'hFFFF;
     taps_shadow = 16'h6000;
-    irq_enable_shadow = 4'd0;
+    irq_enable_shadow = 5'd0;
     irq_enable_settle = 8;
     fabric_fresh = 1'b1;
     $display("bench: cycle %0d, rst_sample_n low for %0d cycles and hresetn for %0d hclk cycles from %0d ps",
@@ -1039,6 +1188,7 @@
         if (delay > 0) #(drive_skew);
         fall = $realtime;
         rst_sample_n = 1'b0;
+        sample_fall_time = fall;
         irq_quiet = 1'b1;
         seed_shadow = 16'hFFFF;
         taps_shadow = 16'h6000;
@@ -1137,7 +1287,7 @@
     #(drive_skew);
     hresetn = 1'b0;
     irq_quiet = 1'b1;
-    irq_enable_shadow = 4'd0;
+    irq_enable_shadow = 5'd0;
     irq_enable_settle = 8;
     fabric_fresh = 1'b1;
     bus_transfers++;
@@ -1160,6 +1310,11 @@
     end else if (code == "IRQ") begin
       if (irq !== op_arg0[index][0])
         fail($sformatf("irq %0d, %s", irq, op_where(index)));
+    end else if (code == "RISES") begin
+      if (irq_rises != op_arg0[index])
+        fail($sformatf("irq rose %0d times since the last count, expected %0d, %s", irq_rises, op_arg0[index],
+                       op_where(index)));
+      irq_rises = 0;
     end else if (code == "TGT") begin
       if (tgt_pulses != 1)
         fail($sformatf("%0d tgt_valid pulses, expected 1, %s", tgt_pulses, op_where(index)));
@@ -1204,6 +1359,10 @@
           bus_op(index);
         end else if (code == "MBIST") begin
           mbist_en = op_arg0[index][0];
+          if (mbist_en) begin
+            bist_rise_cycle = cycle;
+            bist_entry_time = cycle_edge + 3 * period_ns;
+          end
           $display("bench: cycle %0d, mbist_en %0d", cycle, mbist_en);
         end else if (code == "END") begin
           finish_run();
@@ -1284,7 +1443,7 @@
 
     // Use the interrupt rises when only record_done is enabled
     first = irq_rise_time.size() >= 4 ? 1 : 0;
-    if (irq_enable_shadow == 4'b0001 && irq_rise_time.size() - first >= 3) begin
+    if (irq_enable_shadow == 5'b00001 && irq_rise_time.size() - first >= 3) begin
       for (int i = first + 1; i < irq_rise_time.size(); i++)
         intervals.push_back((irq_rise_time[i] - irq_rise_time[i - 1]) / period_ns);
       mean = (irq_rise_time[irq_rise_time.size() - 1] - irq_rise_time[first]) / period_ns / intervals.size();
@@ -1335,6 +1494,8 @@
              test_name, cycle, current_op + 1, late_ops, bus_transfers, bus_errors, ted_compared, ted_skipped);
     if (cut_okay + cut_error > 0)
       $display("bench: %0d accesses cut by rst_sample_n, %0d OKAY and %0d ERROR", cut_okay + cut_error, cut_okay, cut_error);
+    $display("bench: %0d lock losses in the stream, %0d IRQ_STATUS reads with bits not checked by the model, lock_lost set in %0d, %0d judged by timing",
+             lock_losses, open_reads, open_set, open_judged);
     $display("FIGURE cycles %0d", cycle);
     run_over = 1'b1;
     if (failures == 0) $display("BENCH PASS");
@@ -1367,7 +1528,7 @@
       fail("run needs +test=NAME and a sample period of at least 0.1 ns");
       finish_run();
     end
-    case_dir = {"tests/cases/", test_name, "/"};
+    case_dir = {CASE_ROOT_DIR, test_name, "/"};
     $display("bench: test %s, clk_sample %0.3f ns, hclk %0.1f ns, hclk phase %0d ps",
              test_name, period_ns, HCLK_PERIOD, phase_ps);
 
--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -13,7 +13,7 @@
     localparam int SETTLE_CYCLES = 8;
     localparam int IDLE_CYCLES = 400;
     localparam int BUS_TIMEOUT = 64;
-    localparam logic [31:0] ID_VALUE = 32'h5443_4501;
+    localparam logic [31:0] ID_VALUE = 32'h5443_4502;
 
     logic        clk_sample = 1'b0;
     logic        rst_sample_n = 1'b0;
