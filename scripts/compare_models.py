#!/usr/bin/env python3
"""Timing models against the flat layout, port by port"""

import argparse
import re
import sys
from pathlib import Path

# Tolerance in ps, as the integration guide derives it (section Timing models against the flat layout)
# Outputs: the port drivers' tables break at 0.72 fF between the models' load points of the pin's own
# capacitance and 1.44 fF, 0.63 ps at most at SS, taken at the late and early derate, with 0.01 ps of rounding.
OUTPUT_TOLERANCE = {"setup": 0.7, "hold": 0.65}
# Inputs: 0.33 ps of interpolation between the checks' slew points, 0.01 ps of rounding, and the model's lumped
# port net, through which the outside driver's slew may move by its wire capacitance (DFFHQNx1, 12.45 ps/fF at
# SS), read off the checks at 0.33 ps/ps at most.
INPUT_TOLERANCE = 0.35
INPUT_TOLERANCE_PER_FF = 4.1

INTERFACES = (
    ("sample (adc_*)", r"adc_"),
    ("east (ted_*, tgt_*)", r"(ted|tgt)_"),
    ("AHB-Lite and irq", r"(h[a-z]+|irq)(\[|$)"),
    ("scan chains", r"scan_(in|out)\["),
    ("test controls", r"(test_mode|scan_en)$"),
    ("BIST", r"mbist_"),
    ("sample reset", r"rst_sample_n$"),
)


class CannotRun(Exception):
    pass


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not lines:
        raise CannotRun(f"{path} is empty")
    header = lines[0].split("\t")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CannotRun(f"{path}:{number}: cannot parse '{line}'")
        row = dict(zip(header, fields))
        rows[row["port"]] = row
    return rows


def slack(row, side, path):
    value = row[side]
    if value == "none":
        return None
    try:
        return float(value)
    except ValueError:
        raise CannotRun(f"{path}: {row['port']} has {side} slack '{value}'")


def port_wires(spef):
    # Wire capacitance of each port net in fF, from the SPEF's name map and *D_NET totals
    try:
        text = Path(spef).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {spef}: {error}")
    units = re.search(r"^\*C_UNIT (\S+) (\w+)", text, re.M)
    if not units:
        raise CannotRun(f"{spef}: no *C_UNIT")
    scale = float(units.group(1)) * {"PF": 1000.0, "FF": 1.0}[units.group(2).upper()]
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    wires = {}
    for net, total, body in re.findall(r"^\*D_NET (\S+) (\S+)\n\*CONN\n(.*?)^\*CAP", text, re.S | re.M):
        if re.search(r"^\*P ", body, re.M):
            wires[names.get(net, net)] = float(total) * scale
    if not wires:
        raise CannotRun(f"{spef}: no port nets")
    return wires


def tolerance(direction, port, wires):
    if direction == "output":
        return {side: value for side, value in OUTPUT_TOLERANCE.items()}
    if port not in wires:
        raise CannotRun(f"no port net {port} in the SPEF")
    value = round(INPUT_TOLERANCE + INPUT_TOLERANCE_PER_FF * wires[port], 3)
    return {"setup": value, "hold": value}


def interface(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    raise CannotRun(f"{port} belongs to no interface")


def compare_case(mode, corner, folder, wires):
    folder = Path(folder)
    ports = read_table(folder / "ports.tsv")
    model = read_table(folder / "model.tsv")
    flat = read_table(folder / "flat.tsv")
    for name, rows in (("model", model), ("flat", flat)):
        if set(rows) != set(ports):
            missing = sorted(set(ports) ^ set(rows))
            raise CannotRun(f"{folder}/{name}.tsv differs from the context's ports in {', '.join(missing[:5])}")
    results = []
    for port, context in ports.items():
        limits = tolerance(context["direction"], port, wires)
        row = {"mode": mode, "corner": corner, "port": port, "direction": context["direction"],
               "clock": context["clock"], "state": context["state"], "latency": context["latency"],
               "tolerance": limits, "failed": []}
        for side, column in (("setup", "setup"), ("hold", "hold")):
            ours, theirs = slack(model[port], column, folder / "model.tsv"), slack(flat[port], column, folder / "flat.tsv")
            row[f"{side}_model"], row[f"{side}_flat"] = ours, theirs
            row[f"{side}_difference"] = None if ours is None or theirs is None else ours - theirs
            if (ours is None) != (theirs is None):
                row["failed"].append(f"{side} path in the {'flat run' if ours is None else 'model'} alone")
            elif ours is not None and abs(ours - theirs) > limits[side]:
                row["failed"].append(f"{side} {ours - theirs:+.3f} ps over {limits[side]:.2f}")
        if row["failed"]:
            row["verdict"] = "FAIL " + ", ".join(row["failed"])
        elif row["setup_model"] is None and row["hold_model"] is None:
            reason = {"constant": "constant", "asynchronous": "asynchronous"}.get(context["state"], "no path")
            row["verdict"] = f"untimed ({reason})"
        else:
            row["verdict"] = "pass"
        results.append(row)
    if all(row["setup_flat"] is None and row["hold_flat"] is None for row in results):
        raise CannotRun(f"{folder}: no port has a timed path in either run")
    return results


def number(value):
    return "none" if value is None else f"{value:.3f}"


def worst(values, key=abs):
    values = [value for value in values if value is not None]
    return max(values, key=key) if values else None


def summarize(results):
    lines = []
    header = f"{'mode':6} {'corner':6} {'interface':22} {'ports':>5} {'timed':>5} {'setup diff':>10} {'hold diff':>10} " \
             f"{'flat setup':>11} {'flat hold':>10} {'misses':>6}"
    lines.append(header)
    cases = []
    for row in results:
        if (row["mode"], row["corner"]) not in cases:
            cases.append((row["mode"], row["corner"]))
    for mode, corner in cases:
        rows = [row for row in results if (row["mode"], row["corner"]) == (mode, corner)]
        for name, _ in INTERFACES:
            group = [row for row in rows if interface(row["port"]) == name]
            if not group:
                continue
            timed = [row for row in group if not row["verdict"].startswith("untimed")]
            setup = worst(row["setup_difference"] for row in group)
            hold = worst(row["hold_difference"] for row in group)
            setup_slack = worst((row["setup_flat"] for row in group), key=lambda value: -value)
            hold_slack = worst((row["hold_flat"] for row in group), key=lambda value: -value)
            misses = sum(1 for row in group if row["failed"])
            lines.append(f"{mode:6} {corner:6} {name:22} {len(group):5} {len(timed):5} "
                         f"{'-' if setup is None else f'{setup:+.3f}':>10} {'-' if hold is None else f'{hold:+.3f}':>10} "
                         f"{'-' if setup_slack is None else f'{setup_slack:.1f}':>11} "
                         f"{'-' if hold_slack is None else f'{hold_slack:.1f}':>10} {misses:6}")
    lines.append("")
    for mode, corner in cases:
        rows = [row for row in results if (row["mode"], row["corner"]) == (mode, corner)]
        parts = []
        for side in ("setup", "hold"):
            found = [(abs(row[f"{side}_difference"]), row) for row in rows if row[f"{side}_difference"] is not None]
            if not found:
                parts.append(f"no {side} path")
                continue
            size, row = max(found, key=lambda item: item[0])
            share, closest = max(((value / item["tolerance"][side], item) for value, item in found), key=lambda item: item[0])
            parts.append(f"{side} {row[f'{side}_difference']:+.3f} ps at {row['port']} (tolerance {row['tolerance'][side]:.2f} ps), "
                         f"closest {closest['port']} at {share:.0%} of its tolerance")
        misses = sum(1 for row in rows if row["failed"])
        untimed = sum(1 for row in rows if row["verdict"].startswith("untimed"))
        latency = ", ".join(f"{clock} {value} ps" for clock, value in sorted({(row["clock"], row["latency"]) for row in rows}))
        lines.append(f"{mode} at {corner}: {len(rows)} ports, {untimed} untimed in both runs, {misses} misses, "
                     f"outside registers at {latency}; largest " + "; ".join(parts))
    return lines


def compare(args):
    wires = port_wires(args.spef)
    results = []
    for mode, corner, folder in args.case:
        results += compare_case(mode, corner, folder, wires)
    columns = ["mode", "corner", "port", "direction", "clock", "setup model", "setup flat", "setup difference",
               "hold model", "hold flat", "hold difference", "verdict", "setup tolerance", "hold tolerance"]
    lines = ["# Timing models against the flat layout, written by scripts/compare_models.py", "\t".join(columns)]
    for row in results:
        lines.append("\t".join([row["mode"], row["corner"], row["port"], row["direction"], row["clock"],
                                number(row["setup_model"]), number(row["setup_flat"]), number(row["setup_difference"]),
                                number(row["hold_model"]), number(row["hold_flat"]), number(row["hold_difference"]),
                                row["verdict"], f"{row['tolerance']['setup']:.3f}", f"{row['tolerance']['hold']:.3f}"]))
    Path(args.tsv).write_text("\n".join(lines) + "\n")
    summary = summarize(results)
    Path(args.summary).write_text("\n".join(summary) + "\n")
    for line in summary:
        print(f"compare_models: {line}" if line else "compare_models:")
    # Take out the misses that the open items list under this layout's key
    reason = listed(args.pending, args.key)
    listed_ports = {row["port"] for row in results if reason and re.search(r"(?<![\w\[])" + re.escape(row["port"]) + r"(?![\w\[])", reason)}
    if reason and not listed_ports:
        raise CannotRun(f"the open item {args.key} in {args.pending} names no port of these runs")
    failed = [row for row in results if row["failed"] and row["port"] not in listed_ports]
    held = [row for row in results if row["failed"] and row["port"] in listed_ports]
    for row in held:
        print(f"compare_models: LISTED {row['mode']} {row['corner']} {row['port']}: {', '.join(row['failed'])}"
              f" (signoff/pending, {args.key})")
    for row in failed:
        print(f"compare_models: FAIL {row['mode']} {row['corner']} {row['port']}: {', '.join(row['failed'])}")
    print(f"compare_models: {args.tsv} lists {len(results)} ports of {len(args.case)} runs")
    stale = sorted(listed_ports - {row["port"] for row in held})
    if stale:
        print(f"compare_models: FAIL the open item {args.key} lists {', '.join(stale)}, which miss nothing here")
        return 1
    if failed:
        print(f"compare_models: FAIL {len(failed)} ports miss their tolerance")
        return 1
    if held:
        print(f"compare_models: {len(held)} misses at {len(listed_ports)} ports stand open in {args.pending},"
              " and every other model slack lies within its tolerance of the flat one")
        return 0
    print("compare_models: every model slack lies within its tolerance of the flat one")
    return 0


def listed(pending, key):
    """Reason of the open item under key, or an empty string."""
    if not key or not pending or not Path(pending).is_file():
        return ""
    reasons = []
    for number, line in enumerate(Path(pending).read_text().splitlines(), 1):
        fields = line.split(None, 1)
        if not fields or fields[0] != key:
            continue
        if len(fields) < 2 or len(fields[1].split()) < 3:
            raise CannotRun(f"{pending}:{number}: {key} has no reason")
        reasons.append(fields[1])
    return " ".join(reasons)


def raise_arc(args):
    # Raise every clock-to-output table of one pin, for the comparison's bad-input run
    try:
        text = Path(args.lib).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {args.lib}: {error}")
    start = text.find(f'pin("{args.pin}") {{')
    if start < 0:
        raise CannotRun(f"{args.lib}: no pin {args.pin}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]
    count = 0

    def shift(match):
        nonlocal count
        count += 1
        values = re.sub(r"-?\d+(\.\d+)?", lambda value: f"{float(value.group(0)) + args.by:.2f}", match.group(2))
        return match.group(1) + values + match.group(3)

    block = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", shift, block, flags=re.S)
    if count == 0:
        raise CannotRun(f"{args.lib}: pin {args.pin} has no clock-to-output table")
    header = f"/* copy of {args.lib} with the clock-to-output tables of {args.pin} raised by {args.by:g} ps, " \
             f"written by scripts/compare_models.py */\n"
    Path(args.out).write_text(header + text[:start] + block + text[end:])
    print(f"compare_models: {args.out}: {count} tables of {args.pin} raised by {args.by:g} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("compare", help="compare the model and flat runs")
    run.add_argument("--case", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "FOLDER"))
    run.add_argument("--spef", required=True, help="the block's SPEF, for the wire capacitance of its port nets")
    run.add_argument("--tsv", required=True)
    run.add_argument("--summary", required=True)
    run.add_argument("--pending", help="list of open items, whose row under --key names the ports that may miss")
    run.add_argument("--key", help="this layout's key in the list of open items")
    bad = commands.add_parser("raise", help="copy a model with one pin's clock-to-output tables raised")
    bad.add_argument("--lib", required=True)
    bad.add_argument("--pin", required=True)
    bad.add_argument("--by", type=float, required=True, help="ps")
    bad.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return compare(args) if args.command == "compare" else raise_arc(args)
    except CannotRun as error:
        print(f"compare_models: FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
