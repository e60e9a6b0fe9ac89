# Bayeux-TCE reference model

import heapq
from collections import defaultdict

import numpy as np

# Record and map sizes
RECORD_CYCLES = 2048
RECORD_SAMPLES = 8192
WINDOW_LAGS = 192
ENTRY_COUNT = 1024
OFFSET_COUNT = 64
LAST_COUNT = RECORD_CYCLES - 1

# Schedule bounds in pin cycles
RELEASE_GAP = 32
WRITE_LIMIT = 1200
FIT_LIMIT = 2000
BIST_SHORTEST = 2400
BIST_LIMIT = 3000
SYNC_STAGES = 3
RESET_STAGES = 4

# Bus timing in pin cycles
SAMPLE_PERIOD_NS = 0.714
HCLK_PERIOD_NS = 2.0
HCLK_CYCLES = HCLK_PERIOD_NS / SAMPLE_PERIOD_NS
SAMPLE_ACCESS = 78
FABRIC_ACCESS = 15
FABRIC_WAKE = 17
DECISION = 6

# Shortest reset lengths, in cycles of each clock
SAMPLE_RESET_MIN = 24
FABRIC_RESET_MIN = 8

# Race of a sample reset with a request in flight
# A request leaves after the decode wait state and is answered no sooner than three sample edges
# later, and a falling rst_sample_n stops every answer from its third sample edge on.
REQUEST_LAUNCH = 1
ANSWER_FIRST = 3
RESET_ENTRY = 3

# Distance kept between a check and anything it could race with
MARGIN = 100
SETTLE = 10
CROSSING = 30
TED_GUARD = 12

# Register offsets
ID = 0x000
STATUS = 0x004
IRQ_STATUS = 0x008
IRQ_ENABLE = 0x00C
CTRL = 0x040
ENABLE = 0x044
POSITION = 0x048
WINDOW = 0x04C
PATTERN_SEED = 0x050
PATTERN_POLY = 0x054
TED_CTRL = 0x058
FIT_CTRL = 0x05C
LP_BASE = 0x060
LP_GAIN = 0x064
WC_BASE = 0x068
WC_GAIN = 0x06C
PIPE_STATUS = 0x070
RECORDS = 0x074
SYNC_ERRORS = 0x078
NO_HALF_DROPS = 0x07C
SCAN_ID = 0x080
FIT_SLOPE = 0x084
FIT_CURVE = 0x088
FIT_COUNT = 0x08C
TARGETS = 0x090
VALID_BASE = 0x100
VALID_END = 0x180
MAP_BASE = 0x2000
MAP_END = 0x4000

ID_VALUE = 0x54434501

# Field mask and reset value of every configuration register
CONFIG = {
    ENABLE: (0x0001, 0x0000),
    POSITION: (0x0F3F, 0x0000),
    WINDOW: (0x1FFF, 0x0000),
    PATTERN_SEED: (0xFFFF, 0xFFFF),
    PATTERN_POLY: (0xFFF8, 0x6000),
    TED_CTRL: (0x0003, 0x0000),
    FIT_CTRL: (0x000F, 0x0000),
    LP_BASE: (0x0FFF, 0x0800),
    LP_GAIN: (0xFFFF, 0x0000),
    WC_BASE: (0x0FFF, 0x0800),
    WC_GAIN: (0xFFFF, 0x0000),
}
RESULT_REGISTERS = (PIPE_STATUS, RECORDS, SYNC_ERRORS, NO_HALF_DROPS, SCAN_ID,
                    FIT_SLOPE, FIT_CURVE, FIT_COUNT, TARGETS)
TAG_REGISTERS = (ENABLE, POSITION, WINDOW, PATTERN_SEED, PATTERN_POLY)
FIT_REGISTERS = (FIT_CTRL, LP_BASE, LP_GAIN, WC_BASE, WC_GAIN)
COUNTERS = (RECORDS, SYNC_ERRORS, NO_HALF_DROPS)

NAMES = {
    ID: "ID", STATUS: "STATUS", IRQ_STATUS: "IRQ_STATUS", IRQ_ENABLE: "IRQ_ENABLE",
    CTRL: "CTRL", ENABLE: "ENABLE", POSITION: "POSITION", WINDOW: "WINDOW",
    PATTERN_SEED: "PATTERN_SEED", PATTERN_POLY: "PATTERN_POLY", TED_CTRL: "TED_CTRL",
    FIT_CTRL: "FIT_CTRL", LP_BASE: "LP_BASE", LP_GAIN: "LP_GAIN", WC_BASE: "WC_BASE",
    WC_GAIN: "WC_GAIN", PIPE_STATUS: "PIPE_STATUS", RECORDS: "RECORDS",
    SYNC_ERRORS: "SYNC_ERRORS", NO_HALF_DROPS: "NO_HALF_DROPS", SCAN_ID: "SCAN_ID",
    FIT_SLOPE: "FIT_SLOPE", FIT_CURVE: "FIT_CURVE", FIT_COUNT: "FIT_COUNT", TARGETS: "TARGETS",
}

# Status bits
PIPE_LOCKED = 1 << 0
PIPE_CAPTURING = 1 << 1
PIPE_ARRAY_BUSY = 1 << 2
PIPE_PEAK_BUSY = 1 << 3
PIPE_FIT_BUSY = 1 << 4
PIPE_FIT_ERROR = 1 << 5
IRQ_RECORD_DONE = 0
IRQ_RECORD_DROPPED = 1
IRQ_FIT_DONE = 2
IRQ_FIT_ERROR = 3


class CaseError(Exception):
    pass


# Arithmetic helpers

def sat_s(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def sat_u(value, width):
    return max(0, min((1 << width) - 1, value))


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Pattern

_pattern_cache = {}


def pattern_bits(seed, taps, length=RECORD_SAMPLES):
    key = (seed & 0xFFFF, taps & 0xFFF8, length)
    if key in _pattern_cache:
        return _pattern_cache[key]
    bits = [(seed >> n) & 1 for n in range(16)]
    lags = [1 + i for i in range(3, 16) if (taps >> i) & 1]
    for n in range(16, length):
        bit = 0
        for lag in lags:
            bit ^= bits[n - lag]
        bits.append(bit)
    array = np.array(bits[:length], dtype=np.int8)
    array.flags.writeable = False
    _pattern_cache[key] = array
    return array


def pattern_signs(seed, taps):
    return 2 * pattern_bits(seed, taps).astype(np.int64) - 1


# Correlation

_lag_index = (np.arange(RECORD_SAMPLES)[None, :] - np.arange(WINDOW_LAGS)[:, None])


def correlate(samples, seed, taps, start):
    x = np.asarray(samples, dtype=np.int64).reshape(-1)
    if x.size != RECORD_SAMPLES:
        raise ValueError("a record holds 8192 samples")
    signs = pattern_signs(seed, taps)
    index = (_lag_index - start) % RECORD_SAMPLES
    return [int(v) for v in (signs[index] * x[None, :]).sum(axis=1)]


# Peak

def peak_fields(profile):
    y = [int(v) for v in profile]
    last = len(y) - 1
    top = max(y)
    m = y.index(top)

    # Interpolate the position
    frac = 0
    if 0 < m < last:
        curvature = 2 * y[m] - y[m - 1] - y[m + 1]
        if curvature != 0:
            frac = trunc_div(8 * (y[m + 1] - y[m - 1]), curvature)
    position = 16 * m + frac

    # Measure the half-height width
    if top <= 0:
        return position, 0
    half = top >> 1
    left = 0
    for l in range(m - 1, -1, -1):
        if y[l] < half:
            left = 16 * l + trunc_div(16 * (half - y[l]), y[l + 1] - y[l])
            break
    right = 16 * last
    for r in range(m + 1, last + 1):
        if y[r] < half:
            right = 16 * r - trunc_div(16 * (half - y[r]), y[r - 1] - y[r])
            break
    return position, right - left


# Timing-error detector

def cycle_errors(previous_sample, previous_bit, samples, bits):
    """Sum, squared sum and count of the transition errors of one cycle."""
    total = 0
    squares = 0
    count = 0
    sample_before = previous_sample
    bit_before = previous_bit
    for lane in range(4):
        bit = bits[lane]
        sample = samples[lane]
        if bit != bit_before:
            error = sample_before + sample
            if not bit:
                error = -error
            total += error
            squares += error * error
            count += 1
        sample_before = sample
        bit_before = bit
    return total, squares, count


def ted_word(total, shift):
    return sat_s(total << shift, 12) & 0xFFF


def jitter_fields(total, squares):
    return sat_s(total >> 3, 16), sat_u(squares >> 4, 24)


# Entry

def pack_entry(position, width, jitter_sum, jitter_sq):
    return ((position & 0xFFF) | (width & 0xFFF) << 12 | (jitter_sum & 0xFFFF) << 24
            | (jitter_sq & 0xFFFFFF) << 40)


def unpack_entry(entry):
    return {
        "position": entry & 0xFFF,
        "width": (entry >> 12) & 0xFFF,
        "jitter_sum": to_signed(entry >> 24, 16),
        "jitter_sq": (entry >> 40) & 0xFFFFFF,
    }


# Least-squares fit

def fit_targets(points, lp_base, lp_gain, wc_base, wc_gain):
    """Fit of (offset, position) pairs, as the least-squares unit computes it."""
    s = [0] * 5
    t = [0] * 3
    for offset, position in points:
        u = offset - 32
        for k in range(5):
            s[k] += u ** k
        for k in range(3):
            t[k] += u ** k * position
    s0, s1, s2, s3, s4 = s
    t0, t1, t2 = t
    minor_a = s2 * s4 - s3 * s3
    minor_b = s1 * s4 - s2 * s3
    minor_c = s1 * s3 - s2 * s2
    minor_d = s0 * s4 - s2 * s2
    minor_e = s0 * s3 - s1 * s2
    minor_f = s0 * s2 - s1 * s1
    det = s0 * minor_a - s1 * minor_b + s2 * minor_c
    num_b = -t0 * minor_b + t1 * minor_d - t2 * minor_e
    num_c = t0 * minor_c - t1 * minor_e + t2 * minor_f
    for value in (minor_a, minor_b, minor_c, minor_d, minor_e, minor_f, det, num_b, num_c,
                  t0 * minor_b, t1 * minor_d, t2 * minor_e, 256 * num_b, 4096 * num_c):
        if abs(value) >= 1 << 59:
            raise ValueError("fit value outside 60 signed bits")
    result = {"count": s0, "ok": False}
    if s0 < 3 or det == 0:
        return result
    slope = sat_s(trunc_div(256 * num_b, det), 16)
    curve = sat_s(trunc_div(4096 * num_c, det), 16)
    laser = sat_u(lp_base + ((to_signed(lp_gain, 16) * curve) >> 8), 12)
    current = sat_u(wc_base + ((to_signed(wc_gain, 16) * slope) >> 8), 12)
    result.update(ok=True, slope=slope, curve=curve, laser_power=laser, write_current=current)
    return result


# Register map

def decode(address, write):
    """Side and access of a 32-bit transfer, or None when it takes an ERROR."""
    if address < CTRL:
        access = {ID: "RO", STATUS: "RO", IRQ_STATUS: "RW1C", IRQ_ENABLE: "RW"}.get(address)
        side = "fabric"
    elif address == CTRL:
        side, access = "sample", "WO"
    elif address in CONFIG:
        side, access = "sample", "RW"
    elif address in RESULT_REGISTERS or VALID_BASE <= address < VALID_END:
        side, access = "sample", "RO"
    elif MAP_BASE <= address < MAP_END:
        side, access = "sample", "RO"
    else:
        return None
    if access is None or (write and access == "RO"):
        return None
    return side, access


def sample_address(address):
    return address >= CTRL


# Ops

BUS_OPS = ("W", "R", "WE", "RE")
FABRIC_RESET_OPS = ("RSTH", "RCUT", "RSTB")
TRANSFER_OPS = BUS_OPS + ("SCUT",)
CHECK_OPS = ("BIST", "TGT", "NOTGT", "IRQ")

# Responses that a cut access may get
ANSWER_OKAY = 1
ANSWER_ERROR = 2
ANSWER_EITHER = ANSWER_OKAY | ANSWER_ERROR


class Op:
    def __init__(self, cycle, kind, address=0, data=0, size=2, count=0, phase=None, value=0,
                 name="", mask=0xFFFFFFFF, loose=False, expect=None, note="", write=False,
                 fabric_count=0):
        self.cycle = int(cycle)
        self.kind = kind
        self.address = address
        self.data = data & 0xFFFFFFFF
        self.size = size
        self.count = count
        self.phase = phase
        self.value = value
        self.name = name
        self.mask = mask
        self.loose = loose
        self.expect = expect
        self.note = note
        self.write = write
        self.fabric_count = fabric_count
        self.answers = 0
        self.after_fabric_reset = False
        self.index = -1
        self.s_lo = self.s_hi = self.e_lo = self.e_hi = self.cycle
        self.nominal = None
        self.key = None
        self.latch_source = None
        self.out_data = 0
        self.out_mask = 0
        self.done = 0
        self.fail = 0
        self.targets = (0, 0)

    def where(self):
        label = " (%s)" % self.note if self.note else ""
        return "op %d at cycle %d: %s%s" % (self.index, self.cycle, self.text(), label)

    def text(self):
        kind = self.kind
        if kind == "W":
            return "W 0x%04x 0x%08x" % (self.address, self.data)
        if kind == "R":
            return "R 0x%04x 0x%08x 0x%08x" % (self.address, self.out_data & self.out_mask, self.out_mask)
        if kind == "WE":
            return "WE 0x%04x 0x%08x %d" % (self.address, self.data, self.size)
        if kind == "RE":
            return "RE 0x%04x %d" % (self.address, self.size)
        if kind == "RSTS":
            if self.phase is None:
                return "RSTS %d" % self.count
            return "RSTS %d %d" % (self.count, self.phase)
        if kind == "RSTH":
            return "RSTH %d" % self.count
        if kind == "RCUT":
            return "RCUT 0x%04x %d %d" % (self.address, self.value, self.count)
        if kind == "RSTB":
            return "RSTB %d %d %d" % (self.count, self.fabric_count, self.phase)
        if kind == "SCUT":
            data = self.data if self.write else self.out_data
            return "SCUT 0x%04x %d 0x%08x %d %d %d" % (self.address, int(self.write), data, self.value,
                                                      self.count, self.answers)
        if kind == "MBIST":
            return "MBIST %d" % self.value
        if kind == "BIST":
            return "BIST %d %d" % (self.done, self.fail)
        if kind == "TGT":
            return "TGT 0x%03x 0x%03x" % self.targets
        if kind == "NOTGT":
            return "NOTGT"
        if kind == "IRQ":
            return "IRQ %d" % self.value
        if kind == "MARK":
            return "MARK %s" % self.name
        if kind == "END":
            return "END"
        raise ValueError("unknown op %s" % kind)

    def line(self):
        return "%d %s" % (self.cycle, self.text())


def op_duration(op, after_fabric_reset=False):
    """Shortest and longest time from the start of an op to the start of the next."""
    if op.kind in BUS_OPS:
        longest = SAMPLE_ACCESS if sample_address(op.address) else FABRIC_ACCESS
        if after_fabric_reset:
            longest += FABRIC_WAKE
        return 2, longest
    if op.kind == "RSTS":
        return op.count, op.count + (0 if op.phase is None else 1)
    if op.kind == "RSTH":
        return int(HCLK_CYCLES * op.count), int(HCLK_CYCLES * (op.count + 1)) + 2
    if op.kind == "RCUT":
        longest = int(HCLK_CYCLES * (op.value + op.count + 4)) + 2
        if after_fabric_reset:
            longest += FABRIC_WAKE
        return int(HCLK_CYCLES * (op.value + op.count + 1)), longest
    if op.kind == "RSTB":
        shortest = max(op.count, int(HCLK_CYCLES * op.fabric_count))
        return shortest, max(op.count + 1, int(HCLK_CYCLES * (op.fabric_count + 1)) + 2)
    if op.kind == "SCUT":
        shortest = int(HCLK_CYCLES * (op.value + 1)) + op.count
        longest = max(int(HCLK_CYCLES * (op.value + 3)) + op.count + 2, SAMPLE_ACCESS)
        if after_fabric_reset:
            longest += FABRIC_WAKE
        return shortest, longest
    if op.kind == "END":
        return 0, 0
    return 0, 1


def schedule_ops(ops):
    """Start and end windows of every op, as the bench runs them one after another."""
    end_lo = end_hi = 0
    after_fabric_reset = False
    for index, op in enumerate(ops):
        op.index = index
        if index and op.cycle < ops[index - 1].cycle:
            raise CaseError("%s goes back in time" % op.where())
        op.s_lo = max(op.cycle, end_lo)
        op.s_hi = max(op.cycle, end_hi)
        shortest, longest = op_duration(op, after_fabric_reset)
        op.e_lo = op.s_lo + shortest
        op.e_hi = op.s_hi + longest
        op.after_fabric_reset = after_fabric_reset
        end_lo, end_hi = op.e_lo, op.e_hi
        if op.kind in FABRIC_RESET_OPS:
            after_fabric_reset = True
        elif op.kind in TRANSFER_OPS:
            after_fabric_reset = False
    return ops


# Stream

class Stimulus:
    def __init__(self, valid, sync, samples):
        self.valid = np.asarray(valid, dtype=np.uint8)
        self.sync = np.asarray(sync, dtype=np.uint8)
        self.samples = np.asarray(samples, dtype=np.int64).reshape(-1, 4)
        if not (len(self.valid) == len(self.sync) == len(self.samples)):
            raise ValueError("stream arrays differ in length")
        if self.samples.min(initial=0) < -128 or self.samples.max(initial=0) > 127:
            raise ValueError("samples outside signed 8 bits")

    def __len__(self):
        return len(self.valid)

    def words(self):
        lanes = (self.samples & 0xFF).astype(np.uint64)
        data = lanes[:, 0] | lanes[:, 1] << 8 | lanes[:, 2] << 16 | lanes[:, 3] << 24
        return (self.valid.astype(np.uint64) << 33) | (self.sync.astype(np.uint64) << 32) | data


class Record:
    def __init__(self, number, half, start_cycle, tag):
        self.number = number
        self.half = half
        self.S = start_cycle
        self.R = None
        self.A = None
        self.end = None
        self.write_lo = self.write_hi = self.write_at = None
        self.state = "capture"
        self.drop_cycle = None
        self.error_sum = 0
        self.square_sum = 0
        self.profile = None
        self.position = self.width = self.jitter_sum = self.jitter_sq = None
        self.entry = None
        self.offset = tag["offset"]
        self.zone = tag["zone"]
        self.start = tag["start"]
        self.seed = tag["seed"]
        self.taps = tag["taps"]
        self.scan = tag["scan"]
        self.scan_starts = tag["scan_starts"]

    @property
    def index(self):
        return OFFSET_COUNT * self.zone + self.offset

    def __repr__(self):
        return ("Record(%d %s S=%d zone=%d offset=%d start=%d seed=0x%04x taps=0x%04x scan=%d)"
                % (self.number, self.state, self.S, self.zone, self.offset, self.start,
                   self.seed, self.taps, self.scan))


class Fit:
    def __init__(self, op, zone, gains):
        self.op = op
        self.zone = zone
        self.gains = gains
        self.lo = op.s_lo
        self.hi = op.e_hi + FIT_LIMIT
        self.at = op.e_hi + FIT_LIMIT // 2
        self.result = None
        self.points = None
        self.state = "running"


class Touch:
    def __init__(self, resource, lo, hi, source, mode, origin, note, op_index):
        self.resource = resource
        self.lo = lo
        self.hi = hi
        self.source = source
        self.mode = mode
        self.origin = origin
        self.note = note
        self.op_index = op_index


class Result:
    def __init__(self, block):
        self.records = block.records
        self.fits = block.fits
        self.ops = block.ops
        self.ted = block.ted_lines
        self.syncs = block.sync_cycles
        self.pulses = block.pulses
        self.lock_changes = block.lock_changes
        self.end_cycle = block.end_cycle

    def record_at(self, start_cycle):
        for record in self.records:
            if record.S == start_cycle:
                return record
        return None


# Block model

class Block:
    def __init__(self, lags=96):
        if lags not in (96, 64, 48, 40, 32):
            raise ValueError("LAGS takes 96, 64, 48, 40 or 32")
        self.lags = lags
        self.passes = -(-WINDOW_LAGS // lags)
        self.run_cycles = RECORD_CYCLES * self.passes

    # Setup

    def run(self, stimulus, ops):
        self.stim = stimulus
        self.ops = schedule_ops(list(ops))
        if not self.ops or self.ops[-1].kind != "END":
            raise CaseError("the ops must end with END")
        self.end_cycle = self.ops[-1].cycle
        self.samples = stimulus.samples.tolist()
        self.valid = stimulus.valid.tolist()
        self.sync = stimulus.sync.tolist()
        self._start()
        self._loop()
        self._finish()
        return Result(self)

    def _start(self):
        self.heap = []
        self.sequence = 0
        self.touches = defaultdict(list)
        self.logs = defaultdict(list)
        self.unknown = defaultdict(int)
        self.records = []
        self.fits = []
        self.pulses = []
        self.sync_cycles = []
        self.lock_changes = []
        self.ted_lines = [0] * len(self.stim)
        self.ted_skips = []
        self.ready_gaps = []
        self.pattern_seams = set()
        self.origin = 0

        # Count every scan start, unwrapped
        # SCAN_ID wraps at 256, so an entry write is matched against this count instead.
        self.scan_starts = 0

        # Fabric side
        self.irq_status = 0
        self.irq_enable = 0

        # Sample side, both domains start in reset from the first RSTS
        self.held_until = 0
        self.sample_reset_active = True
        self.bist_active = False
        self.bist_done = 0
        self.sram = [None] * ENTRY_COUNT
        self._reset_function(keep_config=False)

        # Ops as timed events
        first = self.ops[0]
        if first.kind != "RSTS":
            raise CaseError("the ops must begin with RSTS, the bench starts in reset")
        for op in self.ops:
            self._plan_op(op)

    def _push(self, cycle, priority, action, *args):
        self.sequence += 1
        heapq.heappush(self.heap, (cycle, priority, self.sequence, action, args))

    def _new_origin(self):
        self.origin += 1
        return self.origin

    def touch(self, resource, lo, hi, source, mode, origin, note, op_index=None):
        self.touches[resource].append(Touch(resource, lo, hi, source, mode, origin, note, op_index))

    def uncertain(self, key, lo, hi, mask, op_index=None):
        if mask:
            self.logs[key].append((lo, hi, mask, op_index))

    # Resets of the function

    def _reset_function(self, keep_config):
        if not keep_config:
            self.config = {address: fields[1] for address, fields in CONFIG.items()}
            self.scan_id = 0
            self.counters = {address: 0 for address in COUNTERS}
            self.fit_slope = self.fit_curve = self.fit_count = 0
            self.fit_failed = 0
            self.bist_done = 0
            for address in list(self.unknown):
                self.unknown[address] = 0
        else:
            for address in COUNTERS + (SCAN_ID, FIT_SLOPE, FIT_CURVE, FIT_COUNT):
                self.unknown[address] = 0xFFFF
            self.unknown[PIPE_STATUS] |= PIPE_FIT_ERROR
            self.fit_slope = self.fit_curve = self.fit_count = 0
            self.fit_failed = 0
        self.valid_flags = [0] * ENTRY_COUNT
        self.latch = 0
        self.latch_source = None
        self.targets = (0, 0)
        self.have_ref = False
        self.locked = False
        self.count = 0
        self.live = None
        self.live_before = None
        self.last_sample = 0
        self.halves = [None, None]
        self.array_free_at = -1
        self.array_running = 0
        self.fit_running = None

    def _kill_pending(self):
        """Drop everything in flight, and note the windows that a reset could race with."""
        keep = []
        for item in self.heap:
            cycle, action, args = item[0], item[3], item[4]
            if action in (self._entry_write, self._array_start, self._free_half):
                record = args[0]
                if action == self._entry_write:
                    self.touch("sample", record.write_lo, record.write_hi, "event", "r",
                               self._new_origin(), "entry write of %r" % record)
                record.state = "lost"
            elif action == self._fit_end:
                fit = args[0]
                self.touch("sample", fit.lo, fit.hi, "event", "r", self._new_origin(), "fit")
                fit.state = "lost"
            elif action == self._irq_arrive:
                self.touch("sample", cycle - SETTLE, cycle + CROSSING, "event", "r",
                           self._new_origin(), "event crossing")
            else:
                keep.append(item)
        heapq.heapify(keep)
        self.heap = keep
        for record in self.halves:
            if record is not None and record.state == "capture":
                record.state = "lost"

    def _sample_reset(self, op):
        late = 0 if op.phase is None else 1
        self._reset_sample_side(op, op.s_lo, op.s_hi, op.s_lo, late)

    def _reset_sample_side(self, op, lo, hi, quiet_from, late):
        """A sample reset that falls in [lo, hi], with nothing else moving from quiet_from on."""
        length = op.count
        origin = self._new_origin()
        self._kill_pending()
        self._reset_function(keep_config=False)
        self.held_until = hi + length + RESET_STAGES
        self.sample_reset_active = True
        self.touch("sample", quiet_from - 2, hi + SETTLE, "op", "w", origin, op.where(), op.index)
        self.touch("sample", lo + length, hi + length + RESET_STAGES + SETTLE, "op", "w",
                   origin, op.where(), op.index)
        self.ready_gaps.append((lo - 2, hi + SETTLE, lo + length + late + DECISION,
                                hi + length + 20, op))
        self.uncertain(STATUS, lo - 2, hi + SETTLE, 1, op.index)
        self.uncertain(STATUS, lo + length, hi + length + 20, 1, op.index)
        self.ted_skips.append((quiet_from - TED_GUARD, hi + length + RESET_STAGES + TED_GUARD))
        self._push(lo + length, 0, self._sample_release)

    def _sample_release(self):
        self.sample_reset_active = False

    def _bist_enter(self, op):
        start = op.s_hi + SYNC_STAGES
        origin = self._new_origin()
        self._kill_pending()
        self._reset_function(keep_config=True)
        self.bist_active = True
        self.bist_op = op
        self.held_until = 1 << 40
        for index in range(ENTRY_COUNT):
            self.sram[index] = None
        self.touch("sample", op.s_lo - 2, start + SETTLE, "op", "w", origin, op.where(), op.index)
        self.uncertain(STATUS, op.s_lo - 2, start + 20, 0x3, op.index)
        self.uncertain(STATUS, op.s_lo + BIST_SHORTEST, 1 << 40, 0x3, op.index)
        self.uncertain("mbist", op.s_lo + BIST_SHORTEST, op.s_hi + BIST_LIMIT + SETTLE, 1, op.index)
        self.ted_skips.append((op.s_lo - TED_GUARD, start + TED_GUARD))
        self._push(op.s_hi + BIST_LIMIT - 300, 0, self._bist_finish, op)

    def _bist_finish(self, op):
        if self.bist_active and self.bist_op is op:
            self.bist_done = 1

    def _bist_leave(self, op):
        if not self.bist_active:
            return
        enter = self.bist_op
        start = op.s_hi + SYNC_STAGES
        origin = self._new_origin()
        self.bist_active = False
        self.bist_done = 0
        self.held_until = start
        self._reset_function(keep_config=True)
        self.touch("sample", op.s_lo - 2, start + SETTLE, "op", "w", origin, op.where(), op.index)
        self.ready_gaps.append((enter.s_lo - 2, enter.s_hi + 20,
                                min(enter.s_lo + BIST_SHORTEST, op.s_lo), start + 20, op))

        # Close the open windows of the BIST status bits
        self.logs[STATUS] = [(lo, hi if hi < 1 << 39 else start + 20, mask, op_index)
                             for lo, hi, mask, op_index in self.logs[STATUS]]
        self.uncertain("mbist", op.s_lo, start + SETTLE, 1, op.index)
        self.ted_skips.append((op.s_lo - TED_GUARD, start + TED_GUARD))

    # Ops

    def _plan_op(self, op):
        kind = op.kind
        if kind == "RSTS":
            if op.s_lo != op.s_hi:
                raise CaseError("%s does not start at an exact cycle" % op.where())
            self._push(op.s_hi, 0, self._sample_reset, op)
        elif kind == "MBIST":
            if op.s_lo != op.s_hi:
                raise CaseError("%s does not start at an exact cycle" % op.where())
            if op.value:
                self._push(op.s_hi + SYNC_STAGES, 0, self._bist_enter, op)
            else:
                self._push(op.s_hi + SYNC_STAGES, 0, self._bist_leave, op)
        elif kind == "RSTH":
            self._push(op.e_hi, 6, self._fabric_reset, op)
        elif kind == "RSTB":
            # Both are taken after the ops that end in their first cycle, which the bench ran before them
            self._check_reset_lengths(op, op.count, op.fabric_count)
            self._push(op.s_hi, 7, self._sample_reset, op)
            self._push(op.e_hi, 6, self._fabric_reset, op)
        elif kind == "SCUT":
            self._check_reset_lengths(op, op.count, None)
            self._push(op.s_hi, 7, self._cut_sample_access, op)
        elif kind == "RCUT":
            mapped = decode(op.address, False) is not None
            if not mapped or not sample_address(op.address) or MAP_BASE <= op.address < MAP_END:
                raise CaseError("%s must read a sample-side register" % op.where())
            self._push(op.e_hi, 6, self._cut_read, op)
        elif kind in BUS_OPS:
            self._push(op.e_hi, 6, self._bus_op, op)
        elif kind in CHECK_OPS:
            self._push(op.s_hi, 6, self._check_op, op)
        elif kind == "MARK":
            if op.s_lo != op.s_hi or op.s_hi != op.cycle:
                raise CaseError("%s does not start at its own cycle" % op.where())
        elif kind == "END":
            pass
        else:
            raise CaseError("unknown op %s" % kind)

    def _fabric_reset(self, op):
        origin = self._new_origin()
        self.irq_status = 0
        self.irq_enable = 0
        for bit in range(4):
            self.touch("irq%d" % bit, op.s_lo, op.e_hi + FABRIC_WAKE, "op", "w", origin, op.where(), op.index)

    @staticmethod
    def _check_reset_lengths(op, sample_count, fabric_count):
        sample_short = (sample_count < SAMPLE_RESET_MIN
                        or sample_count * SAMPLE_PERIOD_NS < FABRIC_RESET_MIN * HCLK_PERIOD_NS)
        fabric_short = fabric_count is not None and (
            fabric_count < FABRIC_RESET_MIN or fabric_count * HCLK_PERIOD_NS < SAMPLE_RESET_MIN * SAMPLE_PERIOD_NS)
        if sample_short or fabric_short:
            raise CaseError("%s holds a reset for less than its minimum" % op.where())

    def _cut_sample_access(self, op):
        write = op.write
        if op.after_fabric_reset:
            raise CaseError("%s follows a fabric reset, so its data phase starts late" % op.where())
        if op.size != 2 or op.address & 3 or decode(op.address, write) is None:
            raise CaseError("%s gets ERROR even without the reset" % op.where())
        if not sample_address(op.address) or op.address == CTRL or MAP_BASE <= op.address < MAP_END:
            raise CaseError("%s must reach a sample-side register" % op.where())
        if self._response(op) != "OKAY":
            raise CaseError("%s meets the sample side in reset" % op.where())

        # Expected data of a read that wins the race
        if not write:
            op.key = op.address
            op.nominal = self.peek(op.address)
            unsure = self._window_mask(op.key, op) | self.unknown.get(op.address, 0)
            if unsure:
                raise CaseError("%s reads a value that is not certain" % op.where())
            op.out_data = op.nominal
            op.out_mask = 0xFFFFFFFF

        # Responses allowed by where the reset falls in the data phase
        fall = op.value * HCLK_CYCLES
        answers = ANSWER_EITHER
        if fall + RESET_ENTRY < REQUEST_LAUNCH * HCLK_CYCLES + ANSWER_FIRST:
            answers = ANSWER_ERROR
        elif fall >= SAMPLE_ACCESS:
            answers = ANSWER_OKAY
        op.answers = answers

        # The pin falls delay hclk cycles after the edge that starts the data phase
        lo = op.s_lo + int(HCLK_CYCLES * (op.value + 1))
        hi = op.s_hi + int(HCLK_CYCLES * (op.value + 2)) + 1
        self._reset_sample_side(op, lo, hi, op.s_lo, 1)

    def _cut_read(self, op):
        # The read itself has no effect, but it must reach the sample side to race with the reset
        if self._response(op) != "OKAY":
            raise CaseError("%s meets the sample side in reset" % op.where())
        self._fabric_reset(op)

    def _response(self, op):
        """OKAY or ERROR for a bus op, raising when it is not certain."""
        write = op.kind in ("W", "WE")
        if op.size != 2 or op.address & 3 or decode(op.address, write) is None:
            return "ERROR"
        if not sample_address(op.address):
            return "OKAY"
        window_lo = op.s_lo - MARGIN
        window_hi = op.e_hi + MARGIN
        for edge_lo, inner_lo, inner_hi, edge_hi, reset_op in self.ready_gaps:
            if window_hi < edge_lo or window_lo > edge_hi:
                continue
            if inner_lo <= op.s_lo and op.s_hi + DECISION <= inner_hi:
                return "ERROR"
            raise CaseError("%s races with %s" % (op.where(), reset_op.where()))
        if self.bist_active:
            enter = self.bist_op
            if enter.s_hi + 20 <= op.s_lo and op.s_hi + DECISION <= enter.s_lo + BIST_SHORTEST:
                return "ERROR"
            if op.e_hi + MARGIN < enter.s_lo:
                return "OKAY"
            raise CaseError("%s races with %s" % (op.where(), enter.where()))
        if self.sample_reset_active or self.held_until > op.s_lo:
            raise CaseError("%s comes too close to a sample reset" % op.where())
        return "OKAY"

    def _bus_op(self, op):
        response = self._response(op)
        expected = "ERROR" if op.kind in ("WE", "RE") else "OKAY"
        if response != expected:
            raise CaseError("%s gets %s, not %s" % (op.where(), response, expected))
        if response == "ERROR":
            return
        if op.kind == "W":
            self._write(op)
        else:
            self._read(op)

    def _write(self, op):
        address = op.address
        data = op.data
        origin = self._new_origin()
        if address == IRQ_STATUS:
            self.irq_status &= ~data & 0xF
            for bit in range(4):
                if data >> bit & 1:
                    self.touch("irq%d" % bit, op.s_lo, op.e_hi + SETTLE, "op", "w", origin, op.where(), op.index)
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0xF
        elif address == CTRL:
            self._command(op, origin)
        elif address in CONFIG:
            mask = CONFIG[address][0]
            self.config[address] = data & mask
            if address in TAG_REGISTERS:
                self.touch("tag", op.s_lo, op.e_hi, "op", "w", origin, op.where(), op.index)
            elif address in FIT_REGISTERS:
                self.touch("fitconfig", op.s_lo, op.e_hi, "op", "w", origin, op.where(), op.index)
            elif address == TED_CTRL:
                self.ted_skips.append((op.s_lo - TED_GUARD, op.e_hi + TED_GUARD))

    def _command(self, op, origin):
        data = op.data
        if data & 0x4:
            for address in COUNTERS:
                self.counters[address] = 0
                self.unknown[address] = 0
                self.touch(address, op.s_lo, op.e_hi, "op", "w", origin, op.where(), op.index)
        if data & 0x1:
            self.scan_id = (self.scan_id + 1) & 0xFF
            self.scan_starts += 1
            self.valid_flags = [0] * ENTRY_COUNT
            self.touch("scan", op.s_lo, op.e_hi, "op", "w", origin, op.where(), op.index)
            for zone in range(16):
                self.touch("zone%d" % zone, op.s_lo, op.e_hi, "op", "w", origin, op.where(), op.index)
        if data & 0x2:
            self.touch("fit", op.s_lo, op.e_hi, "op", "w", origin, op.where(), op.index)
            if self.fit_running is None:
                self._fit_begin(op, origin)

    def _read(self, op):
        address = op.address
        if MAP_BASE <= address < MAP_END:
            index = (address - MAP_BASE) >> 3
            if address & 4:
                op.nominal = self.latch
                op.latch_source = self.latch_source
                op.key = None
            else:
                entry = self.sram[index]
                op.key = ("entry", index)
                op.nominal = entry
                self.latch = entry
                self.latch_source = op
            return
        op.key = address
        op.nominal = self.peek(address)
        op.unknown = self.unknown.get(address, 0)

    def peek(self, address):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            ready = not (self.sample_reset_active or self.held_until > self.now)
            return int(ready) | int(self.bist_active) << 1
        if address == IRQ_STATUS:
            return self.irq_status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == CTRL:
            return 0
        if address in CONFIG:
            return self.config[address]
        if address == PIPE_STATUS:
            capturing = any(r is not None and r.state == "capture" for r in self.halves)
            return (int(self.locked) | int(capturing) << 1 | int(self.array_running > 0) << 2
                    | int(self.fit_running is not None) << 4 | self.fit_failed << 5)
        if address in COUNTERS:
            return self.counters[address]
        if address == SCAN_ID:
            return self.scan_id
        if address == FIT_SLOPE:
            return self.fit_slope & 0xFFFF
        if address == FIT_CURVE:
            return self.fit_curve & 0xFFFF
        if address == FIT_COUNT:
            return self.fit_count
        if address == TARGETS:
            return self.targets[0] | self.targets[1] << 16
        if VALID_BASE <= address < VALID_END:
            word = (address - VALID_BASE) >> 2
            value = 0
            for bit in range(32):
                value |= self.valid_flags[32 * word + bit] << bit
            return value
        raise CaseError("no register at 0x%04x" % address)

    def _check_op(self, op):
        op.nominal = {
            "BIST": (self.bist_done, 0),
            "IRQ": int(bool(self.irq_status & self.irq_enable)),
            "TGT": None,
            "NOTGT": None,
        }[op.kind]
        op.irq_enable = self.irq_enable

    # Events of the record pipeline

    def _count(self, address, lo, hi, note):
        self.counters[address] = min(self.counters[address] + 1, 0xFFFF)
        self.uncertain(address, lo, hi, 0xFFFF)
        self.touch(address, lo, hi, "event", "c", self._new_origin(), note)

    def _raise_event(self, bit, lo, hi, note, op_index=None):
        self.touch("sample", lo, hi, "event", "r", self._new_origin(), note, op_index)
        self._push(hi + SETTLE, 5, self._irq_arrive, bit, lo, hi + CROSSING, note, op_index)

    def _irq_arrive(self, bit, lo, hi, note, op_index):
        if not self.irq_status >> bit & 1:
            self.uncertain(IRQ_STATUS, lo, hi, 1 << bit, op_index)
        self.irq_status |= 1 << bit
        self.touch("irq%d" % bit, lo, hi, "event", "c", self._new_origin(), note, op_index)

    def _open(self, t, half):
        position = self.config[POSITION]
        tag = {
            "offset": position & 0x3F,
            "zone": position >> 8 & 0xF,
            "start": self.config[WINDOW],
            "seed": self.config[PATTERN_SEED],
            "taps": self.config[PATTERN_POLY],
            "scan": self.scan_id,
            "scan_starts": self.scan_starts,
        }
        record = Record(len(self.records), half, t, tag)
        self.records.append(record)
        self.halves[half] = record
        self.touch("scan", t - 2, t + SETTLE, "event", "r", self._new_origin(), repr(record))
        self.uncertain(PIPE_STATUS, t, t + SETTLE, PIPE_CAPTURING)

    def _drop(self, t, record):
        record.state = "dropped"
        record.drop_cycle = t
        self.halves[record.half] = None
        self.uncertain(PIPE_STATUS, t, t + SETTLE, PIPE_CAPTURING)
        self._count(SYNC_ERRORS, t, t + SETTLE, "drop of %r" % record)
        self._raise_event(IRQ_RECORD_DROPPED, t, t + SETTLE, "drop of %r" % record)

    def _release(self, t, record):
        record.state = "released"
        record.R = t
        record.jitter_sum, record.jitter_sq = jitter_fields(record.error_sum, record.square_sum)
        record.A = max(t + RELEASE_GAP, self.array_free_at)
        record.end = record.A + self.run_cycles
        self.array_free_at = record.end
        record.write_lo = record.end
        record.write_hi = record.end + WRITE_LIMIT
        record.write_at = record.end + WRITE_LIMIT // 2

        # Correlate and pack the entry now, the schedule says when it lands
        words = np.array(self.samples[record.S:record.S + RECORD_CYCLES], dtype=np.int64)
        record.profile = correlate(words, record.seed, record.taps, record.start)
        record.position, record.width = peak_fields(record.profile)
        record.entry = pack_entry(record.position, record.width, record.jitter_sum, record.jitter_sq)

        self.uncertain(PIPE_STATUS, t, t + SETTLE, PIPE_CAPTURING)
        self.uncertain(PIPE_STATUS, t, record.A + SETTLE, PIPE_ARRAY_BUSY)
        self.uncertain(PIPE_STATUS, record.end - SETTLE, record.end + 300, PIPE_ARRAY_BUSY)
        self.uncertain(PIPE_STATUS, record.end, record.write_hi + SETTLE, PIPE_PEAK_BUSY)
        self._push(record.A, 2, self._array_start, record)
        self._push(record.end, 1, self._free_half, record)
        self._push(record.write_at, 3, self._entry_write, record)

    def _array_start(self, record):
        record.state = "array"
        self.array_running += 1

    def _free_half(self, record):
        self.array_running -= 1
        if self.halves[record.half] is record:
            self.halves[record.half] = None
        record.state = "peak"

    def _entry_write(self, record):
        lo = record.write_lo
        hi = record.write_hi + SETTLE
        note = "entry write of %r" % record
        self.touch("scan", lo, hi, "event", "r", self._new_origin(), note)
        self.touch("sample", lo, hi, "event", "r", self._new_origin(), note)
        if record.scan != self.scan_id or record.scan_starts != self.scan_starts:
            record.state = "skipped"
            return
        index = record.index
        old = self.sram[index]
        self.uncertain(("entry", index), lo, hi,
                       (1 << 64) - 1 if old is None else old ^ record.entry)
        self.sram[index] = record.entry
        if not self.valid_flags[index]:
            self.uncertain(VALID_BASE + 4 * (index >> 5), lo, hi, 1 << (index & 31))
        self.valid_flags[index] = 1
        self.touch("zone%d" % record.zone, lo, hi, "event", "c", self._new_origin(), note)
        self._count(RECORDS, lo, hi, note)
        self._raise_event(IRQ_RECORD_DONE, lo, hi, note)
        record.state = "written"

    # Fit

    def _fit_begin(self, op, origin):
        fit = Fit(op, self.config[FIT_CTRL], tuple(self.config[a] for a in FIT_REGISTERS[1:]))
        self.fits.append(fit)
        self.fit_running = fit
        note = "fit of %s" % op.where()
        self.touch("zone%d" % fit.zone, fit.lo, fit.hi, "event", "r", origin, note, op.index)
        self.touch("fitconfig", fit.lo, fit.hi, "event", "r", origin, note, op.index)
        self.touch("fit", fit.lo, fit.hi, "event", "w", origin, note, op.index)
        self.touch("sample", fit.lo, fit.hi, "event", "r", origin, note, op.index)
        self.uncertain(PIPE_STATUS, fit.lo, fit.hi + SETTLE, PIPE_FIT_BUSY, op.index)
        self._push(fit.at, 4, self._fit_end, fit)

    def _fit_end(self, fit):
        lo = fit.lo
        hi = fit.hi + SETTLE
        order = fit.op.index
        base = OFFSET_COUNT * fit.zone
        fit.points = [(offset, self.sram[base + offset] & 0xFFF)
                      for offset in range(OFFSET_COUNT) if self.valid_flags[base + offset]]
        fit.result = fit_targets(fit.points, *fit.gains)
        fit.state = "done"
        self.fit_running = None
        self.uncertain(FIT_COUNT, lo, hi, self.fit_count ^ fit.result["count"], order)
        self.fit_count = fit.result["count"]
        self.unknown[FIT_COUNT] = 0
        self.unknown[PIPE_STATUS] &= ~PIPE_FIT_ERROR
        failed = 0 if fit.result["ok"] else 1
        self.uncertain(PIPE_STATUS, lo, hi, PIPE_FIT_ERROR if failed != self.fit_failed else 0, order)
        self.fit_failed = failed
        if failed:
            self._raise_event(IRQ_FIT_ERROR, lo, hi, "fit error of %s" % fit.op.where(), fit.op.index)
            return
        targets = (fit.result["laser_power"], fit.result["write_current"])
        self.uncertain(FIT_SLOPE, lo, hi, (self.fit_slope ^ fit.result["slope"]) & 0xFFFF, order)
        self.uncertain(FIT_CURVE, lo, hi, (self.fit_curve ^ fit.result["curve"]) & 0xFFFF, order)
        self.uncertain(TARGETS, lo, hi, (self.targets[0] ^ targets[0]) | (self.targets[1] ^ targets[1]) << 16,
                       order)
        self.fit_slope = fit.result["slope"]
        self.fit_curve = fit.result["curve"]
        self.unknown[FIT_SLOPE] = self.unknown[FIT_CURVE] = 0
        self.targets = targets
        self.pulses.append((fit.at, lo, hi, targets, fit))
        self._raise_event(IRQ_FIT_DONE, lo, hi, "fit done of %s" % fit.op.where(), fit.op.index)

    # Cycle loop

    def _loop(self):
        last = self.end_cycle + 1
        for t in range(last):
            self.now = t
            while self.heap and self.heap[0][0] <= t:
                action, args = heapq.heappop(self.heap)[3:]
                action(*args)
            self._stream_cycle(t)
        self.now = last

    def _stream_cycle(self, t):
        if t < self.held_until or self.sample_reset_active:
            self._set_lock(t, False)
            self.have_ref = False
            return
        inside = t < len(self.valid)
        valid = self.valid[t] if inside else 0
        sync = self.sync[t] if inside else 0

        # Lock
        locked = self.locked
        if not valid:
            locked = False
            self.have_ref = False
        elif sync:
            locked = self.have_ref and self.count == LAST_COUNT
            self.have_ref = True
            self.count = 0
            self.live_before = self.live
            self.live = pattern_bits(self.config[PATTERN_SEED], self.config[PATTERN_POLY])
            self.sync_cycles.append(t)

            # A new pattern whose bit 8191 differs from the old one leaves lane 0 of this cycle open
            # to two readings, the live bit before the sync or bit 8191 of the new pattern.
            if self.live_before is not None and self.live_before[-1] != self.live[-1]:
                self.ted_skips.append((t, t))
                self.pattern_seams.add(t)
            self.touch("tag", t - 2, t + SETTLE, "event", "r", self._new_origin(), "sync at %d" % t)
            self.touch("sample", t - 2, t + SETTLE, "event", "r", self._new_origin(), "sync at %d" % t)
        elif self.have_ref and self.count == LAST_COUNT:
            locked = False
            self.have_ref = False
        else:
            self.count = min(self.count + 1, 1 << 20)
        self._set_lock(t, locked)

        # Timing error of the cycle
        total = squares = 0
        if locked:
            samples = self.samples[t]
            base = 4 * self.count
            bits = self.live[base:base + 4]
            if self.count == 0:
                previous_bit = self.live_before[RECORD_SAMPLES - 1]
            else:
                previous_bit = self.live[base - 1]
            total, squares, transitions = cycle_errors(self.last_sample, previous_bit, samples, bits)
            if transitions and inside:
                self.ted_lines[t] = 1 << 12 | ted_word(total, self.config[TED_CTRL])
        if valid:
            self.last_sample = self.samples[t][3]

        # Close, drop or release the records in capture
        for record in self.halves:
            if record is None or record.state != "capture" or t <= record.S:
                continue
            if not locked:
                self._drop(t, record)
            elif t == record.S + RECORD_CYCLES:
                self._release(t, record)

        # Open a record
        if valid and sync and locked and self.config[ENABLE]:
            free = [half for half in (0, 1) if self.halves[half] is None]
            if free:
                if t in self.pattern_seams:
                    raise CaseError("a record opens at %d, where the pattern changes bit 8191" % t)
                self._open(t, free[0])
            else:
                self._count(NO_HALF_DROPS, t, t + SETTLE, "no half at %d" % t)
                self._raise_event(IRQ_RECORD_DROPPED, t, t + SETTLE, "no half at %d" % t)

        # Jitter sums
        if locked:
            for record in self.halves:
                if record is not None and record.state == "capture" and record.S <= t < record.S + RECORD_CYCLES:
                    record.error_sum += total
                    record.square_sum += squares

    def _set_lock(self, t, locked):
        if locked != self.locked:
            self.uncertain(PIPE_STATUS, t, t + SETTLE, PIPE_LOCKED)
            self.lock_changes.append((t, locked))
        self.locked = locked

    # Checks after the run

    def _finish(self):
        self._check_touches()
        for op in self.ops:
            if op.kind == "R":
                self._settle_read(op)
            elif op.kind == "IRQ":
                self._settle_irq(op)
            elif op.kind == "BIST":
                self._settle_bist(op)
        self._settle_targets()
        self._settle_ted()

    def _check_touches(self):
        for resource, touches in self.touches.items():
            writers = [x for x in touches if x.mode in ("w", "c")]
            for first in writers:
                for second in touches:
                    if first is second or first.origin == second.origin:
                        continue
                    if first.source == "op" and second.source == "op":
                        continue
                    if self._ordered(first, second) or self._ordered(second, first):
                        continue
                    if first.mode == "c" and second.mode == "c":
                        continue
                    if first.lo - MARGIN <= second.hi and second.lo - MARGIN <= first.hi:
                        raise CaseError("race on %s: %s [%d, %d] against %s [%d, %d]"
                                        % (NAMES.get(resource, resource), first.note, first.lo,
                                           first.hi, second.note, second.lo, second.hi))

    @staticmethod
    def _ordered(op_touch, event_touch):
        """An op that ends before the op behind an event cannot race with it."""
        return (op_touch.source == "op" and event_touch.source == "event"
                and event_touch.op_index is not None and op_touch.op_index < event_touch.op_index)

    def _window_mask(self, key, op):
        mask = 0
        for lo, hi, bits, op_index in self.logs.get(key, ()):
            if op_index is not None and op_index > op.index:
                continue
            if lo - MARGIN <= op.e_hi and op.s_lo - MARGIN <= hi:
                mask |= bits
        return mask

    def _settle_read(self, op):
        if MAP_BASE <= op.address < MAP_END and op.address & 4:
            value = (op.nominal or 0) >> 32
            if op.nominal is None:
                unsure = 0xFFFFFFFF
            elif op.latch_source is not None:
                unsure = op.latch_source.entry_mask >> 32
            else:
                unsure = 0
        elif MAP_BASE <= op.address < MAP_END:
            op.entry_mask = self._window_mask(op.key, op)
            if op.nominal is None:
                op.entry_mask = (1 << 64) - 1
            value = (op.nominal or 0) & 0xFFFFFFFF
            unsure = op.entry_mask & 0xFFFFFFFF
        else:
            value = op.nominal
            unsure = self._window_mask(op.key, op) | op.unknown
        wanted = op.mask
        if unsure & wanted and not op.loose:
            raise CaseError("%s is not certain under mask 0x%08x (nominal 0x%08x)"
                            % (op.where(), unsure & wanted, value))
        op.out_mask = wanted & ~unsure & 0xFFFFFFFF
        op.out_data = value & op.out_mask
        if op.expect is not None and (op.expect ^ value) & op.out_mask:
            raise CaseError("%s reads 0x%08x, the case meant 0x%08x" % (op.where(), value, op.expect))

    def _settle_irq(self, op):
        unsure = self._window_mask(IRQ_STATUS, op) & op.irq_enable
        if unsure:
            raise CaseError("%s is not certain" % op.where())
        op.value = op.nominal
        if op.expect is not None and op.expect != op.value:
            raise CaseError("%s sees irq %d, the case meant %d" % (op.where(), op.value, op.expect))

    def _settle_bist(self, op):
        if self._window_mask("mbist", op):
            raise CaseError("%s is not certain" % op.where())
        op.done, op.fail = op.nominal
        if op.expect is not None and op.expect != (op.done, op.fail):
            raise CaseError("%s sees %r, the case meant %r" % (op.where(), (op.done, op.fail), op.expect))

    def _settle_targets(self):
        checks = [op for op in self.ops if op.kind in ("TGT", "NOTGT")]
        previous = None
        for op in checks:
            since = previous.s_hi if previous else -1
            pulses = []
            for at, lo, hi, targets, fit in self.pulses:
                for check in (op, previous):
                    if check is not None and lo - MARGIN <= check.s_hi and check.s_lo - MARGIN <= hi:
                        raise CaseError("%s races with the fit of %s" % (check.where(), fit.op.where()))
                if since < at <= op.s_hi:
                    pulses.append(targets)
            if op.kind == "TGT":
                if len(pulses) != 1:
                    raise CaseError("%s sees %d target pulses" % (op.where(), len(pulses)))
                op.targets = pulses[0]
                if op.expect is not None and op.expect != op.targets:
                    raise CaseError("%s gets %r, the case meant %r" % (op.where(), op.targets, op.expect))
            elif pulses:
                raise CaseError("%s sees %d target pulses" % (op.where(), len(pulses)))
            previous = op

    def _settle_ted(self):
        limit = len(self.ted_lines)
        for lo, hi in self.ted_skips:
            for t in range(max(0, lo), min(limit, hi + 1)):
                self.ted_lines[t] |= 1 << 15


# Files of a case

GENERATOR_LINE = "generated by model/gen_cases.py, do not edit"


def write_case(folder, stimulus, result):
    import os
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stim.hex"), "w") as handle:
        handle.write("// %s\n" % GENERATOR_LINE)
        handle.write("".join("%09x\n" % int(word) for word in stimulus.words()))
    with open(os.path.join(folder, "ted.hex"), "w") as handle:
        handle.write("// %s\n" % GENERATOR_LINE)
        handle.write("".join("%04x\n" % word for word in result.ted))
    with open(os.path.join(folder, "ops.txt"), "w") as handle:
        handle.write("# %s\n" % GENERATOR_LINE)
        handle.write("".join(op.line() + "\n" for op in result.ops))
