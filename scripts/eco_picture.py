#!/usr/bin/env python3
# Places of an ECO's new and removed cells
import argparse
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_regions import fail, plain, read_def, say  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PHYSICAL = ("FILLER", "TAP", "DECAP", "PHY_")
MAX_BYTES = 200_000


def placed_cells(path):
    """Return {name: (master, x, y)} of the placed logic cells of a DEF, in um."""
    cells, units = {}, None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("END COMPONENTS"):
                break
            found = COMPONENT.match(line)
            if found and not found.group(1).startswith(PHYSICAL):
                if units is None:
                    fail(f"{path} places cells before its UNITS line")
                name, master, x, y = found.groups()
                cells[plain(name)] = (master, int(x) / units, int(y) / units)
    if not cells:
        fail(f"{path} places no cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Draw the cells that an ECO added and removed.")
    parser.add_argument("base", help="DEF of the database the ECO started from")
    parser.add_argument("eco", help="DEF of the ECO")
    parser.add_argument("--title", default="", help="run named in the title")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    say(f"reading {arguments.base}")
    base = placed_cells(arguments.base)
    say(f"reading {arguments.eco}")
    eco = placed_cells(arguments.eco)
    die, macros = read_def(arguments.eco)
    added = {name: place for name, place in eco.items() if name not in base}
    removed = {name: place for name, place in base.items() if name not in eco}
    moved = [name for name, place in eco.items() if name in base and base[name][1:] != place[1:]]
    flops = {name: place for name, place in added.items() if place[0].startswith(("SDF", "DFF"))}
    say(f"{len(added)} cells added ({len(flops)} flip-flops), {len(removed)} removed, {len(moved)} old cells moved")
    if not added:
        fail("the ECO added no cell")

    figure, (whole, near) = plt.subplots(1, 2, figsize=(12, 4.2), gridspec_kw={"width_ratios": [2, 1]})
    xs = [place[1] for place in added.values()] + [place[1] for place in removed.values()]
    ys = [place[2] for place in added.values()] + [place[2] for place in removed.values()]
    margin = 4.0
    zoom = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    for axes, box in ((whole, die), (near, zoom)):
        axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, linewidth=1.5))
        for macro in macros:
            x1, y1, x2, y2 = macro.box
            axes.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, facecolor="0.85", edgecolor="0.5", linewidth=0.6))
        logic = [place for name, place in added.items() if name not in flops]
        axes.scatter([p[1] for p in logic], [p[2] for p in logic], s=8, color="tab:blue", label="added gates")
        axes.scatter([p[1] for p in flops.values()], [p[2] for p in flops.values()], s=30, marker="^",
                     color="tab:red", label="added flip-flops")
        axes.scatter([p[1] for p in removed.values()], [p[2] for p in removed.values()], s=14, marker="x",
                     color="0.2", label="removed gates")
        axes.set_xlim(box[0], box[2])
        axes.set_ylim(box[1], box[3])
        axes.set_aspect("equal")
        axes.set_xlabel("x (um)")
    whole.add_patch(Rectangle((zoom[0], zoom[1]), zoom[2] - zoom[0], zoom[3] - zoom[1], fill=False,
                              linestyle="--", edgecolor="tab:green"))
    for name, place in flops.items():
        near.annotate(name.split(".")[-1].split("$")[0], (place[1], place[2]), fontsize=6,
                      xytext=(3, 3), textcoords="offset points")
    whole.set_ylabel("y (um)")
    whole.legend(loc="upper right", fontsize=7)
    whole.set_title(f"ECO cells, {arguments.title}", fontsize=9)
    near.set_title("the dashed box", fontsize=9)
    figure.text(0.01, 0.01, f"{len(added)} cells added, {len(removed)} removed, {len(moved)} old cells moved. "
                f"Made by scripts/eco_picture.py from {arguments.eco} against {arguments.base}.", fontsize=7)
    figure.tight_layout(rect=(0, 0.04, 1, 1))
    for dpi in (110, 90, 70):
        figure.savefig(arguments.out, dpi=dpi)
        size = os.path.getsize(arguments.out)
        if size <= MAX_BYTES:
            break
    else:
        fail(f"{arguments.out} is {size} bytes even at {dpi} dpi")
    say(f"wrote {arguments.out}, {size // 1000} kB at {dpi} dpi")


if __name__ == "__main__":
    main()
