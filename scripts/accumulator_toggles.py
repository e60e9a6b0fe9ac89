#!/usr/bin/env python3
# Accumulator toggles of the virus window
import argparse
import importlib
import os
import sys
import time

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GROUP_SIZE = 8
PASS_WORDS = 2048
RECORD_SAMPLES = 8192
ACCUMULATOR_BITS = 22
TERM_BITS = 11
SAMPLE_BITS = 32
BIAS = 512
PASS_START = 0x300000

# Group 0's sample register holds word k of pass q after the edge of pin cycle
# A + 2,048 q + k + 7, where A is the model's pass start. The feeder reads the
# half LEAD cycles after its pass counter starts, and the SRAM wrapper, the
# read and rotation registers and feed_x take the other cycles. The term
# register follows one edge later and the accumulator two, and group g lags
# group 0 by g edges.
FEED_DELAY = 7


class EstimateError(Exception):
    pass


def say(text):
    print("accumulator_toggles: %s" % text, flush=True)


def load_model(folder):
    if not os.path.isfile(os.path.join(folder, "tce_model.py")):
        raise EstimateError("no tce_model.py in %s" % folder)
    sys.path.insert(0, os.path.abspath(folder))
    return importlib.import_module("tce_model")


# Case folder

def read_lines(path):
    if not os.path.isfile(path):
        raise EstimateError("no file %s" % path)
    with open(path) as handle:
        return handle.read().splitlines()


def read_stimulus(tm, folder):
    lines = read_lines(os.path.join(folder, "stim.hex"))
    if not lines or not lines[0].startswith("//"):
        raise EstimateError("stim.hex has no header line")
    words = []
    for number, line in enumerate(lines[1:], 2):
        text = line.strip()
        try:
            word = int(text, 16)
        except ValueError:
            word = -1
        if len(text) != 9 or word < 0 or word >> 34:
            raise EstimateError("stim.hex line %d is not a stream word: %r" % (number, line))
        words.append(word)

    # Compare with ted.hex, which holds one line for every stream cycle
    ted = read_lines(os.path.join(folder, "ted.hex"))
    if len(ted) != len(lines):
        raise EstimateError("stim.hex holds %d cycles and ted.hex %d, so one of them is cut short"
                            % (len(lines) - 1, len(ted) - 1))

    words = np.array(words, dtype=np.int64)
    lanes = np.stack([(words >> (8 * lane)) & 0xFF for lane in range(4)], axis=1)
    lanes = np.where(lanes > 127, lanes - 256, lanes)
    return tm.Stimulus((words >> 33) & 1, (words >> 32) & 1, lanes)


def read_ops(tm, folder):
    ops = []
    for number, line in enumerate(read_lines(os.path.join(folder, "ops.txt")), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        try:
            cycle, kind, rest = int(fields[0]), fields[1], fields[2:]
            if kind == "W" and len(rest) == 2:
                op = tm.Op(cycle, kind, address=int(rest[0], 16), data=int(rest[1], 16))
            elif kind == "R" and len(rest) == 3:
                op = tm.Op(cycle, kind, address=int(rest[0], 16), expect=int(rest[1], 16),
                           mask=int(rest[2], 16))
            elif kind == "RSTS" and len(rest) in (1, 2):
                op = tm.Op(cycle, kind, count=int(rest[0]), phase=int(rest[1]) if len(rest) == 2 else None)
            elif kind == "RSTH" and len(rest) == 1:
                op = tm.Op(cycle, kind, count=int(rest[0]))
            elif kind == "MARK" and len(rest) == 1:
                op = tm.Op(cycle, kind, name=rest[0])
            elif kind == "END" and not rest:
                op = tm.Op(cycle, kind)
            else:
                op = None
        except (ValueError, IndexError):
            op = None
        if op is None:
            raise EstimateError("ops.txt line %d is not an op of the virus case: %r" % (number, line))
        ops.append(op)
    return ops


def replay_folder(tm, folder, lags):
    say("reading %s" % folder)
    stimulus = read_stimulus(tm, folder)
    ops = read_ops(tm, folder)
    say("replaying %d cycles and %d ops through the model" % (len(stimulus), len(ops)))

    # Replay with every read's recorded value as its expectation
    try:
        result = tm.Block(lags).run(stimulus, ops)
    except tm.CaseError as error:
        raise EstimateError("the model rejects the case: %s" % error)
    return stimulus, result


def generate(tm, name, lags):
    say("generating the virus case with stimulus %s" % name)
    gen = importlib.import_module("gen_cases")
    if name not in gen.VIRUS_STIMULI:
        raise EstimateError("no virus stimulus %s in %s" % (name, gen.__file__))
    gen.LAGS = lags
    gen.VIRUS_STIMULUS = name
    try:
        case = gen.case_virus()
        stimulus = case.stimulus()
        result = case.block.run(stimulus, case.ops)
    except tm.CaseError as error:
        raise EstimateError("case_virus fails with %s: %s" % (name, error))
    return stimulus, result


# Window and records

def window_of(result):
    marks = {op.name: op.cycle for op in result.ops if op.kind == "MARK"}
    if "virus_from_ns" not in marks or "virus_to_ns" not in marks:
        raise EstimateError("the case does not mark virus_from_ns and virus_to_ns")
    first, last = marks["virus_from_ns"], marks["virus_to_ns"]
    if last <= first:
        raise EstimateError("the window from %d to %d is empty" % (first, last))
    return first, last


def pass_terms(tm, stimulus, record, lags, passes):
    """Stream words and the terms of every lag, by pass."""
    samples = stimulus.samples[record.S:record.S + PASS_WORDS].reshape(-1)
    if samples.size != RECORD_SAMPLES:
        raise EstimateError("record %d at %d runs past the stream" % (record.number, record.S))
    signs = tm.pattern_signs(record.seed, record.taps)
    word = np.arange(PASS_WORDS)[:, None]
    lane = np.arange(4)[None, :]
    back = (lags - 1 - np.arange(lags))[:, None, None]
    streams, terms = [], []
    for q in range(passes):
        position = (record.start + lags - 1 + lags * q) % RECORD_SAMPLES
        stream = samples[(position + 4 * word + lane) % RECORD_SAMPLES]
        pattern = signs[(4 * word + lane + back) % RECORD_SAMPLES]
        streams.append(stream)
        terms.append((stream[None, :, :] * pattern).sum(axis=2))

    # Check the terms against the model's profile
    for q in range(passes):
        for local in range(lags):
            lag = lags * q + local
            if lag < len(record.profile) and int(terms[q][local].sum()) != record.profile[lag]:
                raise EstimateError("record %d lag %d: the terms sum to %d, the model gives %d"
                                    % (record.number, lag, terms[q][local].sum(), record.profile[lag]))
    return streams, terms


def accumulate(terms):
    mask = (1 << ACCUMULATOR_BITS) - 1
    twos = [np.cumsum(t, axis=1) & mask for t in terms]
    biased = [(PASS_START + np.cumsum(t + BIAS, axis=1)) & mask for t in terms]

    # Biased accumulation ends every pass on the two's-complement sum
    for plain, offset in zip(twos, biased):
        if not np.array_equal(plain[:, -1], offset[:, -1]):
            raise EstimateError("biased and two's-complement sums differ at a pass end")
    return twos, biased


def locate(records, edges, delay, passes):
    """Record, pass and word that a stage holds after each edge."""
    where = np.full((len(edges), 3), -1, dtype=np.int64)
    for index, record in enumerate(records):
        word = edges - (record.A + delay)
        inside = (word >= 0) & (word < PASS_WORDS * passes)
        where[inside] = np.stack([np.full(inside.sum(), index), word[inside] // PASS_WORDS,
                                  word[inside] % PASS_WORDS], axis=1)
    if (where[:, 0] < 0).any():
        edge = edges[np.argmax(where[:, 0] < 0)]
        raise EstimateError("after the edge of cycle %d a group holds no pass of any record" % edge)
    return where


def toggles(values, bits):
    changed = values[1:] ^ values[:-1]
    return sum(((changed >> bit) & 1).sum(axis=0) for bit in range(bits))


def gather(table, where, lanes):
    return np.stack([table[r][q][lanes, k] for r, q, k in where])


def estimate(tm, stimulus, result, lags):
    passes = -(-192 // lags)
    groups = lags // GROUP_SIZE
    first, last = window_of(result)
    say("window from cycle %d to %d, %d cycles" % (first, last, last - first))
    records = [r for r in result.records if r.A is not None]
    if not records:
        raise EstimateError("no record reaches the array")

    # Terms and accumulators of every record that reaches the array
    streams, twos, biased, twos_terms, biased_terms = [], [], [], [], []
    for record in records:
        stream, terms = pass_terms(tm, stimulus, record, lags, passes)
        plain, offset = accumulate(terms)
        streams.append(stream)
        twos.append(plain)
        biased.append(offset)
        twos_terms.append([t & 0x7FF for t in terms])
        biased_terms.append([(t + BIAS) & 0x7FF for t in terms])
    say("terms of %d records checked against the model's profiles" % len(records))

    # Values after each edge from the one before the window to its last
    edges = np.arange(first - 1, last)
    lag_toggles = {"twos": np.zeros(lags), "biased": np.zeros(lags)}
    term_toggles = {"twos": 0, "biased": 0}
    sample_toggles = 0
    coverage = []
    for group in range(groups):
        lanes = np.arange(GROUP_SIZE * group, GROUP_SIZE * group + GROUP_SIZE)
        start = FEED_DELAY + group
        held = locate(records, edges, start, passes)
        term_at = locate(records, edges, start + 1, passes)
        sum_at = locate(records, edges, start + 2, passes)
        words = np.stack([streams[r][q][k] & 0xFF for r, q, k in held])
        packed = words[:, 0] | words[:, 1] << 8 | words[:, 2] << 16 | words[:, 3] << 24
        sample_toggles += toggles(packed, SAMPLE_BITS)
        for kind, table, terms in (("twos", twos, twos_terms), ("biased", biased, biased_terms)):
            lag_toggles[kind][lanes] = toggles(gather(table, sum_at, lanes), ACCUMULATOR_BITS)
            term_toggles[kind] += toggles(gather(terms, term_at, lanes), TERM_BITS).sum()
        spans = []
        for r, q in sorted(set(map(tuple, sum_at[1:, :2].tolist()))):
            inside = sum_at[1:][(sum_at[1:, 0] == r) & (sum_at[1:, 1] == q)]
            spans.append("record %d pass %d words %d-%d" % (records[r].number, q, inside[:, 2].min(),
                                                             inside[:, 2].max()))
        coverage.append(", ".join(spans))
    say("group 0 accumulators: %s" % coverage[0])
    say("group %d accumulators: %s" % (groups - 1, coverage[-1]))

    # Pins, counted as they change after each edge
    data = stimulus.words()[first - 1:last] & 0xFFFFFFFF
    if len(data) != last - first + 1:
        raise EstimateError("the stream ends inside the window")
    pins = toggles(data.astype(np.int64), SAMPLE_BITS)

    cycles = last - first
    return {
        "cycles": cycles,
        "twos": lag_toggles["twos"].sum() / (lags * ACCUMULATOR_BITS * cycles),
        "biased": lag_toggles["biased"].sum() / (lags * ACCUMULATOR_BITS * cycles),
        "per_lag": {kind: lag_toggles[kind] / (ACCUMULATOR_BITS * cycles) for kind in lag_toggles},
        "twos_term": term_toggles["twos"] / (lags * TERM_BITS * cycles),
        "biased_term": term_toggles["biased"] / (lags * TERM_BITS * cycles),
        "samples": sample_toggles.sum() / (groups * SAMPLE_BITS * cycles),
        "pins": pins.sum() / (SAMPLE_BITS * cycles),
    }


def case_label(folder):
    """The folder's name, or its parent's for a folder named virus."""
    path = os.path.normpath(os.path.abspath(folder))
    name = os.path.basename(path)
    return os.path.basename(os.path.dirname(path)) if name == "virus" else name


def lag_summary(rates):
    values, counts = np.unique(np.round(rates, 3), return_counts=True)
    return ", ".join("%d at %.3f" % (count, value) for value, count in zip(values[::-1], counts[::-1]))


def main():
    parser = argparse.ArgumentParser(description="Accumulator, term and sample toggles of the virus window, "
                                                 "for two's-complement and biased accumulation.")
    parser.add_argument("cases", nargs="*", help="virus case folders (holding stim.hex, ted.hex and ops.txt)")
    parser.add_argument("--virus", nargs="*", default=[], help="stimuli to generate with case_virus instead")
    parser.add_argument("--model", default=os.path.join(REPOSITORY, "model"),
                        help="folder of tce_model.py and gen_cases.py")
    parser.add_argument("--lags", type=int, default=96, help="LAGS of the design")
    parser.add_argument("--per-lag", action="store_true", help="print every lag's rates")
    arguments = parser.parse_args()
    if not arguments.cases and not arguments.virus:
        parser.error("give case folders or --virus NAME")

    began = time.time()
    rows = []
    try:
        tm = load_model(arguments.model)
        jobs = [(case_label(folder), folder) for folder in arguments.cases]
        jobs += [(name, None) for name in arguments.virus]
        for name, folder in jobs:
            if folder is None:
                stimulus, result = generate(tm, name, arguments.lags)
            else:
                stimulus, result = replay_folder(tm, folder, arguments.lags)
            figures = estimate(tm, stimulus, result, arguments.lags)
            say("%s: two's complement %s" % (name, lag_summary(figures["per_lag"]["twos"])))
            say("%s: biased %s" % (name, lag_summary(figures["per_lag"]["biased"])))
            if arguments.per_lag:
                for lag in range(arguments.lags):
                    print("  lag %2d  two's complement %.4f  biased %.4f"
                          % (lag, figures["per_lag"]["twos"][lag], figures["per_lag"]["biased"][lag]))
            rows.append((name, figures))
    except EstimateError as error:
        say("FAIL, %s" % error)
        return 1

    # Table of the stimuli
    print()
    print("Toggles per bit and cycle over the virus window")
    print()
    header = ("stimulus", "cycles", "acc two's", "acc biased", "term two's", "term biased", "array x",
              "adc_data")
    print("%-14s %6s %10s %10s %10s %11s %8s %8s" % header)
    for name, f in rows:
        print("%-14s %6d %10.4f %10.4f %10.4f %11.4f %8.4f %8.4f"
              % (name, f["cycles"], f["twos"], f["biased"], f["twos_term"], f["biased_term"], f["samples"],
                 f["pins"]))
    print()
    say("%d stimuli in %.1f s" % (len(rows), time.time() - began))
    return 0


if __name__ == "__main__":
    sys.exit(main())
