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
    def __init__(self, name, group, words, gap=0, probe=False):
        self.name = name
        self.group = group
        self.words = words
        self.gap = gap
        self.probe = probe
        self.terms = [term(samples, bits) for samples, bits in words]
        self.total = sum(self.terms)
        if len(words) != TERMS:
            raise ValueError(f"pass {name} has {len(words)} words")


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
            early, late = probe_values(item, following)
            out.write(f"pass {item.name} {item.gap} {int(item.probe)} {hex22(item.total)} "
                      f"{hex22(tm.to_signed(early, SUM_BITS))} {hex22(tm.to_signed(late, SUM_BITS))}\n")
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

    passes = limit_passes() + carry_passes(rng) + random_passes(rng) + record_passes(rng)

    # Report each group's sums
    for group in dict.fromkeys(item.group for item in passes):
        members = [item for item in passes if item.group == group]
        sums = ", ".join(f"{item.name} {item.total}" for item in members)
        print(f"lag_cell_vectors: {group}: {sums}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_vectors(args.out, passes)
    probes = sum(item.probe for item in passes)
    print(f"lag_cell_vectors: {len(passes)} passes, {len(passes) * TERMS} terms, {probes} probed, into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
