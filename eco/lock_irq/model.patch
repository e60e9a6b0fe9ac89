--- a/model/tce_model.py
+++ b/model/tce_model.py
@@ -1,6 +1,7 @@
 # Bayeux-TCE reference model
 
 import heapq
+import itertools
 from collections import defaultdict
 
 import numpy as np
@@ -42,6 +43,16 @@
 ANSWER_FIRST = 3
 RESET_ENTRY = 3
 
+# Windows of an event crossing against a reset, in ns from the cause
+# The cause is the pin cycle whose samples the bench drives DRIVE_SKEW_NS after the edge. A cause
+# more than RAISE_BEFORE_NS ahead of a sample reset or of BIST entry is raised and a closer one
+# may be lost. Against hresetn, a cause more than FABRIC_LOST_NS before the pin rises is lost and
+# one more than FABRIC_RAISE_NS after it is raised.
+DRIVE_SKEW_NS = 0.05
+RAISE_BEFORE_NS = 6.0
+FABRIC_LOST_NS = 4.0
+FABRIC_RAISE_NS = 10.0
+
 # Distance kept between a check and anything it could race with
 MARGIN = 100
 SETTLE = 10
@@ -79,7 +90,7 @@
 MAP_BASE = 0x2000
 MAP_END = 0x4000
 
-ID_VALUE = 0x54434501
+ID_VALUE = 0x54434502
 
 # Field mask and reset value of every configuration register
 CONFIG = {
@@ -122,6 +133,9 @@
 IRQ_RECORD_DROPPED = 1
 IRQ_FIT_DONE = 2
 IRQ_FIT_ERROR = 3
+IRQ_LOCK_LOST = 4
+IRQ_BITS = 5
+IRQ_MASK = (1 << IRQ_BITS) - 1
 
 
 class CaseError(Exception):
@@ -149,6 +163,10 @@
     return value - (1 << width) if value >> (width - 1) else value
 
 
+def overlaps(lo, hi, other_lo, other_hi):
+    return lo - MARGIN <= other_hi and other_lo - MARGIN <= hi
+
+
 # Pattern
 
 _pattern_cache = {}
@@ -339,7 +357,7 @@
 BUS_OPS = ("W", "R", "WE", "RE")
 FABRIC_RESET_OPS = ("RSTH", "RCUT", "RSTB")
 TRANSFER_OPS = BUS_OPS + ("SCUT",)
-CHECK_OPS = ("BIST", "TGT", "NOTGT", "IRQ")
+CHECK_OPS = ("BIST", "TGT", "NOTGT", "IRQ", "RISES")
 
 # Responses that a cut access may get
 ANSWER_OKAY = 1
@@ -417,6 +435,8 @@
             return "NOTGT"
         if kind == "IRQ":
             return "IRQ %d" % self.value
+        if kind == "RISES":
+            return "RISES %d" % self.value
         if kind == "MARK":
             return "MARK %s" % self.name
         if kind == "END":
@@ -547,7 +567,7 @@
 
 
 class Touch:
-    def __init__(self, resource, lo, hi, source, mode, origin, note, op_index):
+    def __init__(self, resource, lo, hi, source, mode, origin, note, op_index, exact=False, resolves=False):
         self.resource = resource
         self.lo = lo
         self.hi = hi
@@ -556,6 +576,33 @@
         self.origin = origin
         self.note = note
         self.op_index = op_index
+        self.exact = exact
+        self.resolves = resolves
+
+
+class IrqAction:
+    """A change of IRQ_STATUS or IRQ_ENABLE that takes effect somewhere in [lo, hi]."""
+
+    count = 0
+
+    def __init__(self, kind, lo, hi, value, optional=False, op_index=None):
+        IrqAction.count += 1
+        self.number = IrqAction.count
+        self.op_index = op_index
+        self.kind = kind
+        self.lo = lo
+        self.hi = hi
+        self.value = value
+        self.optional = optional
+
+    def apply(self, status, enable):
+        if self.kind == "set":
+            return status | self.value, enable
+        if self.kind == "clear":
+            return status & ~self.value, enable
+        if self.kind == "enable":
+            return status, self.value
+        return 0, 0
 
 
 class Result:
@@ -567,8 +614,14 @@
         self.syncs = block.sync_cycles
         self.pulses = block.pulses
         self.lock_changes = block.lock_changes
+        self.lock_losses = block.lock_losses
+        self.events = block.events
         self.end_cycle = block.end_cycle
 
+    def raised(self, bit, lo, hi):
+        """Cause cycles of the events of one IRQ_STATUS bit in [lo, hi]."""
+        return [cycle for cycle, event_bit in self.events if event_bit == bit and lo <= cycle <= hi]
+
     def record_at(self, start_cycle):
         for record in self.records:
             if record.S == start_cycle:
@@ -613,6 +666,12 @@
         self.pulses = []
         self.sync_cycles = []
         self.lock_changes = []
+        self.lock_losses = []
+        self.events = []
+        self.irq_actions = []
+        self.loose_clears = []
+        self.arrival_windows = []
+        self.fabric_resets = []
         self.ted_lines = [0] * len(self.stim)
         self.ted_skips = []
         self.ready_gaps = []
@@ -646,8 +705,9 @@
         self.origin += 1
         return self.origin
 
-    def touch(self, resource, lo, hi, source, mode, origin, note, op_index=None):
-        self.touches[resource].append(Touch(resource, lo, hi, source, mode, origin, note, op_index))
+    def touch(self, resource, lo, hi, source, mode, origin, note, op_index=None, exact=False, resolves=False):
+        self.touches[resource].append(Touch(resource, lo, hi, source, mode, origin, note, op_index,
+                                            exact, resolves))
 
     def uncertain(self, key, lo, hi, mask, op_index=None):
         if mask:
@@ -664,7 +724,8 @@
             self.fit_failed = 0
             self.bist_done = 0
             for address in list(self.unknown):
-                self.unknown[address] = 0
+                if address != IRQ_STATUS:
+                    self.unknown[address] = 0
         else:
             for address in COUNTERS + (SCAN_ID, FIT_SLOPE, FIT_CURVE, FIT_COUNT):
                 self.unknown[address] = 0xFFFF
@@ -686,11 +747,18 @@
         self.array_running = 0
         self.fit_running = None
 
-    def _kill_pending(self):
+    def _kill_pending(self, fall_ns):
         """Drop everything in flight, and note the windows that a reset could race with."""
         keep = []
         for item in self.heap:
             cycle, action, args = item[0], item[3], item[4]
+            if action == self._irq_arrive and args[5]:
+                # An event with an exact cause is raised when it leads the reset by enough
+                cause_ns = args[1] * SAMPLE_PERIOD_NS + DRIVE_SKEW_NS
+                if fall_ns - cause_ns <= RAISE_BEFORE_NS:
+                    item = item[:4] + (args[:6] + (True,),)
+                keep.append(item)
+                continue
             if action in (self._entry_write, self._array_start, self._free_half):
                 record = args[0]
                 if action == self._entry_write:
@@ -720,7 +788,10 @@
         """A sample reset that falls in [lo, hi], with nothing else moving from quiet_from on."""
         length = op.count
         origin = self._new_origin()
-        self._kill_pending()
+        fall_ns = lo * SAMPLE_PERIOD_NS
+        if op.kind in ("RSTS", "RSTB"):
+            fall_ns += DRIVE_SKEW_NS if op.phase is None else op.phase / 1000.0
+        self._kill_pending(fall_ns)
         self._reset_function(keep_config=False)
         self.held_until = hi + length + RESET_STAGES
         self.sample_reset_active = True
@@ -740,7 +811,7 @@
     def _bist_enter(self, op):
         start = op.s_hi + SYNC_STAGES
         origin = self._new_origin()
-        self._kill_pending()
+        self._kill_pending(start * SAMPLE_PERIOD_NS)
         self._reset_function(keep_config=True)
         self.bist_active = True
         self.bist_op = op
@@ -794,10 +865,12 @@
             else:
                 self._push(op.s_hi + SYNC_STAGES, 0, self._bist_leave, op)
         elif kind == "RSTH":
+            self.fabric_resets.append((op.s_lo, op.e_lo, op.e_hi))
             self._push(op.e_hi, 6, self._fabric_reset, op)
         elif kind == "RSTB":
             # Both are taken after the ops that end in their first cycle, which the bench ran before them
             self._check_reset_lengths(op, op.count, op.fabric_count)
+            self.fabric_resets.append((op.s_lo, op.e_lo, op.e_hi))
             self._push(op.s_hi, 7, self._sample_reset, op)
             self._push(op.e_hi, 6, self._fabric_reset, op)
         elif kind == "SCUT":
@@ -807,6 +880,7 @@
             mapped = decode(op.address, False) is not None
             if not mapped or not sample_address(op.address) or MAP_BASE <= op.address < MAP_END:
                 raise CaseError("%s must read a sample-side register" % op.where())
+            self.fabric_resets.append((op.s_lo, op.e_lo - 1, op.e_hi))
             self._push(op.e_hi, 6, self._cut_read, op)
         elif kind in BUS_OPS:
             self._push(op.e_hi, 6, self._bus_op, op)
@@ -824,8 +898,23 @@
         origin = self._new_origin()
         self.irq_status = 0
         self.irq_enable = 0
-        for bit in range(4):
-            self.touch("irq%d" % bit, op.s_lo, op.e_hi + FABRIC_WAKE, "op", "w", origin, op.where(), op.index)
+        self.unknown[IRQ_STATUS] = 0
+        self.irq_actions.append(IrqAction("reset", op.s_lo, op.e_hi + FABRIC_WAKE, 0, op_index=op.index))
+        for bit in range(IRQ_BITS):
+            self.touch("irq%d" % bit, op.s_lo, op.e_hi + FABRIC_WAKE, "op", "w", origin, op.where(), op.index,
+                       resolves=True)
+
+    def _fabric_outcome(self, cause):
+        """Raised, lost or either for an event with an exact cause cycle, against the fabric resets."""
+        cause_ns = cause * SAMPLE_PERIOD_NS + DRIVE_SKEW_NS
+        outcome = "raised"
+        for fall, rise_lo, rise_hi in self.fabric_resets:
+            if fall > self.now or cause_ns > rise_hi * SAMPLE_PERIOD_NS + FABRIC_RAISE_NS:
+                continue
+            if cause_ns <= rise_lo * SAMPLE_PERIOD_NS - FABRIC_LOST_NS:
+                return "lost"
+            outcome = "either"
+        return outcome
 
     @staticmethod
     def _check_reset_lengths(op, sample_count, fabric_count):
@@ -920,12 +1009,24 @@
         data = op.data
         origin = self._new_origin()
         if address == IRQ_STATUS:
-            self.irq_status &= ~data & 0xF
-            for bit in range(4):
+            cleared = data & IRQ_MASK
+            self.irq_status &= ~cleared
+            self.irq_actions.append(IrqAction("clear", op.s_lo, op.e_hi + SETTLE, cleared, op_index=op.index))
+            if op.loose:
+                # A clear allowed to race an arrival leaves the racing bits unknown
+                self.loose_clears.append((op.s_lo, op.e_hi + SETTLE, cleared))
+                for arrival_lo, arrival_hi, bits in self.arrival_windows:
+                    if bits & cleared and overlaps(op.s_lo, op.e_hi + SETTLE, arrival_lo, arrival_hi):
+                        self.unknown[IRQ_STATUS] |= bits & cleared
+                return
+            self.unknown[IRQ_STATUS] &= ~cleared
+            for bit in range(IRQ_BITS):
                 if data >> bit & 1:
                     self.touch("irq%d" % bit, op.s_lo, op.e_hi + SETTLE, "op", "w", origin, op.where(), op.index)
         elif address == IRQ_ENABLE:
-            self.irq_enable = data & 0xF
+            self.irq_enable = data & IRQ_MASK
+            self.irq_actions.append(IrqAction("enable", op.s_lo, op.e_hi + SETTLE, self.irq_enable,
+                                              op_index=op.index))
         elif address == CTRL:
             self._command(op, origin)
         elif address in CONFIG:
@@ -1019,8 +1120,10 @@
             "IRQ": int(bool(self.irq_status & self.irq_enable)),
             "TGT": None,
             "NOTGT": None,
+            "RISES": None,
         }[op.kind]
         op.irq_enable = self.irq_enable
+        op.unknown = self.unknown[IRQ_STATUS]
 
     # Events of the record pipeline
 
@@ -1029,15 +1132,33 @@
         self.uncertain(address, lo, hi, 0xFFFF)
         self.touch(address, lo, hi, "event", "c", self._new_origin(), note)
 
-    def _raise_event(self, bit, lo, hi, note, op_index=None):
-        self.touch("sample", lo, hi, "event", "r", self._new_origin(), note, op_index)
-        self._push(hi + SETTLE, 5, self._irq_arrive, bit, lo, hi + CROSSING, note, op_index)
-
-    def _irq_arrive(self, bit, lo, hi, note, op_index):
-        if not self.irq_status >> bit & 1:
-            self.uncertain(IRQ_STATUS, lo, hi, 1 << bit, op_index)
-        self.irq_status |= 1 << bit
-        self.touch("irq%d" % bit, lo, hi, "event", "c", self._new_origin(), note, op_index)
+    def _raise_event(self, bit, lo, hi, note, op_index=None, exact=False):
+        """Send an event, exact when lo is the pin cycle of its cause."""
+        self.events.append((lo, bit))
+        if not exact:
+            self.touch("sample", lo, hi, "event", "r", self._new_origin(), note, op_index)
+        self._push(hi + SETTLE, 5, self._irq_arrive, bit, lo, hi + CROSSING, note, op_index, exact, False)
+
+    def _irq_arrive(self, bit, lo, hi, note, op_index, exact, either):
+        if exact:
+            outcome = self._fabric_outcome(lo)
+            if outcome == "lost":
+                return
+            either = either or outcome == "either"
+        mask = 1 << bit
+        certain = self.irq_status & mask and not self.unknown[IRQ_STATUS] & mask
+        if not self.irq_status & mask:
+            self.uncertain(IRQ_STATUS, lo, hi, mask, op_index)
+        self.irq_status |= mask
+
+        # An outcome left open by a reset, or a clear that races the arrival, leaves the bit unknown
+        racing = any(bits & mask and overlaps(lo, hi, clear_lo, clear_hi)
+                     for clear_lo, clear_hi, bits in self.loose_clears)
+        if (either or racing) and not certain:
+            self.unknown[IRQ_STATUS] |= mask
+        self.arrival_windows.append((lo, hi, mask))
+        self.irq_actions.append(IrqAction("set", lo, hi, mask, optional=either))
+        self.touch("irq%d" % bit, lo, hi, "event", "c", self._new_origin(), note, op_index, exact=exact)
 
     def _open(self, t, half):
         position = self.config[POSITION]
@@ -1061,7 +1182,7 @@
         self.halves[record.half] = None
         self.uncertain(PIPE_STATUS, t, t + SETTLE, PIPE_CAPTURING)
         self._count(SYNC_ERRORS, t, t + SETTLE, "drop of %r" % record)
-        self._raise_event(IRQ_RECORD_DROPPED, t, t + SETTLE, "drop of %r" % record)
+        self._raise_event(IRQ_RECORD_DROPPED, t, t + SETTLE, "drop of %r" % record, exact=True)
 
     def _release(self, t, record):
         record.state = "released"
@@ -1212,6 +1333,11 @@
             self.have_ref = False
         else:
             self.count = min(self.count + 1, 1 << 20)
+
+        # A fall of the lock outside reset and BIST is a lock loss
+        if self.locked and not locked:
+            self.lock_losses.append(t)
+            self._raise_event(IRQ_LOCK_LOST, t, t + SETTLE, "lock loss at %d" % t, exact=True)
         self._set_lock(t, locked)
 
         # Timing error of the cycle
@@ -1248,7 +1374,7 @@
                 self._open(t, free[0])
             else:
                 self._count(NO_HALF_DROPS, t, t + SETTLE, "no half at %d" % t)
-                self._raise_event(IRQ_RECORD_DROPPED, t, t + SETTLE, "no half at %d" % t)
+                self._raise_event(IRQ_RECORD_DROPPED, t, t + SETTLE, "no half at %d" % t, exact=True)
 
         # Jitter sums
         if locked:
@@ -1274,6 +1400,7 @@
                 self._settle_irq(op)
             elif op.kind == "BIST":
                 self._settle_bist(op)
+        self._settle_rises()
         self._settle_targets()
         self._settle_ted()
 
@@ -1290,6 +1417,8 @@
                         continue
                     if first.mode == "c" and second.mode == "c":
                         continue
+                    if (first.exact and second.resolves) or (first.resolves and second.exact):
+                        continue
                     if first.lo - MARGIN <= second.hi and second.lo - MARGIN <= first.hi:
                         raise CaseError("race on %s: %s [%d, %d] against %s [%d, %d]"
                                         % (NAMES.get(resource, resource), first.note, first.lo,
@@ -1338,13 +1467,69 @@
             raise CaseError("%s reads 0x%08x, the case meant 0x%08x" % (op.where(), value, op.expect))
 
     def _settle_irq(self, op):
-        unsure = self._window_mask(IRQ_STATUS, op) & op.irq_enable
+        unsure = (self._window_mask(IRQ_STATUS, op) | op.unknown) & op.irq_enable
         if unsure:
             raise CaseError("%s is not certain" % op.where())
         op.value = op.nominal
         if op.expect is not None and op.expect != op.value:
             raise CaseError("%s sees irq %d, the case meant %d" % (op.where(), op.value, op.expect))
 
+    def _settle_rises(self):
+        """Count the rises of irq between RISES checks, over every order that the windows allow."""
+        checks = [op for op in self.ops if op.kind == "RISES"]
+        if not checks:
+            return
+        counts = {op.index: set() for op in checks}
+        actions = self.irq_actions + [IrqAction("check", op.s_lo, op.s_hi, 0, op_index=op.index) for op in checks]
+
+        # Group the changes whose windows overlap, since only their order within a group is open
+        groups = []
+        for action in sorted(actions, key=lambda a: (a.lo, a.number)):
+            if groups and action.lo - MARGIN <= groups[-1][0]:
+                groups[-1][0] = max(groups[-1][0], action.hi)
+                groups[-1][1].append(action)
+            else:
+                groups.append([action.hi, [action]])
+        states = {(0, 0, 0)}
+        for _, group in groups:
+            states = self._apply_group(group, states, counts)
+        for op in checks:
+            if len(counts[op.index]) != 1:
+                raise CaseError("%s sees %s rises depending on the order" % (op.where(), sorted(counts[op.index])))
+            op.value = counts[op.index].pop()
+            if op.expect is not None and op.expect != op.value:
+                raise CaseError("%s sees %d rises, the case meant %d" % (op.where(), op.value, op.expect))
+
+    @staticmethod
+    def _apply_group(actions, states, counts):
+        # The bench runs the ops one after another, so only the arrivals move among them
+        writes = sorted((a for a in actions if a.kind != "set"), key=lambda a: a.op_index)
+        arrivals = [a for a in actions if a.kind == "set"]
+        if (len(writes) + 1) ** len(arrivals) * 2 ** len(arrivals) > 50000:
+            raise CaseError("%d events overlap %d interrupt writes" % (len(arrivals), len(writes)))
+        choices = [range(len(writes) + 1)] * len(arrivals)
+        choices += [(True, False) if a.optional else (True,) for a in arrivals]
+        outcomes = set()
+        for choice in itertools.product(*choices):
+            places, taken = choice[:len(arrivals)], choice[len(arrivals):]
+            order = []
+            for place, write in enumerate(writes + [None]):
+                order += [a for a, at, take in zip(arrivals, places, taken) if at == place and take]
+                if write is not None:
+                    order.append(write)
+            for status, enable, rises in states:
+                for action in order:
+                    if action.kind == "check":
+                        counts[action.op_index].add(rises)
+                        rises = 0
+                        continue
+                    before = status & enable
+                    status, enable = action.apply(status, enable)
+                    if status & enable and not before:
+                        rises += 1
+                outcomes.add((status, enable, rises))
+        return outcomes
+
     def _settle_bist(self, op):
         if self._window_mask("mbist", op):
             raise CaseError("%s is not certain" % op.where())
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -169,8 +169,8 @@
             raise tm.CaseError("%s: op wanted at %d, the bus is busy until %d" % (self.name, at, self.head))
         return at
 
-    def write(self, address, value, at=0, note=""):
-        return self._op(at, "W", address=address, data=value, note=note)
+    def write(self, address, value, at=0, note="", loose=False):
+        return self._op(at, "W", address=address, data=value, note=note, loose=loose)
 
     def read(self, address, at=0, mask=0xFFFFFFFF, loose=False, expect=None, note="", behind=False):
         return self._op(at, "R", behind=behind, address=address, mask=mask, loose=loose, expect=expect,
@@ -214,6 +214,9 @@
     def irq(self, at=0, expect=None):
         return self._op(at, "IRQ", expect=expect)
 
+    def rises(self, at=0, expect=None):
+        return self._op(at, "RISES", expect=expect)
+
     def mark(self, name, at):
         return self._op(self.exact(at), "MARK", name=name)
 
@@ -317,6 +320,64 @@
     return result
 
 
+# Lock losses
+
+# A check this long after a lock loss sees its event settled, and a RISES check this long after an
+# interrupt change keeps clear of it
+LOSS_SETTLE = tm.SETTLE + tm.CROSSING + tm.MARGIN + 20
+CHANGE_GAP = tm.MARGIN + tm.SETTLE + 5
+CAUSE_DELAY = 200
+
+
+def lose_lock(case, cause, zone, offset, delay=CAUSE_DELAY):
+    """Lock on two syncs, then lose the lock by a cause; returns the cycle of the loss."""
+    case.frame(zone, offset)
+    locked = case.length
+    if cause == "valid":
+        case.frame(zone, offset, cycles=delay)
+        loss = case.length
+    elif cause == "early":
+        case.frame(zone, offset, syncs=(0, delay), cycles=delay + 1)
+        loss = locked + delay
+    elif cause == "late":
+        case.frame(zone, offset, cycles=FRAME + 5)
+        case.frame(zone, offset, cycles=1)
+        loss = locked + FRAME
+    elif cause == "missing":
+        case.frame(zone, offset, cycles=FRAME + delay)
+        loss = locked + FRAME
+    else:
+        raise ValueError("no cause %s" % cause)
+    case.idle(1)
+    return loss
+
+
+def loss_chain(case, zone, offset, count):
+    """A sync and an early sync one cycle later every 2,049 cycles; returns the cycles of the losses."""
+    case.frame(zone, offset)
+    first = case.length
+    for _ in range(count):
+        case.frame(zone, offset, syncs=(0, 1), cycles=FRAME + 1)
+    case.idle(1)
+    return [first + 1 + (FRAME + 1) * number for number in range(count)]
+
+
+def check_losses(case, result, wanted, lo, hi):
+    losses = [t for t in result.lock_losses if lo <= t <= hi]
+    if losses != list(wanted):
+        raise tm.CaseError("%s: lock losses at %r in [%d, %d], wanted %r" % (case.name, losses, lo, hi, list(wanted)))
+
+
+def check_outcome(case, op, bits, outcome):
+    """Check the model's outcome of a crossing: set, clear or either under the bits."""
+    if outcome == "either":
+        good = not op.out_mask & bits
+    else:
+        good = op.out_mask & bits == bits and op.out_data & bits == (bits if outcome == "set" else 0)
+    if not good:
+        raise tm.CaseError("%s: %s is not %s under 0x%02x" % (case.name, op.where(), outcome, bits))
+
+
 # Run 1: reduced scan
 
 def case_scan():
@@ -355,9 +416,9 @@
     case.read(NO_HALF_DROPS)
     case.read(SCAN_ID, expect=1)
     case.read(PIPE_STATUS, expect=0)
-    case.read(IRQ_STATUS, expect=0x3)
+    case.read(IRQ_STATUS, expect=0x13)
     case.irq(expect=1)
-    case.write(IRQ_STATUS, 0xF)
+    case.write(IRQ_STATUS, 0x1F)
     case.irq(expect=0)
 
     # Fit zone 3, then zone 9
@@ -464,9 +525,9 @@
     reset_at = taken + 600
     case.sample_reset(reset_at)
     case.read_error(ENABLE, note="first cycle after the sample reset")
-    case.read(IRQ_STATUS, expect=0x3, note="kept through the sample reset")
+    case.read(IRQ_STATUS, expect=0x13, note="kept through the sample reset")
     case.irq(expect=1)
-    case.write(IRQ_STATUS, 0x3)
+    case.write(IRQ_STATUS, 0x13)
     case.irq(expect=0)
     settle = reset_at + 24 + tm.MARGIN + 30
     for address in (RECORDS, SYNC_ERRORS, ENABLE):
@@ -489,10 +550,100 @@
     case.read(RECORDS, expect=1)
     case.read(SYNC_ERRORS, expect=0)
     case.read(NO_HALF_DROPS, expect=0)
+    lock_events(case, zone)
     case.end(case.head + 20)
     return case
 
 
+def lock_events(case, zone):
+    # Each cause of a loss with capture off and on, and lock_lost enabled or masked
+    points = [("valid", 0, True), ("valid", 1, False), ("early", 0, False), ("early", 1, True),
+              ("late", 0, True), ("late", 1, False), ("missing", 0, False), ("missing", 1, True)]
+    case.write(CTRL, COUNT_CLEAR, at=case.quiet(case.head))
+    case.write(IRQ_STATUS, 0x1F)
+    losses = []
+    for number, (cause, capture, enabled) in enumerate(points):
+        offset = 30 + number
+        case.configure((ENABLE, capture), (POSITION, position_word(zone, offset)),
+                       at=case.quiet(case.head, 2 * tm.SAMPLE_ACCESS))
+        case.write(IRQ_ENABLE, 0x10 if enabled else 0x0F)
+        case.rises(at=case.head + CHANGE_GAP)
+        case.resume()
+        loss = lose_lock(case, cause, zone, offset)
+        losses.append(loss)
+        status = 0x10 | capture << 1
+        note = "lock loss by %s sync" % cause if cause != "valid" else "lock loss by adc_valid low"
+        case.read(IRQ_STATUS, at=loss + LOSS_SETTLE, expect=status, note=note)
+        case.rises(expect=int(enabled or bool(capture)))
+        case.irq(expect=int(enabled or bool(capture)))
+        case.read(PIPE_STATUS, mask=tm.PIPE_LOCKED | tm.PIPE_CAPTURING, expect=0)
+
+        # irq follows bit 4 of IRQ_ENABLE
+        case.write(IRQ_ENABLE, 0x0F)
+        case.irq(expect=capture)
+        case.write(IRQ_ENABLE, 0x10)
+        case.irq(expect=1)
+        case.write(IRQ_STATUS, 0x10)
+        case.irq(expect=0)
+        case.read(IRQ_STATUS, expect=status & 0xF)
+        case.write(IRQ_STATUS, 0x1F)
+    case.read(SYNC_ERRORS, expect=sum(capture for _, capture, _ in points))
+    check_losses(case, case.simulate(), losses, losses[0] - 3 * FRAME, case.length)
+
+    # Loss at the due sync, a sync one cycle later, then adc_valid low for good: one event
+    for capture, enable in ((0, 0x0F), (1, 0x10)):
+        case.configure((ENABLE, capture), at=case.quiet(case.head))
+        case.write(IRQ_ENABLE, enable)
+        case.rises(at=case.head + CHANGE_GAP)
+        case.resume()
+        case.frame(zone, 40)
+        due = case.frame(zone, 40) + FRAME
+        case.idle(1)
+        case.frame(zone, 40, cycles=1)
+        case.idle(1)
+        check_losses(case, case.simulate(), [due], due - FRAME, due + 3000)
+        raised = int(bool(enable & 0x10))
+        case.read(IRQ_STATUS, at=due + LOSS_SETTLE, expect=0x10 | capture << 1,
+                  note="sync one cycle after the loss, adc_valid low after it")
+        case.rises(expect=raised)
+        case.irq(expect=raised)
+        case.write(IRQ_STATUS, 0x1F)
+        case.irq(expect=0)
+        case.rises(at=due + 2500, expect=0)
+        case.read(IRQ_STATUS, expect=0, note="no second event")
+        case.idle_until(due + 3000)
+
+    # Two losses 2,049 cycles apart, the closest the lock allows, with a clear between them
+    case.configure((ENABLE, 1), at=case.quiet(case.head))
+    case.write(IRQ_ENABLE, 0x10)
+    case.rises(at=case.head + CHANGE_GAP)
+    case.resume()
+    case.frame(zone, 41)
+    locked = case.frame(zone, 41, syncs=(0, 1000), cycles=1000 + FRAME)
+    first = locked + 1000
+    case.frame(zone, 41, cycles=1)
+    case.idle(1)
+    second = first + FRAME + 1
+    result = case.simulate()
+    check_losses(case, result, [first, second], locked, case.length)
+    if result.raised(tm.IRQ_RECORD_DROPPED, locked, case.length) != [first, second]:
+        raise tm.CaseError("lock: the two records are not dropped at the two losses")
+    case.read(IRQ_STATUS, at=first + LOSS_SETTLE, expect=0x12, note="early sync")
+    case.rises(expect=1)
+    case.write(IRQ_STATUS, 0x1F)
+    case.read(IRQ_STATUS, expect=0)
+    case.rises(at=case.head + CHANGE_GAP, expect=0)
+    case.read(IRQ_STATUS, at=second + LOSS_SETTLE, expect=0x12, note="adc_valid low 2,049 cycles after")
+    case.rises(expect=1)
+    case.irq(expect=1)
+    case.write(IRQ_STATUS, 0x1F)
+    case.irq(expect=0)
+    case.read(SYNC_ERRORS, expect=sum(capture for _, capture, _ in points) + 3)
+
+    # Clears of lock_lost and record_dropped around the arrival of a loss that drops a record
+    clear_race(case, zone, 42, (-4, -1, 1, 3, 5, 8), 1)
+
+
 # Run 3: configuration against the record tag
 
 def case_config():
@@ -586,7 +737,7 @@
             case.write(address, value)
             case.read(address, expect=value & mask)
     case.write(IRQ_ENABLE, 0xFFFFFFFF)
-    case.read(IRQ_ENABLE, expect=0xF)
+    case.read(IRQ_ENABLE, expect=0x1F)
     case.write(IRQ_ENABLE, 0x0)
     case.read(IRQ_ENABLE, expect=0x0)
     case.write(IRQ_STATUS, 0xFFFFFFFF)
@@ -700,10 +851,40 @@
     case.bist_check(at=leave_at + tm.MARGIN + 2 * tm.SETTLE, expect=(0, 0))
     case.read(STATUS, at=leave_at + tm.MARGIN + 30, expect=0x1)
     case.read(ENABLE, expect=0)
+    fabric_sweep(case, 0)
     case.end(case.head + 20)
     return case
 
 
+def fabric_sweep(case, zone):
+    # A lock loss and a record drop with hresetn rising in each hclk cycle around them
+    gaps = range(16, 47, 2)
+    case.configure((ENABLE, 1), (POSITION, position_word(zone, 12)), at=case.quiet(case.head, 2 * tm.SAMPLE_ACCESS))
+    case.resume()
+    losses = loss_chain(case, zone, 12, len(gaps))
+    reads = []
+    for loss, gap in zip(losses, gaps):
+        fabric = case.fabric_reset(case.exact(loss - gap))
+        note = "hresetn low from %d cycles before the loss" % gap
+        reads.append((gap, fabric, case.read(IRQ_STATUS, at=loss + LOSS_SETTLE, loose=True, note=note)))
+        case.write(IRQ_STATUS, 0x1F)
+        case.read(IRQ_STATUS, expect=0)
+
+    # Lost when the cause comes 4 ns before hresetn rises, raised 10 ns after it, either in between
+    result = case.simulate()
+    check_losses(case, result, losses, losses[0] - FRAME, case.length)
+    for gap, fabric, read in reads:
+        lead_lo = (fabric.e_lo - fabric.s_lo - gap) * tm.SAMPLE_PERIOD_NS - tm.DRIVE_SKEW_NS
+        lead_hi = (fabric.e_hi - fabric.s_hi - gap) * tm.SAMPLE_PERIOD_NS - tm.DRIVE_SKEW_NS
+        if lead_lo >= tm.FABRIC_LOST_NS:
+            outcome = "clear"
+        elif -lead_hi > tm.FABRIC_RAISE_NS:
+            outcome = "set"
+        else:
+            outcome = "either"
+        check_outcome(case, read, 0x12, outcome)
+
+
 # Run 5: resets
 
 def case_resets():
@@ -870,8 +1051,8 @@
     case.entry(record.index, at=case.after(record), note="first record after both resets")
     case.valid_word(record.index, expect=1 << (record.index & 31))
     case.read(RECORDS, expect=1)
-    case.read(IRQ_STATUS, expect=0x1)
-    case.write(IRQ_STATUS, 0xF)
+    case.read(IRQ_STATUS, expect=0x11)
+    case.write(IRQ_STATUS, 0x1F)
 
     # A read and a write cut by rst_sample_n in each hclk cycle of the handshake and past its end
     for delay in range(12):
@@ -886,10 +1067,42 @@
             case.read(LP_GAIN, expect=tm.CONFIG[LP_GAIN][1])
     case.read(IRQ_STATUS, expect=0, note="no event from the cut accesses")
     case.irq(expect=0)
+    reset_sweep(case, zone)
     case.end(case.head + 20)
     return case
 
 
+def reset_sweep(case, zone):
+    # A lock loss with rst_sample_n falling in each cycle of its crossing, irq held off so that an
+    # event that arrives after the fall does not raise it
+    points = [(delay, None) for delay in range(-2, 11)] + [(8, 357), (12, None)]
+    case.write(IRQ_ENABLE, 0x0)
+    case.write(IRQ_STATUS, 0x1F)
+    reads = []
+    for number, (delay, phase) in enumerate(points):
+        capture = number % 2
+        offset = 40 + number
+        case.configure((ENABLE, capture), (POSITION, position_word(zone, offset)),
+                       at=case.quiet(case.head, 2 * tm.SAMPLE_ACCESS))
+        case.resume()
+        loss = lose_lock(case, "valid", zone, offset)
+        case.sample_reset(loss + delay, phase=phase)
+        fall = "rst_sample_n %d cycles after the loss%s" % (delay, "" if phase is None else ", %d ps" % phase)
+        read = case.read(IRQ_STATUS, at=loss + delay + tm.SAMPLE_RESET_MIN + LOSS_SETTLE, loose=True, note=fall)
+        reads.append((loss, delay, phase, capture, read))
+        case.write(IRQ_STATUS, 0x1F)
+        case.read(IRQ_STATUS, expect=0)
+
+    # Raised when the cause leads the fall by more than 6 ns, nothing when the reset came first
+    result = case.simulate()
+    for loss, delay, phase, capture, read in reads:
+        lead = delay * tm.SAMPLE_PERIOD_NS + (0 if phase is None else phase / 1000.0 - tm.DRIVE_SKEW_NS)
+        bits = 0x10 | capture << 1
+        outcome = "set" if lead > tm.RAISE_BEFORE_NS else "clear" if delay <= 0 else "either"
+        check_outcome(case, read, bits, outcome)
+        check_losses(case, result, [loss] if delay > 0 else [], loss - FRAME, loss + 100)
+
+
 # Run 6: memory BIST
 
 def case_bist():
@@ -962,12 +1175,77 @@
     record = case.record(after)
     case.entry(record.index, at=case.after(record), note="first record after BIST")
     case.valid_word(record.index, expect=1 << (record.index & 31))
-    case.read(IRQ_STATUS, expect=0x1)
+    case.read(IRQ_STATUS, expect=0x11)
     case.read(MAP_BASE + 8 * case.record(opens[0]).index, loose=True, note="BIST data")
+    bist_events(case, zone)
     case.end(case.head + 20)
     return case
 
 
+def bist_short(case, enter, note):
+    """BIST entered and left before it finishes, with IRQ_STATUS read on both sides of the exit."""
+    case.mbist(1, enter)
+    case.read(IRQ_STATUS, at=enter + tm.MARGIN + 30, expect=0, note=note)
+    leave = case.head + 200
+    case.mbist(0, leave)
+    case.read(IRQ_STATUS, at=leave + tm.MARGIN + 30, expect=0, note=note)
+    return leave
+
+
+def bist_events(case, zone):
+    # A loss and its clear, then BIST entered and left with the lock down
+    case.write(IRQ_STATUS, 0x1F)
+    case.write(IRQ_ENABLE, 0x10)
+    case.rises(at=case.head + CHANGE_GAP)
+    case.resume()
+    loss = lose_lock(case, "valid", zone, 8)
+    case.read(IRQ_STATUS, at=loss + LOSS_SETTLE, expect=0x10)
+    case.rises(expect=1)
+    case.write(IRQ_STATUS, 0x1F)
+    case.read(IRQ_STATUS, expect=0)
+    case.rises(at=case.head + CHANGE_GAP, expect=0)
+    leave = bist_short(case, case.head + 20, "cleared before BIST")
+    case.rises(at=leave + tm.MARGIN + 2 * tm.SETTLE, expect=0)
+
+    # BIST entered on a locked stream, with the lock-loss toggle moved an odd number of times
+    result = case.simulate()
+    if len(result.lock_losses) % 2 == 0:
+        case.resume()
+        loss = lose_lock(case, "early", zone, 8)
+        case.read(IRQ_STATUS, at=loss + LOSS_SETTLE, expect=0x10)
+        case.write(IRQ_STATUS, 0x1F)
+        case.rises(at=case.head + CHANGE_GAP, expect=1)
+    case.resume()
+    case.frame(zone, 8)
+    locked = case.frame(zone, 8, cycles=1300)
+    case.idle(1)
+    leave = bist_short(case, locked + 1000, "lock lost by BIST entry")
+    case.rises(at=leave + tm.MARGIN + 2 * tm.SETTLE, expect=0)
+    result = case.simulate()
+    if len(result.lock_losses) % 2 == 0 or result.lock_losses[-1] > locked:
+        raise tm.CaseError("bist: %d lock losses before BIST on the locked stream" % len(result.lock_losses))
+
+    # A loss in each of a few cycles before BIST entry, counted from the synchronized mbist_en
+    case.write(IRQ_ENABLE, 0x0)
+    reads = []
+    for number, delay in enumerate((1, 3, 5, 8, 9, 12)):
+        capture = number % 2
+        case.configure((ENABLE, capture), at=case.quiet(case.head))
+        case.resume()
+        loss = lose_lock(case, "valid", zone, 8)
+        case.mbist(1, loss + delay - tm.SYNC_STAGES)
+        leave = case.head + 200
+        case.mbist(0, leave)
+        note = "BIST entry %d cycles after the loss" % delay
+        reads.append((delay, capture, case.read(IRQ_STATUS, at=leave + tm.MARGIN + 30, loose=True, note=note)))
+        case.write(IRQ_STATUS, 0x1F)
+        case.read(IRQ_STATUS, expect=0)
+    case.simulate()
+    for delay, capture, read in reads:
+        lead = delay * tm.SAMPLE_PERIOD_NS - tm.DRIVE_SKEW_NS
+        check_outcome(case, read, 0x10 | capture << 1, "set" if lead > tm.RAISE_BEFORE_NS else "either")
+
+
 # Run 7: fits and saturation
 
 def case_fit():
@@ -1252,10 +1530,19 @@
     opens = steady_opens(first, 4)
     plan = [(zone, 0), (zone, 1), (zone, 2), (zone, 3)]
     starts = [0, tm.RECORD_SAMPLES - 191, CENTRED_START, CENTRED_START]
+    pair = (opens[1] + FRAME, opens[1] + 2 * FRAME)
     for sync, place, start in zip(opens[1:], plan[1:], starts[1:]):
         case.write(POSITION, position_word(*place), at=sync - 1000)
         case.write(WINDOW, start, at=sync - 800)
 
+        # The two syncs after the second record find no half, the closest two record drops can be
+        if sync == opens[1]:
+            case.read(IRQ_STATUS, at=pair[0] + LOSS_SETTLE, mask=0x2, expect=0x2, note="first sync with no half")
+            case.write(IRQ_STATUS, 0x2)
+            case.read(IRQ_STATUS, mask=0x2, expect=0)
+            case.read(IRQ_STATUS, at=pair[1] + LOSS_SETTLE, mask=0x2, expect=0x2,
+                      note="second sync with no half, 2,048 cycles later")
+
     # Peak at lag index 0, at 191, a flat negative profile and a flat positive one
     case.idle(first)
     for sync in range(first, opens[-1] + 1, FRAME):
@@ -1266,7 +1553,9 @@
         else:
             case.frame(zone, 0, delay=0.0)
     case.frame(zone, 3, cycles=1)
-    check_opens(case, opens, plan)
+    result = check_opens(case, opens, plan)
+    if result.raised(tm.IRQ_RECORD_DROPPED, opens[1], opens[2]) != list(pair):
+        raise tm.CaseError("peak: no-half drops at %r" % result.raised(tm.IRQ_RECORD_DROPPED, opens[1], opens[2]))
     records = [case.record(sync) for sync in opens]
     shapes = [(records[0].position, 0), (records[1].position, 16 * 191), (records[2].width, 0),
               (records[3].width, 16 * 191)]
@@ -1278,18 +1567,25 @@
     for record in records:
         case.entry(record.index, at=at, note="peak edge case, offset %d" % record.offset)
         at = 0
-    case.read(IRQ_STATUS, expect=0x3)
+    case.read(IRQ_STATUS, expect=0x13)
     case.irq(expect=0)
-    for enable, level in ((0x1, 1), (0x2, 1), (0x4, 0), (0x8, 0), (0x3, 1)):
+    for enable, level in ((0x1, 1), (0x2, 1), (0x4, 0), (0x8, 0), (0x10, 1), (0x3, 1)):
         case.write(IRQ_ENABLE, enable)
         case.irq(expect=level)
     case.write(IRQ_STATUS, 0x1)
-    case.read(IRQ_STATUS, expect=0x2)
+    case.read(IRQ_STATUS, expect=0x12)
     case.irq(expect=1)
     case.write(IRQ_ENABLE, 0x1)
     case.irq(expect=0)
     case.write(IRQ_STATUS, 0x2)
+    case.read(IRQ_STATUS, expect=0x10)
+    case.write(IRQ_ENABLE, 0xF)
+    case.irq(expect=0)
+    case.write(IRQ_ENABLE, 0x1F)
+    case.irq(expect=1)
+    case.write(IRQ_STATUS, 0x10)
     case.read(IRQ_STATUS, expect=0x0)
+    case.irq(expect=0)
 
     # A fit over the four offsets, with only fit_error enabled
     case.configure((IRQ_ENABLE, 0x8), (FIT_CTRL, zone), (LP_GAIN, 0xFF00), (WC_GAIN, 0x0040))
@@ -1301,10 +1597,37 @@
     case.irq(expect=0)
     case.write(IRQ_ENABLE, 0x4)
     case.irq(expect=1)
+    clear_race(case, zone, 20, range(-8, 11), 0)
     case.end(case.head + 20)
     return case
 
 
+def clear_race(case, zone, offset, delays, capture):
+    """Clear the bits of a loss in each of the delays around its arrival, with lock_lost enabled."""
+    # Whatever the order, irq rises exactly once, because the clear loses to an arrival in the same cycle
+    bits = 0x10 | capture << 1
+    case.write(IRQ_STATUS, 0x1F)
+    case.write(IRQ_ENABLE, 0x10)
+    case.irq(expect=0)
+    case.configure((ENABLE, capture), at=case.quiet(case.head))
+    case.resume()
+    losses = loss_chain(case, zone, offset, len(delays))
+    reads = []
+    for loss, delay in zip(losses, delays):
+        case.rises(at=case.head + CHANGE_GAP)
+        case.write(IRQ_STATUS, bits, at=case.exact(loss + delay), loose=True,
+                   note="clear %d cycles after the loss" % delay)
+        reads.append(case.read(IRQ_STATUS, at=loss + LOSS_SETTLE, loose=True))
+        case.rises(expect=1)
+        case.write(IRQ_STATUS, 0x1F)
+        case.read(IRQ_STATUS, expect=0)
+        case.irq(expect=0)
+    result = case.simulate()
+    check_losses(case, result, losses, losses[0] - FRAME, case.length)
+    for read in reads:
+        check_outcome(case, read, bits, "either")
+
+
 CASES = {
     "scan": case_scan,
     "lock": case_lock,
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -369,13 +369,174 @@
         tm.Block(96).run(quiet_stream(4000), ops)
 
 
+# Lock-loss events
+
+def base_ops(*ops, end=20000):
+    return [tm.Op(0, "RSTS", count=24), tm.Op(0, "RSTH", count=9)] + list(ops) + [tm.Op(end, "END")]
+
+
+def first_loss(result):
+    assert len(result.lock_losses) >= 1
+    return result.lock_losses[0]
+
+
+def run(stim, *ops, end=20000):
+    return tm.Block(96).run(stim, base_ops(*ops, end=end))
+
+
+def test_each_cause_loses_the_lock_once():
+    locked = 500 + 2048
+    causes = {}
+    stim = steady_stream(500, 4)
+    stim.valid[locked + 700] = 0
+    causes["adc_valid low"] = (stim, locked + 700)
+    stim = steady_stream(500, 4)
+    stim.sync[locked + 700] = 1
+    causes["early sync"] = (stim, locked + 700)
+    stim = steady_stream(500, 4)
+    stim.sync[locked + 2048] = 0
+    stim.sync[locked + 2053] = 1
+    causes["late sync"] = (stim, locked + 2048)
+    stim = steady_stream(500, 4)
+    stim.sync[locked + 2048] = 0
+    causes["missing sync"] = (stim, locked + 2048)
+    for name, (stim, loss) in causes.items():
+        result = run(stim)
+        # The last loss is the end of the stream
+        assert result.lock_losses[:-1] == [loss], name
+        assert result.raised(tm.IRQ_LOCK_LOST, 0, loss + 1000) == [loss], name
+
+
+def test_lock_loss_sets_bit_4_and_irq_follows_its_enable():
+    stim = steady_stream(500, 3)
+    stim.valid[3000] = 0
+    result = run(stim, tm.Op(200, "W", address=tm.IRQ_ENABLE, data=0xFFFFFFFF),
+                 tm.Op(250, "R", address=tm.IRQ_ENABLE), tm.Op(400, "RISES"),
+                 tm.Op(3300, "R", address=tm.IRQ_STATUS), tm.Op(3320, "IRQ"), tm.Op(3450, "RISES"),
+                 tm.Op(3600, "W", address=tm.IRQ_ENABLE, data=0xF), tm.Op(3620, "IRQ"),
+                 tm.Op(3700, "W", address=tm.IRQ_STATUS, data=0xFFFFFFFF), tm.Op(3720, "R", address=tm.IRQ_STATUS),
+                 tm.Op(3800, "R", address=tm.ID))
+    enable, _, status, irq, rises, _, masked, _, cleared, identity = result.ops[3:13]
+    assert enable.out_data == 0x1F
+    assert status.out_data == 0x10 and status.out_mask == 0xFFFFFFFF
+    assert irq.value == 1 and rises.value == 1 and masked.value == 0
+    assert cleared.out_data == 0 and identity.out_data == 0x54434502
+
+
+def test_losses_stay_2049_cycles_apart():
+    # Two losses 2,049 cycles apart: an early sync, then adc_valid low after the relock
+    stim = steady_stream(500, 5)
+    early = 500 + 2048 + 700
+    stim.sync[early:] = 0
+    stim.sync[early] = 1
+    stim.sync[early + 2048] = 1
+    stim.valid[early + 2049] = 0
+    result = run(stim)
+    assert result.lock_losses[:2] == [early, early + 2049]
+
+    # Random slips, drops and extra syncs never bring two losses closer
+    rng = np.random.default_rng(11)
+    for _ in range(20):
+        stim = steady_stream(300, 12)
+        for cycle in rng.integers(500, len(stim) - 10, 12):
+            kind = rng.integers(3)
+            if kind == 0:
+                stim.valid[cycle:cycle + rng.integers(1, 4)] = 0
+            elif kind == 1:
+                stim.sync[cycle] = 1
+            else:
+                stim.sync[cycle] ^= 1
+                stim.sync[cycle + 1] = 1
+        losses = run(stim, end=len(stim) + 10).lock_losses
+        assert all(b - a >= 2049 for a, b in zip(losses, losses[1:]))
+
+
+def test_one_loss_when_a_sync_follows_the_loss_at_once():
+    stim = steady_stream(500, 3)
+    due = 500 + 2 * 2048
+    stim.valid[due] = 0
+    stim.sync[due + 1] = 1
+    stim.valid[due + 2:] = 0
+    result = run(stim)
+    assert result.lock_losses == [due]
+
+
+def test_reset_and_bist_lose_the_lock_without_an_event():
+    stim = steady_stream(300, 8)
+    result = run(stim, tm.Op(3000, "RSTS", count=24), tm.Op(9000, "MBIST", value=1),
+                 tm.Op(9300, "MBIST", value=0), end=len(stim) - 10)
+    assert result.lock_losses == []
+    assert [locked for _, locked in result.lock_changes] == [True, True, True]
+
+
+def sample_reset_read(delay, phase=None):
+    stim = steady_stream(300, 3)
+    loss = 300 + 2048 + 500
+    stim.valid[loss:] = 0
+    result = run(stim, tm.Op(loss + delay, "RSTS", count=24, phase=phase),
+                 tm.Op(loss + 400, "R", address=tm.IRQ_STATUS, loose=True), end=6000)
+    return result.ops[-2]
+
+
+def test_sample_reset_window():
+    assert sample_reset_read(-1).out_mask & 0x10 and not sample_reset_read(-1).out_data
+    assert sample_reset_read(0).out_mask & 0x10 and not sample_reset_read(0).out_data
+    for delay in range(1, 9):
+        assert not sample_reset_read(delay).out_mask & 0x10, delay
+    assert sample_reset_read(8, 357).out_data == 0x10
+    assert sample_reset_read(9).out_data == 0x10
+
+
+def fabric_reset_read(gap):
+    stim = steady_stream(300, 3)
+    loss = 300 + 2048 + 500
+    stim.valid[loss:] = 0
+    result = run(stim, tm.Op(loss - gap, "RSTH", count=9),
+                 tm.Op(loss + 400, "R", address=tm.IRQ_STATUS, loose=True), end=6000)
+    return result.ops[-2]
+
+
+def test_fabric_reset_window():
+    # hresetn rises 25 to 30 cycles after the op starts, gap cycles before the loss
+    for gap in (19, 0, -10):
+        read = fabric_reset_read(gap)
+        assert read.out_mask & 0x10 and not read.out_data & 0x10, gap
+    for gap in (20, 30, 43):
+        assert not fabric_reset_read(gap).out_mask & 0x10, gap
+    for gap in (44, 100):
+        assert fabric_reset_read(gap).out_data == 0x10, gap
+
+
+def clear_race_ops(loose):
+    return [tm.Op(200, "W", address=tm.IRQ_ENABLE, data=0x10), tm.Op(400, "RISES"),
+            tm.Op(3005, "W", address=tm.IRQ_STATUS, data=0x10, loose=loose),
+            tm.Op(3300, "R", address=tm.IRQ_STATUS, loose=True), tm.Op(3400, "RISES")]
+
+
+def test_clear_racing_a_loss_leaves_the_bit_open_and_one_rise():
+    stim = steady_stream(500, 3)
+    stim.valid[3000] = 0
+    result = run(stim, *clear_race_ops(True))
+    read, rises = result.ops[-3:-1]
+    assert not read.out_mask & 0x10 and rises.value == 1
+    with pytest.raises(tm.CaseError, match="race"):
+        run(stim, *clear_race_ops(False))
+
+
+def test_rises_refuses_an_arrival_around_it():
+    stim = steady_stream(500, 3)
+    stim.valid[3000] = 0
+    with pytest.raises(tm.CaseError, match="depending on the order"):
+        run(stim, tm.Op(200, "W", address=tm.IRQ_ENABLE, data=0x10), tm.Op(3020, "RISES"))
+
+
 # Case files
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASE_ROOT = os.path.join(REPOSITORY, "tests", "cases")
 OP_ARGUMENTS = {"W": (2,), "R": (3,), "WE": (3,), "RE": (2,), "RSTS": (1, 2), "RSTH": (1,),
                 "RCUT": (3,), "RSTB": (3,), "SCUT": (6,), "MBIST": (1,), "BIST": (2,), "TGT": (2,),
-                "NOTGT": (0,), "IRQ": (1,), "MARK": (1,), "END": (0,)}
+                "NOTGT": (0,), "IRQ": (1,), "RISES": (1,), "MARK": (1,), "END": (0,)}
 
 
 def check_hex_file(path, digits, reserved):
