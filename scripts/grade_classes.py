#!/usr/bin/env python3
"""Failing endpoints by unit and cause, and the timing-error hops, from grade_timing.tcl's reports."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

SRAM_MASTERS = ("fakeram7_256x32", "fakeram_256x64")
WIRE_SHARE = 0.25
WIRE_LENGTH_UM = 60.0
FANOUT_LOAD_FF = 20.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def load_checks(path):
    if not path.exists():
        fail(f"no report {path}")
    text = path.read_text()
    if not text.strip():
        return []
    try:
        return json.loads(text)["checks"]
    except (ValueError, KeyError) as error:
        fail(f"cannot parse {path}: {error}")


def unit_of(name):
    match = re.match(r"(u_[a-z_]+)", name)
    return match.group(1) if match else "top"


def data_pins(check):
    """Pins of the data path, from the launching register's output on."""
    pins = check["source_path"]
    for index, pin in enumerate(pins):
        if re.search(r"/(QN?|Q)$", pin["pin"]) or pin["cell"] in SRAM_MASTERS and re.search(r"/rd_out", pin["pin"]):
            return pins[index:]
    # A path from a port starts at the port
    return [pin for pin in pins if pin.get("net") or pin["cell"] == pins[0]["cell"]]


def measure(check):
    """Cell count, wire length in um, wire delay share and largest load of a path."""
    pins = data_pins(check)
    cells = 0
    wire = 0.0
    wire_delay = 0.0
    largest_load = 0.0
    for previous, pin in zip(pins, pins[1:]):
        step = pin["arrival"] - previous["arrival"]
        if pin.get("net") and pin.get("net") == previous.get("net"):
            wire += (abs(pin["x"] - previous["x"]) + abs(pin["y"] - previous["y"])) * 1e6
            wire_delay += step
        else:
            cells += 1
        largest_load = max(largest_load, previous.get("capacitance", 0.0) * 1e15)
    total = pins[-1]["arrival"] - pins[0]["arrival"] if len(pins) > 1 else 0.0
    share = wire_delay / total if total > 0 else 0.0
    return cells, wire, share, largest_load


def cause_of(check):
    start = check["startpoint"]
    end = check["endpoint"]
    first = check["source_path"][0]
    if check.get("source_clock") != check.get("target_clock"):
        return "crossing"
    if "/" not in start or "/" not in end:
        return "port"
    if any(pin["cell"] in SRAM_MASTERS for pin in check["source_path"][:3]) or first["cell"] in SRAM_MASTERS:
        return "SRAM read"
    cells, wire, share, load = measure(check)
    if load > FANOUT_LOAD_FF:
        return "fan-out"
    if share > WIRE_SHARE or wire > WIRE_LENGTH_UM:
        return "wire"
    return "logic depth"


def classes(folder, out):
    lines = []
    for check_name, corner in (("setup", "SS"), ("hold", "FF")):
        for mode in ("func", "shift", "mbist"):
            checks = load_checks(folder / f"{check_name}.{mode}.json")
            table = collections.defaultdict(lambda: [0, 0.0, 0.0])
            for check in checks:
                key = (unit_of(check["endpoint"]), cause_of(check))
                slack = check["slack"] * 1e12
                entry = table[key]
                entry[0] += 1
                entry[1] = min(entry[1], slack)
                entry[2] += slack
            total = sum(entry[2] for entry in table.values())
            worst = min((entry[1] for entry in table.values()), default=0.0)
            print(f"classes: {mode} {check_name} at {corner}: {len(checks)} failing endpoints, "
                  f"worst {worst:.1f} ps, TNS {total:.0f} ps")
            lines.append(f"{mode} {check_name} {corner} endpoints {len(checks)} worst {worst:.1f} tns {total:.0f}")
            for (unit, cause), (count, worst, total) in sorted(table.items(), key=lambda item: item[1][1]):
                lines.append(f"  {unit:<10} {cause:<12} {count:6d} {worst:8.1f} {total:10.0f}")
    out.write_text("\n".join(lines) + "\n")
    print(f"classes: written to {out}")


def hops(folder, out):
    lines = []
    for hop in ("input", "detector", "stage1", "stage2", "output", "port"):
        checks = load_checks(folder / f"hop_{hop}.json")
        if len(checks) != 1:
            fail(f"hop {hop} has {len(checks)} paths in its report")
        check = checks[0]
        pins = data_pins(check)
        cells, wire, share, load = measure(check)
        start, end = pins[0], pins[-1]
        lines.append(f"{hop:<9} {check['startpoint']} -> {check['endpoint']} "
                     f"from {start['x'] * 1e6:.1f} {start['y'] * 1e6:.1f} to {end['x'] * 1e6:.1f} {end['y'] * 1e6:.1f} um "
                     f"wire {wire:.1f} um cells {cells} arrival {check['data_arrival_time'] * 1e12:.1f} ps "
                     f"slack {check['slack'] * 1e12:.1f} ps")
    out.write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"hops: {line}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    classes(args.folder, args.folder / "classes.txt")
    hops(args.folder, args.folder / "hops.txt")


if __name__ == "__main__":
    main()
