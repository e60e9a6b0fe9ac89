#!/usr/bin/env python3
# Worst static drop by region from sign-off's voltage maps
import csv
import sys

# Parts of the floorplan, by x in um (capture buffer, array, east part)
REGIONS = [("west", 0.0, 114.5), ("array", 114.5, 195.0), ("east", 195.0, 1e9)]
SUPPLY = 0.7


def worst(path, ground):
    found = {name: None for name, _, _ in REGIONS}
    rows = 0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            volts = float(row["Voltage"])
            drop = volts if ground else SUPPLY - volts
            rows += 1
            for name, low, high in REGIONS:
                if low <= x < high and (found[name] is None or drop > found[name][0]):
                    found[name] = (drop, row["Instance"], x, float(row["Y location"]))
    if rows == 0 or any(value is None for value in found.values()):
        raise SystemExit(f"ir_regions: FAIL, {path} has no node in some region")
    return found


def main(folder):
    print("rail  region  worst_mV  pct   node")
    for rail in ("VDD", "VSS"):
        for name, (drop, inst, x, y) in worst(f"{folder}/{rail}.voltage.csv", rail == "VSS").items():
            print(f"{rail:4}  {name:6}  {drop * 1000:8.2f}  {drop / SUPPLY * 100:4.2f}  {inst} ({x:.1f}, {y:.1f})")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: scripts/ir_regions.py SIGNOFF_IR_FOLDER")
    main(sys.argv[1])
