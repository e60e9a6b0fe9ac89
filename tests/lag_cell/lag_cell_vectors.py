#!/usr/bin/env python3
# Lag cell test vectors

import argparse
import os
import random
import sys

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))
import tce_model as tm

TERMS = tm.RECORD_CYCLES
SAMPLES = tm.RECORD_SAMPLES
SUM_BITS = 22
BIAS = 512
PASS_START = -(1 << 20)
LAGS = 96

# The testbench presents x = 0 between passes and after the last one
IDLE_TERM = 0

# Profile lags streamed from the record, and where its peak is placed
RECORD_LAGS = (0, 1, 95, 96, 100, 191)
PEAK_LAG = 100


class Pass:
    def __init__(self, name, group, words, gap=0, probe=False, scan=0, reset_word=0, reset_cycles=0):
        self.name = name
        self.group = group
        self.words = words
        self.gap = gap
        self.probe = probe
        self.scan = scan
        self.reset_word = reset_word
        self.reset_cycles = reset_cycles
        self.terms = [term(samples, bits) for samples, bits in words]
        self.total = sum(self.terms)
        if len(words) != TERMS:
            raise ValueError(f"pass {name} has {len(words)} words")
        if not 0 <= scan <= 100:
            raise ValueError(f"pass {name} has scan_en high in {scan}% of its cycles")

        # Keep the load and every copy out of reset
        if reset_cycles and (probe or reset_word < 2 or reset_word + reset_cycles > TERMS):
            raise ValueError(f"pass {name} cannot be reset at word {reset_word} for {reset_cycles} cycles")

    @property
    def judged(self):
        return self.reset_cycles == 0


def term(samples, bits):
    return sum((2 * bit - 1) * sample for sample, bit in zip(samples, bits))


def hex22(value):
    if tm.to_signed(value, SUM_BITS) != value:
        raise ValueError(f"{value} does not fit in {SUM_BITS} signed bits")
    return f"{value & ((1 << SUM_BITS) - 1):06x}"


# Pick four signs and samples whose signed sum is the term
def word_for(value, rng):
    while True:
        bits = [rng.getrandbits(1) for _ in range(4)]
        ranges = [(-128, 127) if bit else (-127, 128) for bit in bits]
        if sum(low for low, _ in ranges) <= value <= sum(high for _, high in ranges):
            break
    samples = []
    rest = value
    for lane in range(4):
        later_low = sum(low for low, _ in ranges[lane + 1:])
        later_high = sum(high for _, high in ranges[lane + 1:])
        low = max(ranges[lane][0], rest - later_high)
        high = min(ranges[lane][1], rest - later_low)
        contribution = rng.randint(low, high)
        samples.append(contribution if bits[lane] else -contribution)
        rest -= contribution
    if term(samples, bits) != value:
        raise AssertionError(f"word for term {value} gives {term(samples, bits)}")
    return samples, bits


def words_for(values, rng):
    return [word_for(value, rng) for value in values]


# Build the first term, then terms alternating from the lead
def alternating(first, lead):
    return [first] + [lead if index % 2 == 0 else -lead for index in range(TERMS - 1)]


def limit_passes():
    lowest = [([-128] * 4, [1] * 4)] * TERMS
    highest = [([-128] * 4, [0] * 4)] * TERMS
    return [
        Pass("lowest", "limits", lowest, gap=2, probe=True),
        Pass("highest", "limits", highest, probe=True),
    ]


def carry_passes(rng):
    top_positive = [512] * TERMS
    top_positive[rng.randrange(TERMS)] = 511
    top_negative = [-512] * TERMS
    top_negative[rng.randrange(TERMS)] = -511
    return [
        Pass("large_positive", "carries", words_for([rng.randint(480, 512) for _ in range(TERMS)], rng), gap=3),
        Pass("large_negative", "carries", words_for([rng.randint(-512, -480) for _ in range(TERMS)], rng)),
        Pass("top_positive", "carries", words_for(top_positive, rng), gap=1),
        Pass("top_negative", "carries", words_for(top_negative, rng), probe=True),
        Pass("alternate_minus_one", "carries", words_for(alternating(-508, 507), rng), gap=5),
        Pass("alternate_zero", "carries", words_for(alternating(-507, 507), rng)),
        Pass("alternate_plus_one", "carries", words_for(alternating(508, -507), rng)),
        Pass("alternate_low_first", "carries", words_for(alternating(-512, 507), rng)),
        Pass("alternate_high_first", "carries", words_for(alternating(511, -507), rng), probe=True),
    ]


def random_passes(rng):
    passes = []
    for index in range(6):
        words = [([rng.randint(-128, 127) for _ in range(4)], [rng.getrandbits(1) for _ in range(4)])
                 for _ in range(TERMS)]
        passes.append(Pass(f"random_{index}", "random", words, gap=4 if index == 0 else 0, probe=index == 3))
    for index in range(2):
        values = [rng.randint(-512, 512) for _ in range(TERMS)]
        passes.append(Pass(f"random_terms_{index}", "random", words_for(values, rng)))
    return passes


def random_words(rng):
    return [([rng.randint(-128, 127) for _ in range(4)], [rng.getrandbits(1) for _ in range(4)]) for _ in range(TERMS)]


def random_term_words(rng):
    return words_for([rng.randint(-512, 512) for _ in range(TERMS)], rng)


# Draw random terms whose last word carries and whose word before it does not
def last_carry_terms(rng):
    values = [rng.randint(-512, 512) for _ in range(TERMS - 2)]
    low = sum(value + BIAS for value in values) % 2048
    if low < 1024:
        before_last = rng.randint(1024 - low, 1024)
    else:
        before_last = rng.randint(0, 2047 - low)
    low += before_last
    last = rng.randint(2048 - low, 1024)
    terms = values + [before_last - BIAS, last - BIAS]
    if sum(value + BIAS for value in terms[:-1]) % 2048 + last < 2048:
        raise AssertionError("the last word of a last-carry pass does not carry")
    return terms


# Every term at +512, 1,024 once biased, so that every odd word carries
def full_scale_words():
    return [([-128] * 4, [0] * 4)] * TERMS


def full_scale_passes():
    return [
        Pass("full_scale_0", "full_scale", full_scale_words(), gap=3, probe=True),
        Pass("full_scale_1", "full_scale", full_scale_words()),
        Pass("full_scale_2", "full_scale", full_scale_words(), probe=True),
    ]


def last_carry_passes(rng):
    return [
        Pass("last_carry_gap", "last_carry", words_for(last_carry_terms(rng), rng), gap=2, probe=True),
        Pass("last_carry_after_gap", "last_carry", words_for(last_carry_terms(rng), rng), gap=1),
        Pass("last_carry_back_to_back", "last_carry", words_for(last_carry_terms(rng), rng), probe=True),
        Pass("last_carry_full_scale_next", "last_carry", words_for(last_carry_terms(rng), rng)),
        Pass("full_scale_after_last_carry", "last_carry", full_scale_words()),
    ]


# Drive scan_en in a share of the cycles
# With scan_en high the upper gate is open, and the upper part must then hold
# in every cycle without a carry.
def scan_passes(rng):
    return [
        Pass("scan_random", "scan", random_words(rng), gap=2, scan=50),
        Pass("scan_full_scale_0", "scan", full_scale_words(), scan=50),
        Pass("scan_full_scale_1", "scan", full_scale_words(), scan=50, probe=True),
        Pass("scan_held", "scan", random_words(rng), scan=100),
        Pass("scan_sparse_top", "scan", words_for([rng.randint(480, 512) for _ in range(TERMS)], rng), scan=10),
        Pass("scan_last_carry", "scan", words_for(last_carry_terms(rng), rng), scan=25, probe=True),
    ]


# Assert rst in the middle of passes, as the array does on a sample reset
# An interrupted pass is never copied, so only the passes after it are judged.
def reset_passes(rng):
    return [
        Pass("before_reset", "reset", random_term_words(rng), gap=1),
        Pass("reset_at_1000", "reset", random_term_words(rng), scan=25, reset_word=1000, reset_cycles=4),
        Pass("after_reset_at_1000", "reset", random_term_words(rng)),
        Pass("reset_at_2", "reset", full_scale_words(), reset_word=2, reset_cycles=3),
        Pass("after_reset_at_2", "reset", full_scale_words(), gap=2, scan=50),
        Pass("reset_at_2046", "reset", full_scale_words(), reset_word=2046, reset_cycles=2),
        Pass("after_reset_at_2046", "reset", full_scale_words()),
        Pass("reset_at_700", "reset", random_term_words(rng), scan=50, reset_word=700, reset_cycles=6),
        Pass("reset_at_5", "reset", full_scale_words(), reset_word=5, reset_cycles=1),
        Pass("after_two_resets", "reset", words_for(last_carry_terms(rng), rng), scan=50, probe=True),
    ]


# Stream lags of one record as the array does
# Each pass starts LAGS - 1 samples past the window start, so the cell at
# position m of a pass sees the pattern from s[LAGS - 1 - m].
def record_passes(rng):
    seed = rng.randrange(1, 1 << 16)
    taps = tm.CONFIG[tm.PATTERN_POLY][1]
    start = rng.randrange(SAMPLES)
    signs = tm.pattern_signs(seed, taps)

    # Make a record of two pattern taps and noise with its peak at one lag
    delay = start + PEAK_LAG
    noise = np.random.default_rng(rng.getrandbits(32))
    index = np.arange(SAMPLES)
    signal = 48 * signs[(index - delay) % SAMPLES] + 24 * signs[(index - delay - 1) % SAMPLES]
    record = np.clip(np.rint(signal + noise.normal(0.0, 24.0, SAMPLES)), -128, 127).astype(np.int64)
    profile = tm.correlate(record, seed, taps, start)
    bits = tm.pattern_bits(seed, taps)

    passes = []
    for lag in RECORD_LAGS:
        array_pass, position = divmod(lag, LAGS)
        first = (start + LAGS - 1 + LAGS * array_pass) % SAMPLES
        words = []
        for cycle in range(TERMS):
            samples = [int(record[(first + 4 * cycle + lane) % SAMPLES]) for lane in range(4)]
            lanes = [int(bits[(LAGS - 1 - position + 4 * cycle + lane) % SAMPLES]) for lane in range(4)]
            words.append((samples, lanes))
        item = Pass(f"record_lag_{lag}", "record", words, gap=6 if lag == RECORD_LAGS[0] else 0,
                    probe=lag == RECORD_LAGS[-1])
        if item.total != profile[lag]:
            raise AssertionError(f"lag {lag} streams to {item.total}, the model gives {profile[lag]}")
        passes.append(item)
    print(f"lag_cell_vectors: record with seed 0x{seed:04x}, taps 0x{taps:04x}, start {start}, "
          f"profile peak {max(profile)} at lag {profile.index(max(profile))}")
    return passes


# Work out what a copy one cycle early and one cycle late would catch
def probe_values(item, following):
    early = sum(item.terms[:-1]) + (TERMS - 1) * BIAS + PASS_START
    if following is not None and following.gap == 0:
        late = following.terms[0] + BIAS + PASS_START
    else:
        late = item.total + IDLE_TERM + BIAS
    return early, late


def write_vectors(path, passes):
    with open(path + ".new", "w") as out:
        for number, item in enumerate(passes):
            following = passes[number + 1] if number + 1 < len(passes) else None

            # Keep a probe one cycle late clear of the next pass's reset
            if item.probe and following is not None and not following.judged:
                raise ValueError(f"pass {item.name} is probed and followed by a reset")
            early, late = probe_values(item, following)
            out.write(f"pass {item.name} {item.gap} {int(item.probe)} {hex22(item.total)} "
                      f"{hex22(tm.to_signed(early, SUM_BITS))} {hex22(tm.to_signed(late, SUM_BITS))} "
                      f"{item.scan} {item.reset_word} {item.reset_cycles}\n")
            for samples, bits in item.words:
                word = sum((sample & 0xFF) << (8 * lane) for lane, sample in enumerate(samples))
                pattern = sum(bit << lane for lane, bit in enumerate(bits))
                out.write(f"{word:08x} {pattern:x}\n")
        out.write(f"end {len(passes)}\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="Write the lag cell's vectors and expected sums")
    parser.add_argument("--out", required=True, help="vector file")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Draw the later groups after the record, so that the earlier passes keep their words
    passes = limit_passes() + carry_passes(rng) + random_passes(rng) + record_passes(rng)
    passes += full_scale_passes() + last_carry_passes(rng) + scan_passes(rng) + reset_passes(rng)

    # Report each group's sums
    for group in dict.fromkeys(item.group for item in passes):
        members = [item for item in passes if item.group == group]
        sums = ", ".join(f"{item.name} {item.total if item.judged else 'not judged'}" for item in members)
        print(f"lag_cell_vectors: {group}: {sums}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_vectors(args.out, passes)
    probes = sum(item.probe for item in passes)
    interrupted = sum(not item.judged for item in passes)
    scanned = sum(item.scan > 0 for item in passes)
    print(f"lag_cell_vectors: {len(passes)} passes ({interrupted} interrupted by reset, {scanned} with scan_en), "
          f"{len(passes) * TERMS} terms, {probes} probed, into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
