#!/usr/bin/env python3
# IR hot spots by the plan's rule
import argparse
import csv
import math
import re
import sys

from ir_regions import supply_of

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"ir_hotspots: FAIL, {message}", flush=True)
    sys.exit(1)


def read_squares(path, rail, size, supply):
    squares = {}
    rows = 0
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for row in csv.DictReader(handle):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed line {rows + 2} of {path}")
            drop = volts if rail == "VSS" else supply - volts
            key = (int(x // size), int(y // size))
            if key not in squares or drop > squares[key][0]:
                squares[key] = (drop, row["Instance"], x, y)
            rows += 1
    if rows == 0:
        fail(f"{path} holds no node")
    return squares


def clock_buffers(def_path, size):
    counts = {}
    units = None
    found = 0
    try:
        handle = open(def_path)
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    with handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = COMPONENT.match(line)
            if match and match.group(1).startswith("clkbuf_"):
                if units is None:
                    fail(f"{def_path} places cells before its UNITS line")
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                key = (int(x // size), int(y // size))
                counts[key] = counts.get(key, 0) + 1
                found += 1
    if found == 0:
        fail(f"{def_path} places no clock buffer")
    return counts, found


def main():
    parser = argparse.ArgumentParser(description="List the squares whose drop below the mesh breaks the plan's rule")
    parser.add_argument("split", help="folder of scripts/ir_split.tcl, with NET.below.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the clock buffers")
    parser.add_argument("--square", type=float, default=10.0, help="side of a square in um")
    parser.add_argument("--compare-def", action="append", default=[], metavar="NAME=DEF",
                        help="another layout whose clock buffers are counted in the same squares")
    parser.add_argument("--limit-pct", type=float, default=0.6,
                        help="largest drop below the mesh in a square, in percent of the supply")
    arguments = parser.parse_args()
    supply = supply_of(arguments.split)
    limit_mv = arguments.limit_pct / 100 * supply * 1e3
    print(f"ir_hotspots: supply {supply:.3f} V, limit {limit_mv:.2f} mV ({arguments.limit_pct:g}% of it) below the mesh")

    size = arguments.square
    buffers, total = clock_buffers(arguments.def_path, size)
    print(f"ir_hotspots: {total} clock buffers in {arguments.def_path}")
    others = []
    for entry in arguments.compare_def:
        name, _, path = entry.partition("=")
        if not name or not path:
            fail(f"--compare-def {entry} is not NAME=DEF")
        counts, found = clock_buffers(path, size)
        print(f"ir_hotspots: {found} clock buffers in {path} ({name})")
        others.append((name, counts))
    hot = 0
    print("rail  square (um)      below mV  total mV  clock buffers" + "".join(f"  {name:>8}" for name, _ in others)
          + "  worst node")
    for rail in ("VDD", "VSS"):
        below = read_squares(f"{arguments.split}/{rail}.below.csv", rail, size, supply)
        whole = read_squares(f"{arguments.split}/{rail}.voltage.csv", rail, size, supply)
        drops = sorted(value[0] for value in below.values())
        median = drops[len(drops) // 2]
        for key in sorted(below, key=lambda k: -below[k][0]):
            drop, instance, x, y = below[key]
            if drop * 1000 <= limit_mv:
                break
            hot += 1
            corner = f"({key[0] * size:.0f}, {key[1] * size:.0f})"
            compared = "".join(f"  {counts.get(key, 0):{max(8, len(name))}d}" for name, counts in others)
            print(f"{rail:4}  {corner:15}  {drop * 1000:8.2f}  {whole[key][0] * 1000:8.2f}  "
                  f"{buffers.get(key, 0):13d}{compared}  {instance} ({x:.1f}, {y:.1f})")
        worst = max(below.values())
        print(f"ir_hotspots: {rail} worst below the mesh {worst[0] * 1000:.2f} mV, median square "
              f"{median * 1000:.2f} mV, limit {limit_mv:.2f} mV")
    if hot:
        print(f"ir_hotspots: FAIL, {hot} squares of {size:g} um above {limit_mv:.2f} mV below the mesh")
        sys.exit(1)
    print("ir_hotspots: PASS, no hot spot")


if __name__ == "__main__":
    main()
