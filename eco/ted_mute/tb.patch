--- a/tb/bayeux_tce_tb.sv
+++ b/tb/bayeux_tce_tb.sv
@@ -12,11 +12,14 @@
   localparam logic [15:0] REG_ENABLE      = 16'h0044;
   localparam logic [15:0] REG_SEED        = 16'h0050;
   localparam logic [15:0] REG_POLY        = 16'h0054;
+  localparam logic [15:0] REG_TED_CTRL    = 16'h0058;
   localparam logic [15:0] REG_PIPE_STATUS = 16'h0070;
   localparam logic [15:0] REG_RECORDS     = 16'h0074;
 
   // Bench limits
   localparam int TED_LATENCY      = 6;
+  localparam int MUTE_FIRST       = 7;
+  localparam int MUTE_LAST        = 8;
   localparam int ACCESS_BOUND     = 32;
   localparam int ACCESS_ABORT     = 64;
   localparam int HCLK_RESET_MIN   = 8;
@@ -203,6 +206,19 @@
   int          open_judged = 0;
   int          open_set = 0;
 
+  // Mute tracking, from the last write of TED_CTRL whose data phase has begun
+  bit      mute_shadow = 1'b0;
+  bit      mute_from = 1'b0;
+  bit      mute_to = 1'b0;
+  int      mute_data_cycle = -1000;
+  int      mute_phase_ps = 0;
+  int      mute_first = -1;
+  int      mute_changes = 0;
+  int      mute_early = 0;
+  int      mute_late = 0;
+  int      mute_unseen = 0;
+  int      mute_lines = 0;
+
   // Target tracking
   bit        tgt_valid_previous = 1'b0;
   logic [11:0] lp_previous = 12'd0;
@@ -476,7 +492,7 @@
     read_hex_file({case_dir, "ted.hex"}, 4, file_ok);
     if (!file_ok) return;
     foreach (hex_values[i]) begin
-      if (hex_values[i][14:13] != 2'b00) begin
+      if (hex_values[i][13] != 1'b0) begin
         fail($sformatf("ted.hex data line %0d sets reserved bits", i + 1));
         return;
       end
@@ -649,6 +665,70 @@
     $display("bench: cycle %0d, IRQ_STATUS 0x%02h, bits 0x%02h not checked by the model%s", cycle, value, open_bits, rule);
   endfunction
 
+  // Number of the clk_sample cycle that holds a time, also when its edge and the time coincide
+  function automatic int cycle_at(realtime at);
+    return (at - cycle_edge >= period_ns - 0.0005) ? cycle + 1 : cycle;
+  endfunction
+
+  // Time a write of TED_CTRL from the clk_sample cycle in which its data phase starts
+  function automatic void note_mute_write(logic [31:0] data);
+    realtime start;
+    mute_data_cycle = cycle_at(transfer_first_edge);
+    start = (mute_data_cycle == cycle) ? cycle_edge : cycle_edge + period_ns;
+    mute_phase_ps = $rtoi((transfer_first_edge - start) * 1000.0 + 0.5);
+    mute_from = mute_shadow;
+    mute_to = data[2];
+    mute_first = -1;
+  endfunction
+
+  // Clear the mute as a sample reset does
+  function automatic void clear_mute();
+    mute_shadow = 1'b0;
+    mute_from = 1'b0;
+    mute_to = 1'b0;
+    mute_data_cycle = -1000;
+  endfunction
+
+  // Judge a line in the window of a mute change
+  // The pins show the state from before the write until MUTE_FIRST cycles after the cycle of its
+  // data phase, the new state from MUTE_LAST cycles on, and either in between, changing once.
+  function automatic void judge_mute_line(logic [12:0] plain, int index);
+    int    offset;
+    bit    shows_from;
+    bit    shows_to;
+    bit    good;
+    string state;
+    offset = cycle - mute_data_cycle;
+    shows_from = {ted_valid, ted_error} == (mute_from ? 13'd0 : plain);
+    shows_to = {ted_valid, ted_error} == (mute_to ? 13'd0 : plain);
+    mute_lines++;
+    if (offset < MUTE_FIRST) begin
+      good = shows_from;
+      state = mute_from ? "muted" : "the error";
+    end else if (offset >= MUTE_LAST) begin
+      good = shows_to;
+      state = mute_to ? "muted" : "the error";
+    end else begin
+      good = shows_to || (shows_from && mute_first < 0);
+      state = "either state, changing once";
+    end
+
+    // Note which cycle changed first, where the earliest one tells the two states apart
+    if (mute_from != mute_to && plain != 13'd0 && offset == MUTE_FIRST && shows_to != shows_from) begin
+      mute_first = shows_to ? MUTE_FIRST : MUTE_LAST;
+      if (shows_to) mute_early++;
+      else mute_late++;
+      $display("bench: cycle %0d, mute %0d first shown %0d cycles after the data phase of cycle %0d, %0d ps into it",
+               cycle, mute_to, mute_first, mute_data_cycle, mute_phase_ps);
+    end
+    if (!good) begin
+      ted_mismatches++;
+      if (ted_mismatches <= 10)
+        fail($sformatf("ted_valid %0d ted_error 0x%03h %0d cycles after the data phase of a TED_CTRL write, expected %s (ted.hex line %0d)",
+                       ted_valid, ted_error, offset, state, index + 1));
+    end
+  endfunction
+
   // Sample clock and the stream
   task automatic run_sample_clock();
     logic [35:0] line;
@@ -764,6 +844,9 @@
         expected = ted_expect[index];
         if (expected[15]) begin
           ted_skipped++;
+        end else if (expected[14]) begin
+          ted_compared++;
+          judge_mute_line(expected[12:0], index);
         end else begin
           ted_compared++;
           if ({ted_valid, ted_error} != expected[12:0]) begin
@@ -908,6 +991,7 @@
     // Drive the data phase and wait for hready
     @(posedge hclk);
     transfer_first_edge = $realtime;
+    if (write && address == REG_TED_CTRL) note_mute_write(data);
     #(drive_skew);
     hsel = 1'b0;
     htrans = 2'b00;
@@ -1001,7 +1085,13 @@
       end
       if (address == REG_SEED) seed_shadow = data[15:0];
       if (address == REG_POLY) taps_shadow = {data[15:3], 3'b000};
+      if (address == REG_TED_CTRL) begin
+        if (mute_to != mute_shadow) mute_changes++;
+        if (mute_first < 0 && mute_to != mute_shadow) mute_unseen++;
+        mute_shadow = data[2];
+      end
     end
+    if (error && write && address == REG_TED_CTRL) mute_to = mute_from;
     if (!error && code == "R" && address == REG_IRQ_STATUS && mask[4:0] != 5'h1F)
       report_open_bits(read_data[4:0], ~mask[4:0], index);
     if (!error && !write && address == REG_RECORDS) begin
@@ -1040,6 +1130,7 @@
     irq_quiet = 1'b1;
     seed_shadow = 16'hFFFF;
     taps_shadow = 16'h6000;
+    clear_mute();
     $display("bench: cycle %0d, rst_sample_n low for %0d cycles", cycle, length);
     wait_cycle_point(start + length, offset);
     rst_sample_n = 1'b1;
@@ -1101,6 +1192,7 @@
     irq_quiet = 1'b1;
     seed_shadow = 16'hFFFF;
     taps_shadow = 16'h6000;
+    clear_mute();
     irq_enable_shadow = 5'd0;
     irq_enable_settle = 8;
     fabric_fresh = 1'b1;
@@ -1192,6 +1284,7 @@
         irq_quiet = 1'b1;
         seed_shadow = 16'hFFFF;
         taps_shadow = 16'h6000;
+        clear_mute();
         #(length * period_ns);
         rst_sample_n = 1'b1;
       end
@@ -1496,6 +1589,8 @@
       $display("bench: %0d accesses cut by rst_sample_n, %0d OKAY and %0d ERROR", cut_okay + cut_error, cut_okay, cut_error);
     $display("bench: %0d lock losses in the stream, %0d IRQ_STATUS reads with bits not checked by the model, lock_lost set in %0d, %0d judged by timing",
              lock_losses, open_reads, open_set, open_judged);
+    $display("bench: %0d mute changes, first shown %0d cycles after the data phase in %0d and %0d cycles after it in %0d, not visible in %0d, %0d lines in their windows, %0d ted lines differ",
+             mute_changes, MUTE_FIRST, mute_early, MUTE_LAST, mute_late, mute_unseen, mute_lines, ted_mismatches);
     $display("FIGURE cycles %0d", cycle);
     run_over = 1'b1;
     if (failures == 0) $display("BENCH PASS");
--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -13,7 +13,7 @@
     localparam int SETTLE_CYCLES = 8;
     localparam int IDLE_CYCLES = 400;
     localparam int BUS_TIMEOUT = 64;
-    localparam logic [31:0] ID_VALUE = 32'h5443_4502;
+    localparam logic [31:0] ID_VALUE = 32'h5443_4503;
 
     logic        clk_sample = 1'b0;
     logic        rst_sample_n = 1'b0;
