#!/usr/bin/env python3
# Wires of a metal-only change on its layout

import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

MAX_BYTES = 200_000
LAYER_COLOURS = {"M1": "#999999", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#d62728",
                 "M5": "#9467bd", "M6": "#ff7f0e", "M7": "#17becf"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"eco_wiring_picture: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="DEF of the changed layout")
parser.add_argument("--nets", required=True, help="nets of the change, one a line")
parser.add_argument("--spares", required=True, help="spare list of the cells that the change took")
parser.add_argument("--title", default="")
parser.add_argument("--out", required=True)
parser.add_argument("--lengths", help="table of each net's wire length by layer, to write")
args = parser.parse_args()

# Read the change's nets and spares
wanted = {line.strip() for line in open(args.nets) if line.strip()}
taken = [line.split("\t")[0] for line in open(args.spares).read().splitlines()[1:] if line.strip()]
if not wanted or not taken:
    fail("no nets or no spares listed")

# Read the die, macros, spares and the wires of the listed nets
units = None
die = None
macros = []
spares = {}
segments = []
section = None
net = None
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            found = COMPONENT.match(line)
            if found:
                name, master, x, y = found.groups()
                if master.startswith("fakeram"):
                    macros.append((master, int(x), int(y)))
                if name in taken:
                    spares[name] = (int(x), int(y))
        elif section == "nets":
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
            if net not in wanted:
                continue
            # Take each run of points on a layer
            for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", stripped):
                last = None
                for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None:
                        segments.append((layer, last, (x, y), net))
                    last = (x, y)
if units is None or die is None:
    fail(f"{args.def_file} has no units or die area")
if not segments:
    fail("no wire of the listed nets found")
missing = [name for name in taken if name not in spares]
if missing:
    fail(f"spares not placed in the DEF: {' '.join(missing)}")

# Draw the die, macros, wires and spares
width = (die[2] - die[0]) / units
height = (die[3] - die[1]) / units
figure, axes = plt.subplots(figsize=(8, 4.4), dpi=100)
axes.add_patch(Rectangle((0, 0), width, height, fill=False, linewidth=0.8, edgecolor="black"))
sizes = {"fakeram7_256x32": (8.36, 42.0), "fakeram_256x64": (16.72, 42.0)}
for master, x, y in macros:
    size = sizes.get(master, (20.0, 42.0))
    axes.add_patch(Rectangle((x / units, y / units), size[0], size[1], facecolor="#eeeeee", edgecolor="#bbbbbb",
                             linewidth=0.5))
length = {}
by_net = {}
for layer, start, end, name in segments:
    run = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
    by_net.setdefault(name, {}).setdefault(layer, 0.0)
    by_net[name][layer] += run
    axes.plot([start[0] / units, end[0] / units], [start[1] / units, end[1] / units], color=LAYER_COLOURS.get(layer, "k"),
              linewidth=1.0)
    length[layer] = length.get(layer, 0.0) + run
for name, (x, y) in spares.items():
    axes.plot(x / units, y / units, marker="s", markersize=4, color="black")
for layer in sorted(length):
    axes.plot([], [], color=LAYER_COLOURS.get(layer, "k"), label=f"{layer} {length[layer]:.0f} um")
axes.plot([], [], marker="s", linestyle="", color="black", label=f"{len(spares)} spares taken")
axes.legend(loc="upper left", fontsize=7, framealpha=0.9)
axes.set_xlim(0, width)
axes.set_ylim(0, height)
axes.set_aspect("equal")
axes.set_xlabel("x (um)")
axes.set_ylabel("y (um)")
axes.set_title(args.title or f"{len(wanted)} nets of the change", fontsize=9)
# Write each net's wire length by layer
if args.lengths:
    layers = sorted({layer for runs in by_net.values() for layer in runs})
    with open(args.lengths, "w") as handle:
        handle.write("net\ttotal_um\t" + "\t".join(f"{layer}_um" for layer in layers) + "\n")
        for name in sorted(by_net):
            runs = by_net[name]
            handle.write(f"{name}\t{sum(runs.values()):.1f}\t" +
                         "\t".join(f"{runs.get(layer, 0.0):.1f}" for layer in layers) + "\n")
    unwired = sorted(wanted - set(by_net))
    if unwired:
        fail(f"listed nets without wires: {' '.join(unwired)}")

figure.tight_layout()
figure.savefig(args.out)
size = len(open(args.out, "rb").read())
print(f"eco_wiring_picture: {len(wanted)} nets, {sum(length.values()):.0f} um of wire, "
      f"{len(spares)} spares, {args.out} ({size} bytes)")
if size > MAX_BYTES:
    fail(f"{args.out} is {size} bytes, over {MAX_BYTES}")
