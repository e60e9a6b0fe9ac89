# Bayeux-TCE testbench cases

import argparse
import heapq
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tce_model as tm
from tce_model import (CTRL, ENABLE, FIT_COUNT, FIT_CTRL, FIT_CURVE, FIT_SLOPE, ID, IRQ_ENABLE,
                       IRQ_STATUS, LP_BASE, LP_GAIN, MAP_BASE, NO_HALF_DROPS, PATTERN_POLY,
                       PATTERN_SEED, PIPE_STATUS, POSITION, RECORDS, SCAN_ID, STATUS, SYNC_ERRORS,
                       TARGETS, TED_CTRL, VALID_BASE, WC_BASE, WC_GAIN, WINDOW)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_ROOT = os.path.join(REPOSITORY, "tests", "cases")
FRAME = tm.RECORD_CYCLES
LAGS = 96

# Window that wraps past 8191 and puts lag 0 at index 96
CENTRED_START = tm.RECORD_SAMPLES - 96

SCAN_START = 0x1
FIT_START = 0x2
COUNT_CLEAR = 0x4


def position_word(zone, offset):
    return zone << 8 | offset


def head_delay(zone, offset):
    """Read-back delay in lags of the thermal spot at an offset, a parabola per zone."""
    u = offset - 32
    return 0.05 + (0.021 + 0.002 * zone) * u + (0.0016 - 0.0001 * zone) * u * u


# Read channel

class Channel:
    def __init__(self, amplitude=29.0, pulse_width=2.4, noise=2.5):
        self.amplitude = amplitude
        self.pulse_width = pulse_width
        self.noise = noise

    def samples(self, rng, seed, taps, delay, cycles):
        """Pattern read back through a Lorentzian bit response at a delay, with noise."""
        signs = tm.pattern_signs(seed, taps).astype(float)
        wave = np.zeros(tm.RECORD_SAMPLES)
        for lag in range(-12, 13):
            height = self.amplitude / (1.0 + (2.0 * (lag - delay) / self.pulse_width) ** 2)
            wave += height * np.roll(signs, lag)
        wave += self.noise * rng.standard_normal(tm.RECORD_SAMPLES)
        wave = np.clip(np.rint(wave), -128, 127).astype(np.int64)
        return np.resize(wave, cycles * 4).reshape(cycles, 4)


def full_scale_errors(seed, taps, sign):
    """Samples that give every transition an error near 254 of one sign."""
    bits = tm.pattern_bits(seed, taps).astype(np.int64)
    step = 2 * bits - 1
    transition = np.zeros(tm.RECORD_SAMPLES, dtype=np.int64)
    transition[bits != np.roll(bits, 1)] = 1
    want = transition * step + np.roll(transition * step, -1)
    samples = np.clip(sign * 127 * np.sign(want), -128, 127)
    return samples.reshape(FRAME, 4)


def seed_matching_end(seed, taps, new_taps=None, candidates=range(0x1001, 0x10000, 0x0F3B)):
    """A seed whose pattern ends in the same bit 8191 as the given one."""
    last = tm.pattern_bits(seed, taps)[-1]
    for candidate in candidates:
        if candidate != seed and tm.pattern_bits(candidate, new_taps or taps)[-1] == last:
            return candidate
    raise ValueError("no seed found")


# Case builder

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.block = tm.Block(LAGS)
        self.parts = []
        self.length = 0
        self.syncs = []
        self.ops = []
        self.channel = Channel()
        self.pattern = (0xFFFF, 0x6000)
        self.head = 0
        self.after_fabric_reset = False
        self.result = None

    # Stream

    def append(self, samples, valid=None, syncs=()):
        samples = np.asarray(samples, dtype=np.int64).reshape(-1, 4)
        count = len(samples)
        valid = np.ones(count, np.uint8) if valid is None else np.asarray(valid, np.uint8)
        sync = np.zeros(count, np.uint8)
        start = self.length
        for cycle in syncs:
            sync[cycle] = 1
            self.syncs.append(start + cycle)
        self.parts.append((valid, sync, samples))
        self.length += count
        return start

    def idle(self, cycles):
        return self.append(np.zeros((cycles, 4)), valid=np.zeros(cycles))

    def quiet(self, at, span=tm.SAMPLE_ACCESS):
        """The first cycle from at whose write window keeps clear of every sync so far."""
        at = max(at, self.head)
        moved = True
        while moved:
            moved = False
            for sync in self.syncs:
                if sync - tm.MARGIN - tm.SETTLE - span <= at <= sync + tm.MARGIN + tm.SETTLE:
                    at = sync + tm.MARGIN + tm.SETTLE + 1
                    moved = True
        return at

    def resume(self):
        """Idle the stream until the next sync keeps clear of the ops so far."""
        self.idle_until(self.head + tm.MARGIN + 3 * tm.SETTLE)

    def idle_until(self, cycle):
        if cycle > self.length:
            self.idle(cycle - self.length)

    def frame(self, zone=0, offset=0, cycles=FRAME, samples=None, syncs=(0,), valid=None, delay=None):
        """Drive the pattern from bit 0, with the sync on the first cycle."""
        seed, taps = self.pattern
        if samples is None:
            if delay is None:
                delay = head_delay(zone, offset) + self.rng.uniform(-0.25, 0.25)
            samples = self.channel.samples(self.rng, seed, taps, delay, cycles)
        return self.append(samples, valid=valid, syncs=syncs)

    def stimulus(self):
        valid = np.concatenate([part[0] for part in self.parts])
        sync = np.concatenate([part[1] for part in self.parts])
        samples = np.concatenate([part[2] for part in self.parts])
        return tm.Stimulus(valid, sync, samples)

    # Ops

    def _op(self, at, kind, behind=False, **fields):
        cycle = max(int(at), self.head)
        if behind:
            cycle = self.ops[-1].cycle + tm.op_duration(self.ops[-1], self.after_fabric_reset)[0]
        op = tm.Op(cycle, kind, **fields)
        longest = tm.op_duration(op, self.after_fabric_reset)[1]
        self.head = max(self.head, cycle) + longest
        if kind in tm.FABRIC_RESET_OPS:
            self.after_fabric_reset = True
        elif kind in tm.TRANSFER_OPS:
            self.after_fabric_reset = False
        self.ops.append(op)
        return op

    def exact(self, at):
        if self.head > at:
            raise tm.CaseError("%s: op wanted at %d, the bus is busy until %d" % (self.name, at, self.head))
        return at

    def write(self, address, value, at=0, note=""):
        return self._op(at, "W", address=address, data=value, note=note)

    def read(self, address, at=0, mask=0xFFFFFFFF, loose=False, expect=None, note="", behind=False):
        return self._op(at, "R", behind=behind, address=address, mask=mask, loose=loose, expect=expect,
                        note=note)

    def write_error(self, address, value=0, size=2, at=0, note=""):
        return self._op(at, "WE", address=address, data=value, size=size, note=note)

    def read_error(self, address, size=2, at=0, note=""):
        return self._op(at, "RE", address=address, size=size, note=note)

    def sample_reset(self, at, count=24, phase=None):
        return self._op(self.exact(at), "RSTS", count=count, phase=phase)

    def fabric_reset(self, at, count=9):
        return self._op(at, "RSTH", count=count)

    def cut_read(self, address, delay, count=9, at=0):
        return self._op(at, "RCUT", address=address, value=delay, count=count)

    def both_resets(self, at, count=24, fabric_count=9, phase=0, behind=False):
        """Both resets from one instant, at a cycle or as soon as the op before it ends."""
        at = at if behind else self.exact(at)
        return self._op(at, "RSTB", behind=behind, count=count, fabric_count=fabric_count, phase=phase)

    def cut_sample(self, address, delay, write=False, value=0, count=24, at=0):
        return self._op(at, "SCUT", address=address, write=write, data=value, value=delay, count=count)

    def mbist(self, value, at):
        return self._op(self.exact(at), "MBIST", value=value)

    def bist_check(self, at=0, expect=None):
        return self._op(at, "BIST", expect=expect)

    def targets(self, at=0, expect=None):
        return self._op(at, "TGT", expect=expect)

    def no_targets(self, at=0):
        return self._op(at, "NOTGT")

    def irq(self, at=0, expect=None):
        return self._op(at, "IRQ", expect=expect)

    def mark(self, name, at):
        return self._op(self.exact(at), "MARK", name=name)

    def end(self, at=0):
        return self._op(max(at, self.length), "END")

    def entry(self, index, at=0, loose=False, note=""):
        low = self.read(MAP_BASE + 8 * index, at=at, loose=loose, note=note)
        high = self.read(MAP_BASE + 8 * index + 4, loose=loose, note=note)
        return low, high

    def valid_word(self, index, at=0, expect=None):
        return self.read(VALID_BASE + 4 * (index >> 5), at=at, expect=expect)

    def start(self):
        self.sample_reset(0)
        self.fabric_reset(0)
        self.head = max(self.head, 24 + 20 + tm.MARGIN + 10)

    def run_actions(self, actions):
        """Add groups of ops in the order of their wanted cycles; an action may return more."""
        queue = [(at, number, action) for number, (at, action) in enumerate(actions)]
        heapq.heapify(queue)
        number = len(queue)
        while queue:
            at, _, action = heapq.heappop(queue)
            more = action(at)
            for later in more if isinstance(more, list) else ():
                number += 1
                heapq.heappush(queue, (later[0], number, later[1]))

    def configure(self, *pairs, at=0):
        for address, value in pairs:
            self.write(address, value, at=at)

    # Runs

    def simulate(self):
        end = tm.Op(max(self.head, self.length) + 10, "END")
        self.result = self.block.run(self.stimulus(), self.ops + [end])
        return self.result

    def finish(self, root):
        if not self.ops or self.ops[-1].kind != "END":
            self.end(self.head)
        stimulus = self.stimulus()
        self.result = self.block.run(stimulus, self.ops)
        tm.write_case(os.path.join(root, self.name), stimulus, self.result)
        return self.result

    def record(self, start_cycle):
        record = self.result.record_at(start_cycle)
        if record is None:
            raise tm.CaseError("%s: no record opens at %d" % (self.name, start_cycle))
        return record

    def after(self, record, gap=tm.MARGIN + tm.SETTLE + tm.CROSSING + 10):
        return record.write_hi + gap


def steady_opens(first_sync, count):
    """Opening syncs of a steady stream from its first sync, as the halves and the array free up."""
    run = FRAME * tm.Block(LAGS).passes
    busy_until = [0, 0]
    capturing = {}
    array_free = -1
    opens = []
    sync = first_sync + FRAME
    while len(opens) < count:
        for half, start in list(capturing.items()):
            if start + FRAME == sync:
                pass_start = max(sync + tm.RELEASE_GAP, array_free)
                array_free = busy_until[half] = pass_start + run
                del capturing[half]
        free = [half for half in (0, 1) if half not in capturing and busy_until[half] <= sync]
        if free:
            capturing[free[0]] = sync
            opens.append(sync)
        sync += FRAME
    return opens


def steady_stream(case, first_sync, plan, last_sync):
    """Frames from the first sync to the last, each read at the offset that POSITION holds."""
    opens = steady_opens(first_sync, len(plan))
    head = plan[0]
    for sync in range(first_sync, last_sync, FRAME):
        for open_sync, place in zip(opens, plan):
            if open_sync == sync:
                head = place
        case.frame(*head)
    return opens


def check_opens(case, opens, plan):
    result = case.simulate()
    for sync, (zone, offset) in zip(opens, plan):
        record = case.record(sync)
        if (record.zone, record.offset) != (zone, offset):
            raise tm.CaseError("%s: record at %d has zone %d offset %d" % (case.name, sync, record.zone, record.offset))
    return result


# Run 1: reduced scan

def case_scan():
    case = Case("scan", 101)
    case.start()
    case.configure((IRQ_ENABLE, 0x1), (CTRL, SCAN_START), (WINDOW, CENTRED_START), (ENABLE, 1))
    plan = [(3, 4), (3, 14), (9, 0), (3, 24), (9, 21), (3, 34), (3, 44), (9, 42), (3, 58), (9, 63)]

    # Fill zone 3 to 16 offsets, so that the count of its fit reaches 16
    plan += [(3, offset) for offset in (0, 9, 19, 29, 31, 39, 49, 52, 61, 63)]
    first = case.head + 300
    opens = steady_opens(first, len(plan))

    # Set each record's offset and zone halfway through the frame before its sync
    case.write(POSITION, position_word(*plan[0]))
    for sync, place in zip(opens[1:], plan[1:]):
        case.write(POSITION, position_word(*place), at=sync - 1000)

    # Stream up to the closing sync of the last record, then adc_valid low
    case.idle(first)
    steady_stream(case, first, plan, opens[-1] + FRAME)
    case.frame(*plan[-1], cycles=1)
    check_opens(case, opens, plan)
    last = case.record(opens[-1])

    # Read every entry, the valid flags and the counters
    at = case.after(last)
    for sync in opens:
        record = case.record(sync)
        case.entry(record.index, at=at, note="entry of zone %d offset %d" % (record.zone, record.offset))
        at = 0
    for word in range(32):
        case.read(VALID_BASE + 4 * word)
    case.read(RECORDS, expect=len(plan))
    case.read(SYNC_ERRORS, expect=0)
    case.read(NO_HALF_DROPS)
    case.read(SCAN_ID, expect=1)
    case.read(PIPE_STATUS, expect=0)
    case.read(IRQ_STATUS, expect=0x3)
    case.irq(expect=1)
    case.write(IRQ_STATUS, 0xF)
    case.irq(expect=0)

    # Fit zone 3, then zone 9
    case.configure((IRQ_ENABLE, 0x5), (FIT_CTRL, 3), (LP_BASE, 0x700), (LP_GAIN, 0x0180),
                   (WC_BASE, 0x900), (WC_GAIN, 0xFE00))
    fit = case.write(CTRL, FIT_START, note="fit of zone 3")
    case.targets(at=fit.cycle + tm.SAMPLE_ACCESS + tm.FIT_LIMIT + tm.MARGIN + 20)
    for address in (FIT_SLOPE, FIT_CURVE, TARGETS):
        case.read(address)
    case.read(FIT_COUNT, expect=sum(1 for zone, _ in plan if zone == 3))
    case.read(PIPE_STATUS, expect=0)
    case.read(IRQ_STATUS, expect=0x4)
    case.irq(expect=1)
    case.configure((IRQ_STATUS, 0x4), (FIT_CTRL, 9), (WC_GAIN, 0x0300))
    fit = case.write(CTRL, FIT_START, note="fit of zone 9")
    case.targets(at=fit.cycle + tm.SAMPLE_ACCESS + tm.FIT_LIMIT + tm.MARGIN + 20)
    for address in (FIT_SLOPE, FIT_CURVE, TARGETS):
        case.read(address)
    case.read(FIT_COUNT, expect=4)
    case.end(case.head + 20)
    return case


# Run 2: lock and dropped records

def case_lock():
    case = Case("lock", 202)
    case.start()
    zone = 2
    case.configure((IRQ_ENABLE, 0x2), (WINDOW, CENTRED_START), (POSITION, position_word(zone, 0)),
                   (ENABLE, 1))
    first = case.head + 300
    case.idle(first)
    offsets = iter(range(1, 16))

    def next_offset(sync):
        offset = next(offsets)
        case.write(POSITION, position_word(zone, offset), at=sync + 400)
        return offset

    # Sync early: the record that opens on the lock drops at the early sync
    case.frame(zone, 0)
    opened = [case.frame(zone, 0, cycles=2000)]
    early = case.length
    case.irq(at=early + 200, expect=1)
    case.write(IRQ_STATUS, 0x2)
    case.irq(expect=0)
    offset = next_offset(early)
    case.frame(zone, offset)

    # Sync twice: a second sync 1000 cycles into the record
    opened.append(case.frame(zone, offset, syncs=(0, 1000)))
    offset = next_offset(case.length)
    case.frame(zone, offset)

    # Sync late by five cycles
    opened.append(case.frame(zone, offset, cycles=FRAME + 5))
    offset = next_offset(case.length)
    case.frame(zone, offset)

    # Sync missing: the next sync comes a whole frame later
    opened.append(case.frame(zone, offset, cycles=2 * FRAME))
    offset = next_offset(case.length)
    case.frame(zone, offset)

    # adc_valid low for three cycles in mid-record
    valid = np.ones(FRAME, np.uint8)
    valid[1000:1003] = 0
    samples = case.channel.samples(case.rng, 0xFFFF, 0x6000, head_delay(zone, offset), FRAME)
    samples[1000:1003] = 0
    opened.append(case.frame(samples=samples, valid=valid))
    offset = next_offset(case.length)
    case.frame(zone, offset)

    # Late cycle slip: one cycle repeats at word 1000, so the closing sync comes one cycle late
    samples = case.channel.samples(case.rng, 0xFFFF, 0x6000, head_delay(zone, offset), FRAME)
    samples = np.concatenate([samples[:1000], samples[999:1000], samples[1000:]])
    opened.append(case.frame(samples=samples))
    offset = next_offset(case.length)
    case.frame(zone, offset)

    # A good record, one back to back with it, and one that the sample reset takes
    good = case.frame(zone, offset)
    offset = next_offset(good)
    case.frame(zone, offset)
    case.frame(zone, offset)
    offset = next_offset(case.length)
    case.frame(zone, offset)
    taken = case.frame(zone, offset)
    case.simulate()
    for start in opened:
        if case.record(start).state != "dropped":
            raise tm.CaseError("lock: record at %d is %s" % (start, case.record(start).state))
    record = case.record(good)

    # Check the good entry and the counters before the reset
    case.entry(record.index, at=case.after(record))
    case.valid_word(record.index, expect=1 << (record.index & 31))
    case.read(SYNC_ERRORS, expect=6)
    case.read(RECORDS, expect=1)
    case.read(NO_HALF_DROPS)

    # Release rst_sample_n in mid-pattern, while a record is captured and another correlated
    reset_at = taken + 600
    case.sample_reset(reset_at)
    case.read_error(ENABLE, note="first cycle after the sample reset")
    case.read(IRQ_STATUS, expect=0x3, note="kept through the sample reset")
    case.irq(expect=1)
    case.write(IRQ_STATUS, 0x3)
    case.irq(expect=0)
    settle = reset_at + 24 + tm.MARGIN + 30
    for address in (RECORDS, SYNC_ERRORS, ENABLE):
        case.read(address, at=settle, expect=0)
        settle = 0
    case.valid_word(record.index, expect=0)
    case.configure((WINDOW, CENTRED_START), (POSITION, position_word(zone, 9)), (ENABLE, 1),
                   at=case.quiet(case.head, 3 * tm.SAMPLE_ACCESS))
    case.read(IRQ_STATUS, expect=0, note="no event from the sample reset")

    # Relock after the reset, and stop capture during the last record
    case.frame(zone, 9)
    after_reset = case.frame(zone, 9)
    case.write(ENABLE, 0, at=after_reset + 1000)
    case.frame(zone, 9, cycles=1)
    case.simulate()
    record = case.record(after_reset)
    case.entry(record.index, at=case.after(record))
    case.valid_word(record.index, expect=1 << (record.index & 31))
    case.read(RECORDS, expect=1)
    case.read(SYNC_ERRORS, expect=0)
    case.read(NO_HALF_DROPS, expect=0)
    case.end(case.head + 20)
    return case


# Run 3: configuration against the record tag

def case_config():
    case = Case("config", 303)
    case.start()
    zone = 4
    case.configure((IRQ_ENABLE, 0x1), (WINDOW, CENTRED_START), (POSITION, position_word(zone, 10)),
                   (ENABLE, 1))
    first = case.head + 300
    opens = steady_opens(first, 6)
    taps_c = 0xD008
    seed_b = seed_matching_end(0xFFFF, 0x6000)
    seed_d = seed_matching_end(seed_b, taps_c, candidates=range(0x7A31, 0x10000, 0x0101))

    # Writes in every phase of record 0, each for a later record
    case.write(WINDOW, 8150, at=opens[0] + 300, note="capture of record 0, start wraps")
    case.write(PATTERN_SEED, seed_b, at=opens[0] + 700, note="capture of record 0, seed for record 1")
    case.write(POSITION, position_word(zone, 11), at=opens[0] + 1100, note="capture of record 0")
    case.write(WINDOW, 8101, at=opens[1] + 400, note="pass 0 of record 0, start not a multiple of 4")
    case.write(POSITION, position_word(zone, 12), at=opens[1] + 800, note="pass 0 of record 0")
    case.write(PATTERN_POLY, taps_c, at=opens[1] + 2400, note="pass 1 of record 0")
    case.write(PATTERN_SEED, seed_d, at=opens[1] + 4400, note="peak of record 0, pass 0 of record 1")
    case.write(POSITION, position_word(zone, 13), at=opens[1] + 4800, note="peak of record 0")
    case.write(WINDOW, 0, at=opens[2] + 400, note="capture of record 2, pass 1 of record 1")
    case.write(POSITION, position_word(zone, 14), at=opens[2] + 800, note="capture of record 2")
    case.write(WINDOW, 4001, at=opens[3] + 400, note="capture of record 3")
    case.write(POSITION, position_word(zone, 15), at=opens[3] + 800)
    case.write(WINDOW, CENTRED_START, at=opens[4] + 400)
    case.write(POSITION, position_word(zone, 16), at=opens[4] + 800)

    # The drive follows the pattern writes at the next sync
    case.idle(first)
    patterns = {opens[1]: (seed_b, 0x6000), opens[1] + 2 * FRAME: (seed_b, taps_c),
                opens[2]: (seed_d, taps_c)}
    offsets = {opens[0]: 10, opens[1]: 11, opens[2]: 13, opens[3]: 14, opens[4]: 15, opens[5]: 16}
    offset = 10
    for sync in range(first, opens[-1] + 1, FRAME):
        case.pattern = patterns.get(sync, case.pattern)
        offset = offsets.get(sync, offset)
        if sync == opens[3]:
            # Energy only in the last 16 words
            samples = np.zeros((FRAME, 4), dtype=np.int64)
            samples[-16:] = case.rng.integers(-128, 128, (16, 4))
            case.frame(samples=samples)
        elif sync == opens[4]:
            # Energy only in the first 16 words
            samples = np.zeros((FRAME, 4), dtype=np.int64)
            samples[:16] = case.rng.integers(-128, 128, (16, 4))
            case.frame(samples=samples)
        else:
            case.frame(zone, offset)
    case.frame(zone, offset, cycles=1)
    case.simulate()

    # Read back every entry and the tags that made them
    last = case.record(opens[-1])
    at = case.after(last)
    for sync in opens:
        record = case.record(sync)
        case.entry(record.index, at=at, note="record at %d, start %d seed 0x%04x taps 0x%04x"
                   % (sync, record.start, record.seed, record.taps))
        at = 0
    case.valid_word(64 * zone)
    for address in (WINDOW, PATTERN_SEED, PATTERN_POLY, POSITION):
        case.read(address)
    case.read(RECORDS, expect=len(opens))
    case.end(case.head + 20)
    return case


# Run 4: registers

def case_regs():
    case = Case("regs", 404)
    case.start()

    # Reset values, the map latch first
    fabric = (ID, STATUS, IRQ_STATUS, IRQ_ENABLE)
    for address in fabric:
        case.read(address)
    case.read(MAP_BASE + 4, expect=0, note="latch after reset")
    for address in (CTRL,) + tuple(tm.CONFIG) + tm.RESULT_REGISTERS:
        case.read(address)
    for word in range(32):
        case.read(VALID_BASE + 4 * word, expect=0)
    case.read(MAP_BASE, loose=True, note="undefined after power-up")

    # Every writable field, all ones, zero and a pattern
    for address, (mask, _) in tm.CONFIG.items():
        for value in (0xFFFFFFFF, 0x00000000, 0x5A5AA5A5):
            case.write(address, value)
            case.read(address, expect=value & mask)
    case.write(IRQ_ENABLE, 0xFFFFFFFF)
    case.read(IRQ_ENABLE, expect=0xF)
    case.write(IRQ_ENABLE, 0x0)
    case.read(IRQ_ENABLE, expect=0x0)
    case.write(IRQ_STATUS, 0xFFFFFFFF)
    case.read(IRQ_STATUS, expect=0)
    case.read(CTRL, expect=0)

    # A fit with no valid entry sets only the error results
    case.write(IRQ_ENABLE, 0x8)
    case.write(CTRL, FIT_START)
    settle = case.head + tm.FIT_LIMIT + tm.MARGIN + 40
    case.read(PIPE_STATUS, at=settle, expect=tm.PIPE_FIT_ERROR)
    case.read(FIT_COUNT, expect=0)
    case.read(TARGETS, expect=0)
    case.read(IRQ_STATUS, expect=0x8)
    case.irq(expect=1)
    case.write(IRQ_STATUS, 0x8)
    case.irq(expect=0)
    case.no_targets()

    # Stream with records at offsets 5, 6 and 5 again
    case.configure((WINDOW, CENTRED_START), (PATTERN_SEED, 0xFFFF), (PATTERN_POLY, 0x6000),
                   (TED_CTRL, 0), (POSITION, position_word(0, 5)), (IRQ_ENABLE, 0x0), (ENABLE, 1))
    first = case.head + 300
    opens = steady_opens(first, 4)
    plan = [(0, 5), (0, 6), (0, 5), (0, 7)]
    actions = [(opens[number] - 1000, lambda at, p=plan[number]: case.write(POSITION, position_word(*p), at=at))
               for number in (1, 2, 3)]

    # Odd sizes, unaligned and unmapped transfers, paced between those writes
    errors = []
    for address in (ID, ENABLE, VALID_BASE, MAP_BASE):
        for size in (0, 1, 3):
            errors.append(("RE", address, size))
            errors.append(("WE", address, size))
    for address in (0x001, 0x002, 0x00E, 0x046, 0x103, MAP_BASE + 2, MAP_BASE + 6):
        errors += [("RE", address, 2), ("WE", address, 2)]
    for address in (0x010, 0x020, 0x03C, 0x094, 0x098, 0x0FC, 0x180, 0x1FC, 0x1000, 0x1FFC,
                    0x4000, 0x8000, 0xFFFC):
        errors += [("RE", address, 2), ("WE", address, 2)]

    # Writes to read-only registers and the map, and odd sizes to writable ones
    read_only = (ID, STATUS) + tm.RESULT_REGISTERS + (VALID_BASE, VALID_BASE + 0x7C, MAP_BASE,
                                                       MAP_BASE + 4, 0x3FF8, 0x3FFC)
    errors += [("WE", address, 2) for address in read_only]
    errors += [("WE", POSITION, 0), ("WE", WINDOW, 1), ("WE", IRQ_ENABLE, 0)]

    def transfer(at, kind, address, size):
        if kind == "RE":
            case.read_error(address, size, at=at)
        else:
            case.write_error(address, 0xFFFFFFFF, size, at=at)

    for number, (kind, address, size) in enumerate(errors):
        actions.append((first + 100 + tm.SAMPLE_ACCESS * number,
                        lambda at, k=kind, a=address, s=size: transfer(at, k, a, s)))
    checks = (POSITION, WINDOW, IRQ_ENABLE, SCAN_ID, FIT_COUNT, TARGETS)
    for number, address in enumerate(checks):
        actions.append((first + 100 + tm.SAMPLE_ACCESS * (len(errors) + number),
                        lambda at, a=address: case.read(a, at=at, note="no effect of the ERROR writes")))
    case.idle(first)
    steady_stream(case, first, plan, opens[3] + 600)
    case.run_actions(actions)
    check_opens(case, opens, plan)
    first_entry = case.record(opens[0])
    second_entry = case.record(opens[2])

    # Entry read with the peak write between its low and high word
    case.entry(case.record(opens[1]).index, at=case.after(case.record(opens[1])))
    case.read(MAP_BASE + 8 * 5, at=second_entry.write_lo - tm.MARGIN - tm.SAMPLE_ACCESS - 20,
                    expect=first_entry.entry & 0xFFFFFFFF, note="low word before the peak write")
    case.read(MAP_BASE + 8 * 5 + 4, at=second_entry.write_hi + tm.MARGIN + 20,
              expect=first_entry.entry >> 32, note="high word after the peak write, from the latch")
    case.read(MAP_BASE + 8 * 5, expect=second_entry.entry & 0xFFFFFFFF)
    case.read(MAP_BASE + 8 * 63 + 4, expect=second_entry.entry >> 32, note="any high word reads the latch")

    # Counters, count_clear and scan_start
    settle = case.length + tm.MARGIN + 20
    case.read(RECORDS, at=settle, expect=3)
    case.read(SYNC_ERRORS, expect=1)
    case.read(NO_HALF_DROPS)
    case.valid_word(0, expect=0x60)
    case.write(CTRL, COUNT_CLEAR)
    for address in (RECORDS, SYNC_ERRORS, NO_HALF_DROPS):
        case.read(address, expect=0)
    case.valid_word(0, expect=0x60)
    case.write(CTRL, SCAN_START)
    case.valid_word(0, expect=0)
    case.read(SCAN_ID, expect=1)
    case.entry(5, note="invalid entry keeps its data")

    # ERROR during a sample reset and during BIST
    reset_at = case.head + 50
    case.sample_reset(reset_at)
    case.read_error(POSITION, note="first cycle after the sample reset")
    case.read(STATUS, at=reset_at + 24 + tm.MARGIN + 30, expect=0x1)
    for address in (POSITION, WINDOW, PATTERN_SEED, SCAN_ID, RECORDS):
        case.read(address)
    case.read(MAP_BASE + 4, expect=0, note="latch cleared by the sample reset")
    bist_at = case.head + 20
    case.mbist(1, bist_at)
    case.read_error(POSITION, at=bist_at + tm.MARGIN + 30)
    case.read_error(MAP_BASE)
    case.read_error(VALID_BASE)
    case.write_error(ENABLE, 1)
    case.read(STATUS, expect=0x2)
    case.read(ID)
    case.bist_check(expect=(0, 0))
    case.bist_check(at=bist_at + tm.BIST_LIMIT + tm.MARGIN + 20, expect=(1, 0))
    leave_at = case.head + 20
    case.mbist(0, leave_at)
    case.bist_check(at=leave_at + tm.MARGIN + 2 * tm.SETTLE, expect=(0, 0))
    case.read(STATUS, at=leave_at + tm.MARGIN + 30, expect=0x1)
    case.read(ENABLE, expect=0)
    case.end(case.head + 20)
    return case


# Run 5: resets

def case_resets():
    case = Case("resets", 505)
    case.start()
    zone = 4
    config = [(IRQ_ENABLE, 0xF), (ENABLE, 1), (POSITION, position_word(zone, 10)),
              (WINDOW, CENTRED_START), (TED_CTRL, 1), (FIT_CTRL, zone), (LP_BASE, 0x123),
              (WC_GAIN, 0x0456)]
    case.configure(*config)
    first = case.head + 300
    case.idle(first)
    case.frame(zone, 10)
    opens = [case.frame(zone, 10)]
    case.write(POSITION, position_word(zone, 11), at=opens[0] + 800)
    opens.append(case.frame(zone, 11))
    case.frame(zone, 11)
    case.frame(zone, 11)
    case.simulate()
    record_0 = case.record(opens[0])
    record_1 = case.record(opens[1])

    # hresetn alone in pass 1 of record 0, with a record_dropped event pending
    case.read(IRQ_STATUS, at=opens[1] + FRAME + 300, expect=0x2)
    case.fabric_reset(opens[1] + FRAME + 900)
    case.read(POSITION, expect=position_word(zone, 11), note="first access after hresetn", behind=True)
    case.read(IRQ_STATUS, expect=0)
    case.read(IRQ_ENABLE, expect=0)
    case.write(IRQ_ENABLE, 0xF)
    case.irq(expect=0)
    for address, value in config[1:]:
        case.read(address, expect=value if address != POSITION else position_word(zone, 11))
    case.write(POSITION, position_word(zone, 12))
    for address, value in config[1:]:
        case.read(address, expect=value if address != POSITION else position_word(zone, 12))
    case.frame(zone, 12)
    case.frame(zone, 12)
    case.simulate()

    # The events after hresetn are real ones
    case.read(IRQ_STATUS, at=case.after(record_0), expect=0x3)
    case.irq(expect=1)
    case.write(IRQ_STATUS, 0x3)
    case.irq(expect=0)

    # rst_sample_n alone in pass 0 of record 2, with record_done and record_dropped pending
    released = [r for r in case.result.records if r.S > opens[1] and r.A is not None]
    if not released:
        raise tm.CaseError("resets: no record reaches the array after hresetn")
    reset_at = released[0].A + 1580
    case.read(IRQ_STATUS, at=case.after(record_1), expect=0x3)
    case.sample_reset(reset_at, phase=0)
    case.read_error(ENABLE, note="first cycle after rst_sample_n")
    case.read(IRQ_STATUS, expect=0x3, note="kept through the sample reset")
    case.irq(expect=1)
    case.write(IRQ_STATUS, 0x3)
    case.irq(expect=0)
    settle = reset_at + 24 + tm.MARGIN + 30
    for address, (_, reset) in tm.CONFIG.items():
        case.read(address, at=settle, expect=reset)
        settle = 0
    for address in (RECORDS, SYNC_ERRORS, NO_HALF_DROPS, SCAN_ID, TARGETS):
        case.read(address, expect=0)
    case.valid_word(64 * zone + 11, expect=0)
    case.configure(*config[1:4])
    case.read(IRQ_STATUS, expect=0, note="no event from the sample reset")

    # Relock, then rst_sample_n alone in pass 1 of the record after the first one
    case.resume()
    case.frame(zone, 10)
    kept = case.frame(zone, 10)
    case.write(POSITION, position_word(zone, 13), at=kept + 800)
    taken = case.frame(zone, 13)
    case.frame(zone, 13)
    case.frame(zone, 13)
    case.frame(zone, 13)
    case.simulate()
    record = case.record(kept)
    case.entry(record.index, at=case.after(record), note="first record after the sample reset")
    reset_at = case.record(taken).A + 2048 + 500
    case.idle_until(reset_at)
    case.sample_reset(reset_at, phase=357)
    case.read_error(VALID_BASE, note="first cycle after rst_sample_n")
    case.read(ID)
    case.irq(expect=1)
    case.read(IRQ_STATUS, expect=0x3)
    case.write(IRQ_STATUS, 0xF)
    case.irq(expect=0)
    case.configure(*config[1:4], at=reset_at + 24 + tm.MARGIN + 30)
    case.resume()
    case.frame(zone, 10)
    checked = case.frame(zone, 10)
    case.write(ENABLE, 0, at=checked + 1000)
    case.frame(zone, 10, cycles=1)
    case.simulate()
    record = case.record(checked)
    case.entry(record.index, at=case.after(record), note="record after a reset in pass 1")
    case.valid_word(record.index, expect=1 << (record.index & 31))

    # Both resets from one instant at their minimum lengths, then hresetn alone in another phase of hclk
    both_at = case.head + 50
    case.both_resets(both_at, phase=100)
    case.read(IRQ_STATUS, expect=0, note="first access after both resets", behind=True)
    case.read(IRQ_ENABLE, expect=0)
    case.irq(expect=0)
    settle = both_at + 24 + 30 + tm.MARGIN + 30
    for address, (_, reset) in tm.CONFIG.items():
        case.read(address, at=settle, expect=reset)
        settle = 0
    case.valid_word(record.index, expect=0)
    case.read(TARGETS, expect=0)
    case.write(POSITION, position_word(zone, 20))
    case.fabric_reset(case.head + 5)
    case.read(POSITION, expect=position_word(zone, 20), note="first access after hresetn", behind=True)
    case.read(STATUS, expect=0x1)
    case.irq(expect=0)

    # Reads cut by hresetn after each count of wait states, each behind an ID read so hrdata differs
    for delay in range(1, 9):
        case.read(ID)
        case.cut_read(POSITION, delay)
    case.read(POSITION, expect=position_word(zone, 20), note="first access after the cut reads")
    case.irq(expect=0)

    # Both resets in mid-traffic, with a record in the array, the next in capture and a write just before
    case.configure((IRQ_ENABLE, 0xF), *config[1:4])
    case.resume()
    case.frame(zone, 10)
    lost = case.frame(zone, 10)
    case.write(POSITION, position_word(zone, 14), at=lost + 800)
    captured = case.frame(zone, 14)
    case.frame(zone, 14, cycles=1)
    case.simulate()
    record = case.record(lost)
    access = case.write(POSITION, position_word(zone, 15), at=record.A + 1200, note="just before both resets")
    case.both_resets(0, phase=500, behind=True)
    case.read(IRQ_STATUS, expect=0, note="first access after both resets in mid-traffic", behind=True)
    case.read(IRQ_ENABLE, expect=0)
    case.irq(expect=0)
    case.write(IRQ_ENABLE, 0xF)
    settle = access.cycle + tm.SAMPLE_ACCESS + 24 + tm.MARGIN + 30
    for address, (_, reset) in tm.CONFIG.items():
        case.read(address, at=settle, expect=reset)
        settle = 0
    for address in tm.COUNTERS + (SCAN_ID, FIT_COUNT, TARGETS):
        case.read(address, expect=0)
    case.read(PIPE_STATUS, mask=0x3E, expect=0)
    case.valid_word(record.index, expect=0)
    case.read(IRQ_STATUS, at=case.after(record), expect=0, note="no event from the records that the resets took")
    case.irq(expect=0)
    case.simulate()
    if case.record(lost).state != "lost" or case.record(captured).state != "lost":
        raise tm.CaseError("resets: the records in flight outlive both resets")

    # The next record after both resets
    case.configure(*config[1:4], at=case.quiet(case.head, 3 * tm.SAMPLE_ACCESS))
    case.resume()
    case.frame(zone, 10)
    after_both = case.frame(zone, 10)
    case.write(ENABLE, 0, at=after_both + 1000)
    case.frame(zone, 10, cycles=1)
    case.simulate()
    record = case.record(after_both)
    case.entry(record.index, at=case.after(record), note="first record after both resets")
    case.valid_word(record.index, expect=1 << (record.index & 31))
    case.read(RECORDS, expect=1)
    case.read(IRQ_STATUS, expect=0x1)
    case.write(IRQ_STATUS, 0xF)

    # A read and a write cut by rst_sample_n in each hclk cycle of the handshake and past its end
    for delay in range(12):
        for write in (False, True):
            case.write(POSITION, position_word(zone, 30 + delay))
            case.write(LP_GAIN, 0x1000 + delay)
            case.cut_sample(POSITION, delay, write=write, value=position_word(zone, 50 + delay))
            case.read(IRQ_STATUS, expect=0, note="first access after rst_sample_n", behind=True)
            case.irq(expect=0)
            settle = case.head + tm.MARGIN + 30
            case.read(POSITION, at=settle, expect=tm.CONFIG[POSITION][1], note="reset value after the cut")
            case.read(LP_GAIN, expect=tm.CONFIG[LP_GAIN][1])
    case.read(IRQ_STATUS, expect=0, note="no event from the cut accesses")
    case.irq(expect=0)
    case.end(case.head + 20)
    return case


# Run 6: memory BIST

def case_bist():
    case = Case("bist", 606)
    case.start()
    zone = 6
    config = [(IRQ_ENABLE, 0x5), (ENABLE, 1), (POSITION, position_word(zone, 20)),
              (WINDOW, CENTRED_START), (FIT_CTRL, zone), (LP_GAIN, 0x0200), (WC_GAIN, 0x0100),
              (LP_BASE, 0x600), (WC_BASE, 0xA00)]
    case.configure(*config)
    first = case.head + 300
    plan = [(zone, 20), (zone, 36), (zone, 52), (zone, 44), (zone, 60)]
    opens = steady_opens(first, 5)
    for sync, place in zip(opens[1:], plan[1:]):
        case.write(POSITION, position_word(*place), at=sync - 1000)
    case.idle(first)
    steady_stream(case, first, plan, opens[4] + 2 * FRAME)
    check_opens(case, opens, plan)
    third = case.record(opens[2])
    fourth = case.record(opens[3])

    # A fit on three offsets makes nonzero targets before BIST
    fit = case.write(CTRL, FIT_START, at=case.after(third))
    settle = fit.cycle + tm.SAMPLE_ACCESS + tm.FIT_LIMIT + tm.MARGIN + 20
    case.read(TARGETS, at=settle)
    case.read(FIT_COUNT, expect=3)

    # BIST just after a map read, in mid-record and while the array runs
    case.read(MAP_BASE + 8 * case.record(opens[1]).index)
    bist_at = case.head
    if bist_at > fourth.write_lo - tm.MARGIN - 20:
        raise tm.CaseError("bist: BIST comes too late for the record in the array")
    case.mbist(1, bist_at)
    case.targets(at=bist_at + 1)
    case.read_error(MAP_BASE + 8 * case.record(opens[1]).index + 4, at=bist_at + tm.MARGIN + 30)
    case.read_error(POSITION)
    case.write_error(POSITION, position_word(zone, 1))
    case.read_error(PIPE_STATUS)
    case.read(STATUS, expect=0x2)
    case.read(ID)
    case.irq(expect=1)
    case.write(IRQ_STATUS, 0xF)
    case.irq(expect=0)
    case.bist_check(expect=(0, 0))
    case.bist_check(at=bist_at + tm.BIST_LIMIT + tm.MARGIN + 20, expect=(1, 0))
    leave_at = case.head + 10
    case.mbist(0, leave_at)
    case.bist_check(at=leave_at + tm.MARGIN + 2 * tm.SETTLE, expect=(0, 0))

    # Nothing valid, no target, the configuration kept
    case.read(STATUS, at=leave_at + tm.MARGIN + 30, expect=0x1)
    case.read(MAP_BASE + 4, expect=0, note="latch cleared by BIST")
    for word in (2 * zone, 2 * zone + 1):
        case.read(VALID_BASE + 4 * word, expect=0)
    case.read(TARGETS, expect=0)
    for address, value in config[1:]:
        case.read(address, expect=position_word(zone, 60) if address == POSITION else value)
    case.read(PIPE_STATUS, mask=0x1F, expect=0)
    case.read(IRQ_STATUS, expect=0)
    case.no_targets()
    case.write(POSITION, position_word(zone, 8), at=case.quiet(case.head))

    # First record after BIST
    case.resume()
    case.frame(zone, 8)
    after = case.frame(zone, 8)
    case.write(ENABLE, 0, at=after + 1000)
    case.frame(zone, 8, cycles=1)
    case.simulate()
    record = case.record(after)
    case.entry(record.index, at=case.after(record), note="first record after BIST")
    case.valid_word(record.index, expect=1 << (record.index & 31))
    case.read(IRQ_STATUS, expect=0x1)
    case.read(MAP_BASE + 8 * case.record(opens[0]).index, loose=True, note="BIST data")
    case.end(case.head + 20)
    return case


# Run 7: fits and saturation

def case_fit():
    case = Case("fit", 707)
    case.start()
    case.configure((IRQ_ENABLE, 0xC), (FIT_CTRL, 1), (LP_GAIN, 0x0180), (WC_GAIN, 0x0200),
                   (WINDOW, CENTRED_START))
    fit_gap = tm.SAMPLE_ACCESS + tm.FIT_LIMIT + tm.MARGIN + 20

    def fit_checks(at, success):
        if success:
            case.targets(at=at)
        else:
            case.no_targets(at=at)
        for address in (FIT_COUNT, FIT_SLOPE, FIT_CURVE, TARGETS):
            case.read(address)
        case.read(PIPE_STATUS, mask=tm.PIPE_FIT_ERROR, expect=0 if success else tm.PIPE_FIT_ERROR)
        case.read(IRQ_STATUS, mask=0xC, expect=0x4 if success else 0x8)
        case.write(IRQ_STATUS, 0xC)

    def run_fit(at, note, success, command=FIT_START, then=None):
        """Start a fit, and leave the bus free until its checks."""
        fit = case.write(CTRL, command, at=at, note=note)

        def checks(at):
            fit_checks(at, success)
            return [(case.head, then)] if then else []
        return [(fit.cycle + fit_gap, checks)]

    # No valid offset, also with scan_start and fit_start in one write
    case.run_actions([(0, lambda at: run_fit(at, "no valid offset", False))])
    case.run_actions([(0, lambda at: run_fit(at, "scan_start and fit_start in one write", False,
                                             SCAN_START | FIT_START))])
    case.read(SCAN_ID, expect=1)

    # Zone 1 follows the parabola, zone 2 jumps so the slope and curve saturate,
    # and zone 0 holds full-scale timing errors
    plan = [(1, 8), (1, 24), (1, 40), (1, 56), (2, 30), (2, 31), (2, 32), (0, 1), (0, 2), (0, 3)]
    starts = {4: 8182, 5: 8007, 6: 8182, 7: CENTRED_START}
    first = case.head + 300
    opens = steady_opens(first, len(plan))
    case.configure((POSITION, position_word(*plan[0])), (ENABLE, 1))
    start_ops = len(case.ops)
    start_head = case.head

    # Configuration for each record, the patterns and the detector shifts
    alternate = (0x5555, 0x0008)
    writes = []
    for number, (sync, place) in enumerate(zip(opens, plan)):
        if number:
            writes.append((sync - 1000, POSITION, position_word(*place)))
        if number in starts:
            writes.append((sync - 800, WINDOW, starts[number]))
    writes += [(opens[7] + 600, PATTERN_SEED, alternate[0]), (opens[7] + 700, PATTERN_POLY, alternate[1]),
               (opens[8] + 600, PATTERN_SEED, 0xFFFF), (opens[8] + 700, PATTERN_POLY, 0x6000),
               (opens[3] + 300, TED_CTRL, 1), (opens[6] - 500, TED_CTRL, 2),
               (opens[7] - 500, TED_CTRL, 3), (opens[9] + 1500, TED_CTRL, 0)]
    actions = [(at, lambda at, a=address, v=value: case.write(a, v, at=at)) for at, address, value in writes]
    case.run_actions(actions)

    # The drive switches pattern at syncs that open no record
    switches = {opens[7] + FRAME: alternate, opens[8] + FRAME: (0xFFFF, 0x6000)}
    case.idle(first)
    head = plan[0]
    for sync in range(first, opens[-1] + 1, FRAME):
        case.pattern = switches.get(sync, case.pattern)
        for open_sync, place in zip(opens, plan):
            if open_sync == sync:
                head = place
        if sync == opens[7]:
            case.frame(samples=full_scale_errors(0xFFFF, 0x6000, 1))
        elif sync == opens[8]:
            case.frame(samples=np.full((FRAME, 4), 127))
        elif sync == opens[9]:
            case.frame(samples=full_scale_errors(0xFFFF, 0x6000, -1))
        elif head[0] == 2:
            case.frame(*head, delay=head_delay(*head))
        else:
            case.frame(*head)
    case.frame(*plan[-1], cycles=1)
    check_opens(case, opens, plan)
    records = [case.record(sync) for sync in opens]

    # Lay the fits between the writes, one after each record of zone 1
    del case.ops[start_ops:]
    case.head = start_head
    for count in (1, 2, 3, 4):
        note = "zone 1 with %d valid offsets" % count
        actions.append((case.after(records[count - 1]),
                        lambda at, n=note, ok=count >= 3: run_fit(at, n, ok)))

    # Saturating gains and bases on the four offsets of zone 1
    def saturate_low(at):
        case.configure((LP_BASE, 0x000), (LP_GAIN, 0x8000), (WC_BASE, 0xFFF), (WC_GAIN, 0x7FFF), at=at)
        return run_fit(0, "targets saturate low and high", True)

    def saturate_high(at):
        case.configure((LP_BASE, 0xFFF), (LP_GAIN, 0x7FFF), (WC_BASE, 0x000), (WC_GAIN, 0x8000), at=at)
        return run_fit(0, "targets saturate high and low", True, then=saturate_low)

    # Zone 2: slope and curvature saturate
    def zone_two(at):
        case.configure((FIT_CTRL, 2), (LP_BASE, 0x800), (LP_GAIN, 0x0100), (WC_BASE, 0x800),
                       (WC_GAIN, 0x0100), at=at)
        return run_fit(0, "zone 2 saturates slope and curve", True)

    def jitter_entries(at):
        for record in records[7:]:
            case.entry(record.index, at=at, note="jitter fields of zone 0 offset %d" % record.offset)
            at = 0

    actions.append((case.after(records[3]) + 3000, saturate_high))
    actions.append((case.after(records[6]), zone_two))
    actions.append((case.after(records[9]), jitter_entries))
    case.run_actions(actions)
    case.end(case.head + 20)
    return case


# Run 8: unfinished record from the previous scan

def case_scanrestart():
    case = Case("scanrestart", 808)
    case.start()
    case.configure((IRQ_ENABLE, 0x1), (CTRL, SCAN_START), (WINDOW, CENTRED_START),
                   (POSITION, position_word(1, 5)), (ENABLE, 1))
    first = case.head + 300
    plan = [(1, 5), (1, 6), (1, 5), (1, 7), (5, 20), (5, 40)]
    opens = steady_opens(first, len(plan))
    for sync, place in zip(opens[1:4], plan[1:4]):
        case.write(POSITION, position_word(*place), at=sync - 1000)
    case.idle(first)
    steady_stream(case, first, plan[:4], opens[3] + FRAME)
    case.simulate()
    last_old = case.record(opens[2])

    # New scan in pass 1 of the last record of the old scan, while the next one is captured
    case.read(IRQ_STATUS, at=case.after(case.record(opens[1])), expect=0x3)
    case.write(IRQ_STATUS, 0x3)
    restart = case.write(CTRL, SCAN_START, at=last_old.A + 2048 + 300, note="scan 2")
    case.write(POSITION, position_word(*plan[4]))
    case.write(POSITION, position_word(*plan[5]), at=opens[5] - 1000)
    for sync in range(opens[3] + FRAME, opens[5] + FRAME + 1, FRAME):
        head = plan[4] if sync < opens[5] else plan[5]
        case.frame(*head, cycles=FRAME if sync < opens[5] + FRAME else 1)
    check_opens(case, opens, plan)
    if not (last_old.A + 2048 <= restart.cycle and restart.e_hi < last_old.end):
        raise tm.CaseError("scanrestart: scan_start is not in the last pass of the old record")

    # The old records leave no entry, count or event
    pending = case.record(opens[3])
    at = case.after(pending)
    case.read(SCAN_ID, at=at, expect=2)
    case.read(RECORDS, expect=2)
    case.read(IRQ_STATUS, mask=0x1, expect=0)
    case.irq(expect=0)
    for word in (2, 3):
        case.read(VALID_BASE + 4 * word, expect=0)
    case.entry(last_old.index, note="keeps the entry of the first record")
    case.entry(pending.index, loose=True, note="never written")

    # The new scan
    last = case.record(opens[5])
    at = case.after(last)
    for sync in opens[4:]:
        record = case.record(sync)
        case.entry(record.index, at=at)
        at = 0
    for word in (10, 11):
        case.read(VALID_BASE + 4 * word)
    case.read(RECORDS, expect=4)
    case.read(IRQ_STATUS, mask=0x1, expect=0x1)
    case.end(case.head + 20)
    return case


# Run 9: power workload

# Virus stimuli
# Each names the pattern (seed, taps) and a function that gives a record's samples.
# A pattern of period 8 whose second word complements its first toggles every pattern bit
# each cycle. A pattern of period 2 keeps the pattern bits still but makes every lag's term
# x0 - x1 + x2 - x3 or its negation, so that samples alternating between two words give
# terms of +510 and -510 in turn. A first word of half that term then makes every
# accumulator swing between +255 and -255, flipping its upper 21 bits in every cycle.
VIRUS_HALF_WORD = (64, -64, 64, -63)
# The array streams a pass from LAGS - 1 samples past the window start, 96 samples later
# in pass 1, and pass 1 of a record fills the power window. A start of 8001 makes that
# pass begin at sample 0, on the half word, with every stream word on a record word.
VIRUS_FLIP_START = 8192 - 2 * LAGS + 1
VIRUS_WORDS = ((127, -128, 127, -128), (-128, 127, -128, 127))


def virus_random(case):
    return case.rng.choice(np.array([-128, 127]), (FRAME, 4))


def virus_alternate(case):
    words = np.array([[127] * 4, [-128] * 4])
    return words[np.arange(FRAME) % 2]


def virus_flip(case):
    words = np.array(VIRUS_WORDS)[np.arange(FRAME) % 2]
    words[0] = VIRUS_HALF_WORD
    return words


VIRUS_STIMULI = {
    "random": ((0xA5A5, 0x0080), virus_random, CENTRED_START),
    "alternate": ((0xA5A5, 0x0080), virus_alternate, CENTRED_START),
    "flip": ((0x5555, 0x0080), virus_flip, VIRUS_FLIP_START),
}
VIRUS_STIMULUS = "flip"


def case_virus():
    case = Case("virus", 909)
    case.start()
    zone = 7
    toggling, record_samples, window_start = VIRUS_STIMULI[VIRUS_STIMULUS]
    case.configure((IRQ_ENABLE, 0x1), (PATTERN_SEED, toggling[0]), (PATTERN_POLY, toggling[1]),
                   (WINDOW, window_start), (POSITION, position_word(zone, 0)), (ENABLE, 1))
    case.pattern = toggling
    first = case.head + 300
    count = 6
    opens = steady_opens(first, count)
    plan = [(zone, 2 * number) for number in range(count)]
    positions = [(sync - 1000, lambda at, p=place: case.write(POSITION, position_word(*p), at=at))
                 for sync, place in zip(opens[1:], plan[1:])]
    start_ops = len(case.ops)
    start_head = case.head
    case.run_actions(positions)

    # Records of the chosen stimulus, back to back
    case.idle(first)
    for sync in range(first, opens[-1] + FRAME + 1, FRAME):
        case.frame(samples=record_samples(case))
    check_opens(case, opens, plan)
    records = [case.record(sync) for sync in opens]

    # One interrupt and one RECORDS step per record, so the bench can time them
    window = records[3]
    marks = (window.S, window.S + FRAME)

    def count_record(at, record):
        if marks[0] - tm.SAMPLE_ACCESS - 20 < at < marks[1]:
            raise tm.CaseError("virus: a record ends inside the window")
        case.read(RECORDS, at=at, expect=record.number + 1)
        case.write(IRQ_STATUS, 0x1)

    # Capture and correlation both run throughout the marked window, with map reads beside them
    def power_window(at):
        case.mark("virus_from_ns", marks[0])
        reads = 0
        while case.head + tm.SAMPLE_ACCESS + tm.MARGIN + tm.SETTLE < marks[1]:
            if reads % 3 == 0 and case.head > marks[0] + tm.MARGIN + tm.SETTLE:
                case.read(PIPE_STATUS, mask=0x7, expect=0x7)
            else:
                case.entry(records[reads % 2].index)
            reads += 1
        case.mark("virus_to_ns", marks[1])

    del case.ops[start_ops:]
    case.head = start_head
    actions = positions + [(case.after(record), lambda at, r=record: count_record(at, r))
                           for record in records]
    actions.append((marks[0], power_window))
    case.run_actions(actions)
    case.end(case.head + 20)
    return case


# Run 10: peak edges and interrupt enables

def case_peak():
    case = Case("peak", 1010)
    case.start()
    zone = 11
    case.configure((IRQ_ENABLE, 0x0), (POSITION, position_word(zone, 0)), (WINDOW, 0), (ENABLE, 1))
    first = case.head + 300
    opens = steady_opens(first, 4)
    plan = [(zone, 0), (zone, 1), (zone, 2), (zone, 3)]
    starts = [0, tm.RECORD_SAMPLES - 191, CENTRED_START, CENTRED_START]
    for sync, place, start in zip(opens[1:], plan[1:], starts[1:]):
        case.write(POSITION, position_word(*place), at=sync - 1000)
        case.write(WINDOW, start, at=sync - 800)

    # Peak at lag index 0, at 191, a flat negative profile and a flat positive one
    case.idle(first)
    for sync in range(first, opens[-1] + 1, FRAME):
        if sync == opens[2]:
            case.frame(samples=np.full((FRAME, 4), 40))
        elif sync == opens[3]:
            case.frame(samples=np.full((FRAME, 4), -40))
        else:
            case.frame(zone, 0, delay=0.0)
    case.frame(zone, 3, cycles=1)
    check_opens(case, opens, plan)
    records = [case.record(sync) for sync in opens]
    shapes = [(records[0].position, 0), (records[1].position, 16 * 191), (records[2].width, 0),
              (records[3].width, 16 * 191)]
    if any(value != wanted for value, wanted in shapes):
        raise tm.CaseError("peak: the profiles miss their edge cases: %r" % shapes)

    # Events pend with every enable off, then each enable raises irq on its own
    at = case.after(records[-1])
    for record in records:
        case.entry(record.index, at=at, note="peak edge case, offset %d" % record.offset)
        at = 0
    case.read(IRQ_STATUS, expect=0x3)
    case.irq(expect=0)
    for enable, level in ((0x1, 1), (0x2, 1), (0x4, 0), (0x8, 0), (0x3, 1)):
        case.write(IRQ_ENABLE, enable)
        case.irq(expect=level)
    case.write(IRQ_STATUS, 0x1)
    case.read(IRQ_STATUS, expect=0x2)
    case.irq(expect=1)
    case.write(IRQ_ENABLE, 0x1)
    case.irq(expect=0)
    case.write(IRQ_STATUS, 0x2)
    case.read(IRQ_STATUS, expect=0x0)

    # A fit over the four offsets, with only fit_error enabled
    case.configure((IRQ_ENABLE, 0x8), (FIT_CTRL, zone), (LP_GAIN, 0xFF00), (WC_GAIN, 0x0040))
    fit = case.write(CTRL, FIT_START)
    case.targets(at=fit.cycle + tm.SAMPLE_ACCESS + tm.FIT_LIMIT + tm.MARGIN + 20)
    for address in (FIT_SLOPE, FIT_CURVE, FIT_COUNT, TARGETS):
        case.read(address)
    case.read(IRQ_STATUS, expect=0x4)
    case.irq(expect=0)
    case.write(IRQ_ENABLE, 0x4)
    case.irq(expect=1)
    case.end(case.head + 20)
    return case


CASES = {
    "scan": case_scan,
    "lock": case_lock,
    "config": case_config,
    "regs": case_regs,
    "resets": case_resets,
    "bist": case_bist,
    "fit": case_fit,
    "scanrestart": case_scanrestart,
    "virus": case_virus,
    "peak": case_peak,
}


def main():
    global LAGS, VIRUS_STIMULUS
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--virus", default=VIRUS_STIMULUS, choices=sorted(VIRUS_STIMULI),
                        help="stimulus of the virus run")
    parser.add_argument("--out", default=CASE_ROOT, help="folder of the case folders")
    parser.add_argument("--lags", type=int, default=LAGS, help="LAGS of the design")
    arguments = parser.parse_args()
    LAGS = arguments.lags
    VIRUS_STIMULUS = arguments.virus
    names = arguments.names or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error("no case %s" % name)
    total = 0
    began = time.time()
    for name in names:
        started = time.time()
        try:
            result = CASES[name]().finish(arguments.out)
        except tm.CaseError as error:
            print("case %s cannot be generated: %s" % (name, error), file=sys.stderr)
            return 1
        written = sum(1 for record in result.records if record.state == "written")
        total += result.end_cycle
        print("case %-12s %6d cycles, %4d ops, %2d records (%2d written), %d fits, %.1f s"
              % (name, result.end_cycle, len(result.ops), len(result.records), written,
                 len(result.fits), time.time() - started), flush=True)
    print("%d cases, %d cycles in all, %.1f s" % (len(names), total, time.time() - began))
    return 0


if __name__ == "__main__":
    sys.exit(main())
