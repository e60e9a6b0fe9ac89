--- a/model/tce_model.py
+++ b/model/tce_model.py
@@ -59,6 +59,19 @@
 CROSSING = 30
 TED_GUARD = 12
 
+# Mute of the east pins, in pin cycles
+# The bench drives an op's address phase from the first hclk edge after the op starts, so its data
+# phase starts 2.9 to 5.7 cycles later. The first east-pin cycle that a write of mute changes comes
+# 7 or 8 cycles after the one in which the data phase starts (interface document, section
+# Timing-error port), and the pins show the error of line t in cycle t + 6.
+DATA_PHASE_FIRST = 2
+DATA_PHASE_LAST = 6
+MUTE_FIRST = 7
+MUTE_LAST = 8
+TED_LATENCY = 6
+TED_SKIP = 1 << 15
+TED_MUTE_EDGE = 1 << 14
+
 # Register offsets
 ID = 0x000
 STATUS = 0x004
@@ -90,7 +103,7 @@
 MAP_BASE = 0x2000
 MAP_END = 0x4000
 
-ID_VALUE = 0x54434502
+ID_VALUE = 0x54434503
 
 # Field mask and reset value of every configuration register
 CONFIG = {
@@ -99,7 +112,7 @@
     WINDOW: (0x1FFF, 0x0000),
     PATTERN_SEED: (0xFFFF, 0xFFFF),
     PATTERN_POLY: (0xFFF8, 0x6000),
-    TED_CTRL: (0x0003, 0x0000),
+    TED_CTRL: (0x0007, 0x0000),
     FIT_CTRL: (0x000F, 0x0000),
     LP_BASE: (0x0FFF, 0x0800),
     LP_GAIN: (0xFFFF, 0x0000),
@@ -122,6 +135,10 @@
     FIT_SLOPE: "FIT_SLOPE", FIT_CURVE: "FIT_CURVE", FIT_COUNT: "FIT_COUNT", TARGETS: "TARGETS",
 }
 
+# Fields of TED_CTRL
+TED_SHIFT = 0x3
+TED_MUTE = 0x4
+
 # Status bits
 PIPE_LOCKED = 1 << 0
 PIPE_CAPTURING = 1 << 1
@@ -674,6 +691,7 @@
         self.fabric_resets = []
         self.ted_lines = [0] * len(self.stim)
         self.ted_skips = []
+        self.mute_changes = []
         self.ready_gaps = []
         self.pattern_seams = set()
         self.origin = 0
@@ -803,6 +821,8 @@
         self.uncertain(STATUS, lo - 2, hi + SETTLE, 1, op.index)
         self.uncertain(STATUS, lo + length, hi + length + 20, 1, op.index)
         self.ted_skips.append((quiet_from - TED_GUARD, hi + length + RESET_STAGES + TED_GUARD))
+        self.mute_changes.append((quiet_from - TED_GUARD, hi + length + RESET_STAGES + TED_GUARD, False,
+                                  "reset", op))
         self._push(lo + length, 0, self._sample_release)
 
     def _sample_release(self):
@@ -1031,13 +1051,30 @@
             self._command(op, origin)
         elif address in CONFIG:
             mask = CONFIG[address][0]
+            old = self.config[address]
             self.config[address] = data & mask
             if address in TAG_REGISTERS:
                 self.touch("tag", op.s_lo, op.e_hi, "op", "w", origin, op.where(), op.index)
             elif address in FIT_REGISTERS:
                 self.touch("fitconfig", op.s_lo, op.e_hi, "op", "w", origin, op.where(), op.index)
             elif address == TED_CTRL:
-                self.ted_skips.append((op.s_lo - TED_GUARD, op.e_hi + TED_GUARD))
+                self._ted_write(op, old)
+
+    def _ted_write(self, op, old):
+        changed = old ^ self.config[TED_CTRL]
+        if changed & TED_SHIFT:
+            self.ted_skips.append((op.s_lo - TED_GUARD, op.e_hi + TED_GUARD))
+        if not changed & TED_MUTE:
+            return
+
+        # Leave the lines where the first muted or unmuted cycle may fall to the bench, which times
+        # them from the data phase
+        if op.after_fabric_reset:
+            raise CaseError("%s changes mute right after a fabric reset, whose data phase the model "
+                            "cannot place" % op.where())
+        lo = op.s_lo + DATA_PHASE_FIRST + MUTE_FIRST - TED_LATENCY
+        hi = op.s_hi + DATA_PHASE_LAST + MUTE_LAST - TED_LATENCY
+        self.mute_changes.append((lo, hi, bool(self.config[TED_CTRL] & TED_MUTE), "write", op))
 
     def _command(self, op, origin):
         data = op.data
@@ -1352,7 +1389,7 @@
                 previous_bit = self.live[base - 1]
             total, squares, transitions = cycle_errors(self.last_sample, previous_bit, samples, bits)
             if transitions and inside:
-                self.ted_lines[t] = 1 << 12 | ted_word(total, self.config[TED_CTRL])
+                self.ted_lines[t] = 1 << 12 | ted_word(total, self.config[TED_CTRL] & TED_SHIFT)
         if valid:
             self.last_sample = self.samples[t][3]
 
@@ -1561,9 +1598,46 @@
 
     def _settle_ted(self):
         limit = len(self.ted_lines)
+        skipped = np.zeros(limit + 1, dtype=bool)
+        for lo, hi in self.ted_skips:
+            skipped[max(0, lo):max(0, min(limit, hi + 1))] = True
+        self._mute_lines(limit, skipped)
         for lo, hi in self.ted_skips:
             for t in range(max(0, lo), min(limit, hi + 1)):
-                self.ted_lines[t] |= 1 << 15
+                self.ted_lines[t] |= TED_SKIP
+
+    def _mute_lines(self, limit, skipped):
+        """Zero the lines while mute is set, and flag the window of each write that changes it."""
+        # Group the changes whose windows overlap, since the order within a group is open
+        groups = []
+        for change in sorted(self.mute_changes, key=lambda change: change[0]):
+            if groups and change[0] <= groups[-1][1]:
+                groups[-1][1] = max(groups[-1][1], change[1])
+                groups[-1][2].append(change)
+            else:
+                groups.append([change[0], change[1], [change]])
+
+        muted = False
+        start = 0
+        for lo, hi, changes in groups:
+            if muted:
+                for t in range(max(0, start), min(limit, lo)):
+                    self.ted_lines[t] = 0
+            seen = [t for t in range(max(0, lo), min(limit, hi + 1)) if self.ted_lines[t] and not skipped[t]]
+            writes = [change for change in changes if change[3] == "write"]
+            if seen and writes and len(changes) > 1:
+                raise CaseError("mute changes of %s race in the stream"
+                                % " and ".join(change[4].where() for change in changes))
+
+            # A lone write leaves its window to the bench, and where nothing shows the order is free
+            if seen and writes:
+                for t in range(max(0, lo), min(limit, hi + 1)):
+                    self.ted_lines[t] |= TED_MUTE_EDGE
+            muted = max(changes, key=lambda change: change[4].index)[2]
+            start = hi + 1
+        if muted:
+            for t in range(max(0, start), limit):
+                self.ted_lines[t] = 0
 
 
 # Files of a case
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -852,6 +852,8 @@
     case.read(STATUS, at=leave_at + tm.MARGIN + 30, expect=0x1)
     case.read(ENABLE, expect=0)
     fabric_sweep(case, 0)
+    mute_sweep(case, 1)
+    mute_resets(case, 1)
     case.end(case.head + 20)
     return case
 
@@ -885,6 +887,69 @@
         check_outcome(case, read, 0x12, outcome)
 
 
+# Mute of the east pins
+
+# Stride of the mute sweep: 168 cycles are 119,952 ps, 48 ps short of 60 hclk cycles, so each write's
+# data phase starts 48 ps later against clk_sample than the one before, and 42 writes cover a whole
+# hclk cycle
+MUTE_STRIDE = 168
+MUTE_WRITES = 42
+MUTE_SEEN = 600
+
+
+def locked_frames(case, zone, offset, cycles):
+    """Frames from a fresh sync that stay locked for at least the cycles; returns the first locked cycle."""
+    case.frame(zone, offset)
+    locked = case.length
+    for _ in range(-(-cycles // FRAME)):
+        case.frame(zone, offset)
+    return locked
+
+
+def mute_sweep(case, zone):
+    # Set and clear mute on a locked stream with capture off, the data phases swept over hclk
+    case.configure((ENABLE, 0), (IRQ_ENABLE, 0), at=case.quiet(case.head, 2 * tm.SAMPLE_ACCESS))
+    case.read(ID, expect=0x54434503, note="version 3 of release 1.5")
+    case.read(TED_CTRL, expect=0)
+    case.resume()
+    locked = locked_frames(case, zone, 5, MUTE_STRIDE * MUTE_WRITES + 2 * MUTE_SEEN)
+    first = locked + MUTE_SEEN
+    for number in range(MUTE_WRITES):
+        value = tm.TED_MUTE if number % 2 == 0 else 0
+        case.write(TED_CTRL, value, at=case.exact(first + MUTE_STRIDE * number),
+                   note="mute sweep, %s %d" % ("set" if value else "clear", number))
+        case.read(TED_CTRL, expect=value)
+    case.idle(1)
+
+
+def mute_resets(case, zone):
+    # rst_sample_n clears mute, and a write in its first cycle after it has no effect
+    case.resume()
+    locked = locked_frames(case, zone, 6, 4 * FRAME)
+    case.write(TED_CTRL, tm.TED_MUTE, at=case.exact(locked + MUTE_SEEN), note="mute before rst_sample_n")
+    reset_at = locked + FRAME // 2
+    case.sample_reset(reset_at)
+    case.write_error(TED_CTRL, tm.TED_MUTE, note="mute in the first cycle after rst_sample_n")
+    case.read(TED_CTRL, at=reset_at + 24 + tm.MARGIN + 30, expect=0, note="cleared by rst_sample_n")
+
+    # hresetn keeps mute, on the stream that locks again after the sample reset
+    relocked = locked + 2 * FRAME
+    case.write(TED_CTRL, tm.TED_MUTE, at=case.exact(relocked + MUTE_SEEN), note="mute before hresetn")
+    case.fabric_reset(relocked + FRAME // 2)
+    case.read(TED_CTRL, expect=tm.TED_MUTE, note="first access after hresetn, mute kept", behind=True)
+    case.write(TED_CTRL, 0, at=case.exact(relocked + FRAME + MUTE_SEEN), note="clear after hresetn")
+    case.idle(1)
+
+    # Both resets clear mute
+    case.resume()
+    locked = locked_frames(case, zone, 7, 3 * FRAME)
+    case.write(TED_CTRL, tm.TED_MUTE, at=case.exact(locked + MUTE_SEEN), note="mute before both resets")
+    both_at = locked + FRAME // 2
+    case.both_resets(both_at, phase=300)
+    case.read(TED_CTRL, at=both_at + 24 + 30 + tm.MARGIN + 30, expect=0, note="cleared by both resets")
+    case.idle(1)
+
+
 # Run 5: resets
 
 def case_resets():
@@ -1178,6 +1243,7 @@
     case.read(IRQ_STATUS, expect=0x11)
     case.read(MAP_BASE + 8 * case.record(opens[0]).index, loose=True, note="BIST data")
     bist_events(case, zone)
+    mute_bist(case, zone)
     case.end(case.head + 20)
     return case
 
@@ -1246,6 +1312,26 @@
         check_outcome(case, read, 0x10 | capture << 1, "set" if lead > tm.RAISE_BEFORE_NS else "either")
 
 
+def mute_bist(case, zone):
+    # Mute set before BIST entry is kept through BIST, a write during BIST has no effect, and a
+    # clear after the exit takes effect once the stream locks again
+    case.configure((ENABLE, 0), (IRQ_ENABLE, 0), at=case.quiet(case.head, 2 * tm.SAMPLE_ACCESS))
+    case.resume()
+    locked = locked_frames(case, zone, 9, 4 * FRAME)
+    case.write(TED_CTRL, tm.TED_MUTE, at=case.exact(locked + MUTE_SEEN), note="mute before BIST entry")
+    enter = case.exact(locked + FRAME // 2)
+    case.mbist(1, enter)
+    case.write_error(TED_CTRL, 0, at=enter + tm.MARGIN + 30, note="clear during BIST")
+    case.read_error(TED_CTRL)
+    leave = case.head + 200
+    case.mbist(0, leave)
+    case.read(TED_CTRL, at=leave + tm.MARGIN + 30, expect=tm.TED_MUTE, note="kept through BIST")
+    relocked = locked + 2 * FRAME
+    case.write(TED_CTRL, 0, at=case.exact(relocked + FRAME // 2), note="clear after BIST exit")
+    case.read(TED_CTRL, expect=0)
+    case.idle(1)
+
+
 # Run 7: fits and saturation
 
 def case_fit():
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -420,7 +420,7 @@
     assert enable.out_data == 0x1F
     assert status.out_data == 0x10 and status.out_mask == 0xFFFFFFFF
     assert irq.value == 1 and rises.value == 1 and masked.value == 0
-    assert cleared.out_data == 0 and identity.out_data == 0x54434502
+    assert cleared.out_data == 0 and identity.out_data == 0x54434503
 
 
 def test_losses_stay_2049_cycles_apart():
@@ -530,6 +530,62 @@
         run(stim, tm.Op(200, "W", address=tm.IRQ_ENABLE, data=0x10), tm.Op(3020, "RISES"))
 
 
+# Mute of the east pins
+
+def ted_write(cycle, value, kind="W"):
+    return tm.Op(cycle, kind, address=tm.TED_CTRL, data=value)
+
+
+def test_mute_reads_back_as_bit_2():
+    stim = quiet_stream(1000)
+    result = run(stim, tm.Op(100, "R", address=tm.ID), ted_write(200, 0xFFFFFFFF), tm.Op(300, "R", address=tm.TED_CTRL),
+                 ted_write(400, 0x5A5AA5A5), tm.Op(500, "R", address=tm.TED_CTRL), end=1000)
+    assert result.ops[4].out_data == 0x7 and result.ops[6].out_data == 0x5
+
+
+def test_mute_zeroes_the_lines_after_its_window():
+    # The first transfer after hresetn starts its data phase at once, so a read comes first
+    stim = steady_stream(500, 3)
+    identity = tm.Op(200, "R", address=tm.ID)
+    plain = run(stim, identity)
+    muted = run(stim, tm.Op(200, "R", address=tm.ID), ted_write(3000, 4), ted_write(4000, 0))
+
+    # Lines 3003 to 3008 are the bench's to judge, muted from 3009, and 4003 to 4008 likewise
+    assert plain.ted[3001:3011] == [0x1054, 0x1FE6, 0x102E, 0x1FDF, 0x1FA4, 0x1027, 0x1FE1, 0x1FC4, 0x1021,
+                                    0x1039]
+    assert muted.ted[3001:3011] == [0x1054, 0x1FE6, 0x502E, 0x5FDF, 0x5FA4, 0x5027, 0x5FE1, 0x5FC4, 0, 0]
+    assert muted.ted[4003:4009] == [line | tm.TED_MUTE_EDGE for line in plain.ted[4003:4009]]
+    assert sum(line >> 12 & 1 for line in plain.ted[3009:4003]) == 930
+    assert not any(muted.ted[3009:4003])
+    assert muted.ted[:3003] == plain.ted[:3003] and muted.ted[4009:] == plain.ted[4009:]
+
+
+def test_mute_kept_by_bist_and_hresetn_cleared_by_a_sample_reset():
+    def ops(mute):
+        return [tm.Op(200, "R", address=tm.ID), ted_write(3000, mute), tm.Op(3500, "MBIST", value=1),
+                tm.Op(3700, "WE", address=tm.TED_CTRL), tm.Op(3800, "MBIST", value=0), tm.Op(4000, "RSTH", count=9),
+                tm.Op(4100, "R", address=tm.TED_CTRL), tm.Op(7500, "RSTS", count=24),
+                tm.Op(7700, "R", address=tm.TED_CTRL)]
+    stim = steady_stream(500, 6)
+    plain = run(stim, *ops(0))
+    muted = run(stim, *ops(4))
+    kept, cleared = muted.ops[8].out_data, muted.ops[10].out_data
+    assert (kept, cleared) == (4, 0)
+
+    # Relocked at 6644 after BIST, muted up to the sample reset, and relocked at 10740 after it
+    assert sum(line >> 12 & 1 for line in plain.ted[6644:7488]) == 745
+    assert not any(line & 0x1FFF for line in muted.ted[3009:7488])
+    assert muted.ted[10740:] == plain.ted[10740:]
+
+
+def test_mute_changes_that_race_are_refused():
+    stim = steady_stream(500, 3)
+    with pytest.raises(tm.CaseError, match="race in the stream"):
+        run(stim, tm.Op(200, "R", address=tm.ID), ted_write(3000, 4), ted_write(3001, 0))
+    with pytest.raises(tm.CaseError, match="right after a fabric reset"):
+        run(stim, tm.Op(2900, "RSTH", count=9), ted_write(3000, 4))
+
+
 # Case files
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -555,7 +611,7 @@
 
 def check_case_folder(folder):
     stim = check_hex_file(os.path.join(folder, "stim.hex"), 9, 0x3 << 34)
-    ted = check_hex_file(os.path.join(folder, "ted.hex"), 4, 0x3 << 13)
+    ted = check_hex_file(os.path.join(folder, "ted.hex"), 4, 0x1 << 13)
     assert len(ted) == len(stim), "%s: %d ted lines for %d stim lines" % (folder, len(ted), len(stim))
     with open(os.path.join(folder, "ops.txt")) as handle:
         lines = handle.read().splitlines()
