#!/usr/bin/env python3
# Static drop map of one rail
import argparse
import math
import os
import tomllib

import matplotlib

matplotlib.use("Agg")
import matplotlib.patheffects as effects
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Rectangle

from ir_regions import fail, plain, read_def, read_nodes, say, supply_of

LIMIT_PCT = 2.4
BUMP_PITCH = 50.0
PAD_SIZE = 16.0
MAX_BYTES = 250_000
OUTLINE = [effects.withStroke(linewidth=2.5, foreground="white")]


def bump_pads(die, sources_file):
    """Return (x, y, rail) of every pad centre, checked against the source points."""
    width, height = die[2] - die[0], die[3] - die[1]
    columns = int((width - PAD_SIZE) // BUMP_PITCH) + 1
    rows = int((height - PAD_SIZE) // BUMP_PITCH) + 1
    pads = []
    for column in range(columns):
        for row in range(rows):
            x = die[0] + width / 2 + (column - (columns - 1) / 2) * BUMP_PITCH
            y = die[1] + height / 2 + (row - (rows - 1) / 2) * BUMP_PITCH
            pads.append((x, y, "VDD" if (column + row) % 2 == 0 else "VSS"))

    # Check that every source lies under a pad of its own rail
    try:
        with open(sources_file, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {sources_file}: {error}")
    sources = table.get("power", table).get("sources", {})
    for rail in ("VDD", "VSS"):
        points = sources.get(rail)
        if not points:
            fail(f"no sources.{rail} in {sources_file}")
        for point in points:
            if len(point) != 3 or not all(isinstance(value, (int, float)) for value in point[1:]):
                fail(f"unparsed source {point} of {rail} in {sources_file}")
            x, y = point[1:]
            if not any(pad_rail == rail and abs(x - px) <= PAD_SIZE / 2 and abs(y - py) <= PAD_SIZE / 2
                       for px, py, pad_rail in pads):
                fail(f"source of {rail} at ({x}, {y}) lies under no {rail} pad")
    return pads


def drop_grid(path, rail, die, bin_um, supply):
    nodes = list(read_nodes(path, rail, supply))
    shape = (math.ceil((die[3] - die[1]) / bin_um), math.ceil((die[2] - die[0]) / bin_um))
    xs, ys, drops = (np.array([node[index] for node in nodes]) for index in (1, 2, 3))
    rows = np.clip(((ys - die[1]) // bin_um).astype(int), 0, shape[0] - 1)
    columns = np.clip(((xs - die[0]) // bin_um).astype(int), 0, shape[1] - 1)
    grid = np.full(shape, -np.inf)
    np.maximum.at(grid, (rows, columns), drops * 1e3)
    grid[np.isinf(grid)] = np.nan
    inst, x, y, drop = nodes[int(np.argmax(drops))]
    return grid, (drop * 1e3, plain(inst), x, y)


def draw(args):
    die, macros = read_def(args.def_file)
    pads = bump_pads(die, args.sources)
    supply = supply_of(os.path.dirname(args.csv) or ".")
    limit_mv = LIMIT_PCT / 100 * supply * 1e3
    grid, worst = drop_grid(args.csv, args.rail, die, args.bin_um, supply)
    low, high = args.scale_mv
    drop_mv, inst, x, y = worst
    say(f"{args.rail} worst {drop_mv:.2f} mV at {inst} ({x:.1f}, {y:.1f}), "
        f"{np.count_nonzero(~np.isnan(grid))} bins of {args.bin_um} um")

    figure, axes = plt.subplots(figsize=(12, 6.6))
    colours = plt.get_cmap("turbo").copy()
    colours.set_bad("#d8d8d8")
    colours.set_over("#ff00ff")
    image = axes.imshow(grid, origin="lower", cmap=colours, vmin=low, vmax=high, interpolation="nearest",
                        extent=(die[0], die[0] + grid.shape[1] * args.bin_um,
                                die[1], die[1] + grid.shape[0] * args.bin_um))
    colours.set_under("#ffffff")
    above, below = drop_mv > high, np.nanmin(grid) < low
    extend = {(True, True): "both", (True, False): "max", (False, True): "min"}.get((above, below), "neither")
    bar = figure.colorbar(image, ax=axes, fraction=0.03, pad=0.02, extend=extend)
    bar.set_label(f"{args.rail} static drop (mV)")
    if low < limit_mv <= high:
        bar.ax.axhline(limit_mv, color="black", linewidth=2)

    # Draw the die and the SRAMs
    axes.add_patch(Rectangle(die[:2], die[2] - die[0], die[3] - die[1], fill=False, color="black", linewidth=1.5))
    for macro in macros:
        x1, y1, x2, y2 = macro.box
        axes.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, fill=False, color="black", linewidth=1.0))
        axes.text((x1 + x2) / 2, (y1 + y2) / 2, macro.label, rotation=90, ha="center", va="center",
                  fontsize=7, path_effects=OUTLINE)

    # Draw both rails' pads, this rail's in bold
    for px, py, pad_rail in pads:
        own = pad_rail == args.rail
        axes.add_patch(Rectangle((px - PAD_SIZE / 2, py - PAD_SIZE / 2), PAD_SIZE, PAD_SIZE, fill=False,
                                 edgecolor="white" if own else "black", linewidth=2.2 if own else 1.0,
                                 linestyle="-" if own else "--"))
        axes.text(px, py, pad_rail, ha="center", va="center", fontsize=7,
                  fontweight="bold" if own else "normal", path_effects=OUTLINE)

    # Mark the worst node
    axes.plot(x, y, marker="*", markersize=16, color="white", markeredgecolor="black", markeredgewidth=1.2)
    axes.annotate(f"{drop_mv:.2f} mV", (x, y), xytext=(8, -14), textcoords="offset points", fontsize=9,
                  fontweight="bold", path_effects=OUTLINE)

    axes.set_xlim(die[0] - 2, die[2] + 2)
    axes.set_ylim(die[1] - 2, die[3] + 2)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{args.rail} static drop, {args.title}\n"
                   f"worst {drop_mv:.2f} mV ({drop_mv / supply / 10:.2f}% of {supply:g} V) at {inst} ({x:.1f}, {y:.1f})",
                   fontsize=10)
    figure.text(0.01, 0.01, f"Worst drop in each {args.bin_um} um bin, grey where no node. "
                f"Magenta above the scale, white below it. "
                f"Pads {PAD_SIZE:.0f} um: {args.rail} solid white, the other rail dashed. "
                f"Limit {limit_mv:.1f} mV ({LIMIT_PCT}% of {supply:g} V).\nMade by scripts/ir_picture.py from {args.csv}.", fontsize=7)
    figure.tight_layout(rect=(0, 0.04, 1, 1))

    # Save, lowering the resolution until the file is small enough
    for dpi in (110, 90, 72):
        figure.savefig(args.out, dpi=dpi)
        size = os.path.getsize(args.out)
        if size <= MAX_BYTES:
            break
    else:
        fail(f"{args.out} is {size} bytes even at {dpi} dpi")
    say(f"wrote {args.out}, {size // 1000} kB at {dpi} dpi, scale {low:g} to {high:g} mV")


def main():
    parser = argparse.ArgumentParser(description="Draw one rail's static drop from a voltage file.")
    parser.add_argument("csv", help="voltage file (Instance, Terminal, Layer, X location, Y location, Voltage)")
    parser.add_argument("--rail", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--scale-mv", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--title", default="", help="run named in the title")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def", help="routed DEF")
    parser.add_argument("--sources", default="build/flow/power_sources.toml", help="sign-off's power sources")
    parser.add_argument("--bin-um", type=float, default=1.0)
    args = parser.parse_args()
    if not args.scale_mv[0] < args.scale_mv[1]:
        fail(f"scale {args.scale_mv} does not rise")
    args.title = args.title or os.path.dirname(args.csv)
    draw(args)


if __name__ == "__main__":
    main()
