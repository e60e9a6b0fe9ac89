#!/usr/bin/env python3
# Unit placement and layout pictures of the routed block
import argparse
import re
import sys
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
import numpy as np  # noqa: E402
from matplotlib import patheffects  # noqa: E402
from matplotlib.colors import ListedColormap  # noqa: E402
from matplotlib.lines import Line2D  # noqa: E402
from matplotlib.patches import FancyArrowPatch, Patch, Rectangle  # noqa: E402
from PIL import Image  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_map  # noqa: E402

unit_map.tool = "unit_picture"
say = unit_map.say
fail = unit_map.fail

# Colour and legend of each unit, other units in grey
SHOWN = [
    ("ingress", "ingress", "#ff7f00"),
    ("capture", "capture buffer", "#1f78b4"),
    ("array", "correlation array", "#33a02c"),
    ("ted", "detector and corridor", "#e31a1c"),
    ("profile", "profile store", "#a6cee3"),
    ("peak", "peak", "#6a3d9a"),
    ("lsq", "least squares", "#b15928"),
    ("records", "record store", "#fb9a99"),
    ("regs", "bus interface", "#c9b400"),
    ("mbist", "BIST", "#00a6a6"),
    ("clock", "clock tree", "#000000"),
]
OTHER = ("other (ports, reset, spares)", "#a0a0a0")
COLOURS = {unit: colour for unit, _, colour in SHOWN}

# Pin interfaces, by name
INTERFACES = [
    ("sample port", r"adc_\w+(\[\d+\])?", COLOURS["ingress"]),
    ("sample clock and reset", r"clk_sample|rst_sample_n", "#000000"),
    ("timing errors", r"ted_\w+(\[\d+\])?", COLOURS["ted"]),
    ("targets", r"tgt_\w+(\[\d+\])?", COLOURS["lsq"]),
    ("test and BIST", r"test_mode|scan_\w+(\[\d+\])?|mbist_\w+", COLOURS["mbist"]),
    ("AHB and interrupt", r"h\w+(\[\d+\])?|irq", COLOURS["regs"]),
]

# Timing-error registers in path order
CORRIDOR = [
    ("u_ted.err", r"u_ted\.err\[\d+\]\$.*"),
    ("ted_mid1", r"ted_mid1_\w+(\[\d+\])?\$.*"),
    ("ted_mid2", r"ted_mid2_\w+(\[\d+\])?\$.*"),
    ("ted output", r"ted_(valid|error\[\d+\])\$.*"),
]

SRAM_GROUPS = [
    (r"u_capture\.g_bank\[(\d+)\]\.u_ram\.u_macro", "capture"),
    (r"u_profile\.u_ram\.u_macro", "profile"),
    (r"u_records\.g_bank\[(\d+)\]\.u_ram\.u_macro", "records"),
]
TICK = 2.5


def sram_label(name):
    for pattern, group in SRAM_GROUPS:
        match = re.fullmatch(pattern, name)
        if not match:
            continue
        if group == "capture":
            bank = int(match.group(1))
            return group, f"capture {'AB'[bank // 8]}{bank % 8}", f"{'AB'[bank // 8]}{bank % 8}"
        if group == "records":
            return group, f"records {match.group(1)}", f"R{match.group(1)}"
        return group, "profile", "P"
    fail(f"SRAM {name} belongs to no group")


def interface(port):
    for label, pattern, colour in INTERFACES:
        if re.fullmatch(pattern, port):
            return label, colour
    fail(f"pin {port} belongs to no interface")


def pin_ticks(axes, layout, die, width):
    x0, y0, x1, y1 = die
    for port, pin in layout["pins"].items():
        _, colour = interface(port)
        x, y = pin["x"], pin["y"]
        edges = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(edges, key=edges.get)
        if edge == "west":
            line = ([x0 - TICK, x0], [y, y])
        elif edge == "east":
            line = ([x1, x1 + TICK], [y, y])
        elif edge == "south":
            line = ([x, x], [y0 - TICK, y0])
        else:
            line = ([x, x], [y1, y1 + TICK])
        axes.plot(*line, color=colour, linewidth=width, solid_capstyle="butt")


def macros_of(layout, design_lef, units):
    found = []
    for name, (cell, *_rest) in layout["components"].items():
        if design_lef[cell]["class"].split()[:1] == ["BLOCK"]:
            found.append((name, unit_map.cell_box(layout, design_lef, name)))
    if not found:
        fail("the DEF holds no SRAM")
    return sorted(found)


def corridor(axes, layout, lef):
    points = []
    for label, pattern in CORRIDOR:
        boxes = [unit_map.cell_box(layout, lef, name) for name in layout["components"] if re.fullmatch(pattern, name)]
        if not boxes:
            fail(f"no register of {label} in the DEF")
        points.append((label, sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)),
                       sum(b[1] + b[3] for b in boxes) / (2 * len(boxes))))
    pins = [pin for port, pin in layout["pins"].items() if port.startswith("ted_")]
    points.append(("", sum(pin["x"] for pin in pins) / len(pins), sum(pin["y"] for pin in pins) / len(pins)))
    halo = [patheffects.withStroke(linewidth=4, foreground="white")]
    for (_, xa, ya), (_, xb, yb) in zip(points, points[1:]):
        axes.add_patch(FancyArrowPatch((xa, ya), (xb, yb), arrowstyle="-|>", mutation_scale=14, color="#a00000",
                                       linewidth=1.6, linestyle="--", shrinkA=2, shrinkB=2, path_effects=halo))
    for number, (label, x, y) in enumerate(points[:-1]):
        offset = 5 if number % 2 == 0 else -5
        axes.text(x, y + offset, label, ha="center", va="bottom" if offset > 0 else "top", fontsize=9,
                  color="#a00000", bbox={"boxstyle": "round,pad=0.2", "facecolor": "white", "alpha": 0.85,
                                         "edgecolor": "#a00000", "linewidth": 0.6})
    return points


def save(figure, path):
    path.parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(path, format="png", dpi=100, metadata={"Software": "scripts/unit_picture.py"})
    plt.close(figure)
    size = path.stat().st_size
    with Image.open(path) as image:
        say(f"wrote {path}, {image.width} x {image.height} px, {size / 1024:.0f} kB")
    if size > 300 * 1024:
        fail(f"{path} is {size / 1024:.0f} kB, over 300 kB")


def raster(layout, lef, units, die, pixel):
    x0, y0, x1, y1 = die
    columns = int(np.ceil((x1 - x0) / pixel))
    rows = int(np.ceil((y1 - y0) / pixel))
    index = {unit: number + 1 for number, (unit, _, _) in enumerate(SHOWN)}
    other = len(SHOWN) + 1
    grid = np.zeros((rows, columns), dtype=np.uint8)
    painted = 0
    for name, (cell, *_rest) in layout["components"].items():
        unit = units.get(name)
        if unit is None:
            fail(f"{name} is not in the unit map")
        if unit == "physical" or lef[cell]["class"].split()[:1] == ["BLOCK"]:
            continue
        bx0, by0, bx1, by1 = unit_map.cell_box(layout, lef, name)
        i0 = int((bx0 - x0) / pixel)
        i1 = max(i0 + 1, int(np.ceil((bx1 - x0) / pixel)))
        j0 = int((by0 - y0) / pixel)
        j1 = max(j0 + 1, int(np.ceil((by1 - y0) / pixel)))
        grid[j0:j1, i0:i1] = index.get(unit, other)
        painted += 1
    if painted == 0:
        fail("no standard cell to draw")
    return grid, painted


def draw_units(layout, lef, units, path, source):
    die = layout["die"]
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    margin = 4.0
    span = width + 2 * margin
    figure_width, figure_height = 14.0, 9.0
    axes_width, bottom = 0.9, 0.19
    axes_height = axes_width * figure_width / figure_height * (height + 2 * margin) / span
    left = (1 - axes_width) / 2
    figure = plt.figure(figsize=(figure_width, figure_height))
    axes = figure.add_axes([left, bottom, axes_width, axes_height])
    axes.set_xlim(x0 - margin, x1 + margin)
    axes.set_ylim(y0 - margin, y1 + margin)
    axes.set_aspect("equal")
    axes.axis("off")

    # Paint the cells at about the pixel size of the picture
    pixel = span / (axes_width * figure_width * 100)
    grid, painted = raster(layout, lef, units, die, pixel)
    colours = ["#ffffff"] + [colour for _, _, colour in SHOWN] + [OTHER[1]]
    axes.imshow(grid, origin="lower", extent=(x0, x0 + grid.shape[1] * pixel, y0, y0 + grid.shape[0] * pixel),
                cmap=ListedColormap(colours), vmin=0, vmax=len(colours) - 1, interpolation="nearest")
    say(f"drew {painted} cells at {pixel * 1000:.0f} nm a pixel")

    # Outline the SRAMs by group
    for name, (bx0, by0, bx1, by1) in macros_of(layout, lef, units):
        group, label, _ = sram_label(name)
        axes.add_patch(Rectangle((bx0, by0), bx1 - bx0, by1 - by0, facecolor=COLOURS[group], alpha=0.35,
                                 edgecolor=COLOURS[group], linewidth=1.5))
        axes.add_patch(Rectangle((bx0, by0), bx1 - bx0, by1 - by0, fill=False, edgecolor="#303030", linewidth=0.8))
        axes.text((bx0 + bx1) / 2, (by0 + by1) / 2, label, rotation=90, ha="center", va="center", fontsize=10,
                  color="#102040")
    axes.add_patch(Rectangle((x0, y0), width, height, fill=False, edgecolor="#000000", linewidth=1.2))
    pin_ticks(axes, layout, die, 1.0)
    for label, x, y in corridor(axes, layout, lef)[:-1]:
        say(f"{label} registers stand at x = {x:.1f} um, y = {y:.1f} um")

    # Show the data flow above the die
    flow = figure.add_axes([left, bottom + axes_height, axes_width, 0.06])
    flow.set_xlim(x0 - margin, x1 + margin)
    flow.set_ylim(0, 1)
    flow.axis("off")
    stages = [(6, 10, "west pins"), (57, 14, "capture buffer"), (142, 19, "ingress, detector,\ncorrelation array"),
              (203, 14, "profile, peak,\nrecords, fit"), (238, 9, "east pins")]
    for (xa, wa, _), (xb, wb, _) in zip(stages, stages[1:]):
        flow.add_patch(FancyArrowPatch((xa + wa + 1, 0.5), (xb - wb - 1, 0.5), arrowstyle="-|>", mutation_scale=18,
                                       color="#404040", linewidth=1.5))
    for x, _, text in stages:
        flow.text(x, 0.5, text, ha="center", va="center", fontsize=10.5,
                  bbox={"boxstyle": "round", "facecolor": "#f4f4f4", "edgecolor": "#808080"})
    figure.text(left, 0.985, f"bayeux_tce placement by unit, die {width:.2f} x {height:.2f} um",
                ha="left", va="top", fontsize=14)

    # Add the legends below
    handles = [Patch(facecolor=colour, edgecolor="#404040", label=label) for _, label, colour in SHOWN]
    handles.append(Patch(facecolor=OTHER[1], edgecolor="#404040", label=OTHER[0]))
    figure.legend(handles=handles, loc="lower left", bbox_to_anchor=(left, 0.08), ncol=6, fontsize=10.5,
                  frameon=False, title="cells and SRAMs", title_fontsize=10.5, alignment="left")
    ticks = [Line2D([], [], color=colour, linewidth=3, label=label) for label, _, colour in INTERFACES]
    figure.legend(handles=ticks, loc="lower left", bbox_to_anchor=(left, 0.012), ncol=6, fontsize=10.5,
                  frameon=False, title="pins", title_fontsize=10.5, alignment="left")
    figure.text(1 - left, 0.985, f"made by scripts/unit_picture.py from {source}", ha="right", va="top",
                fontsize=8, color="#707070")
    save(figure, path)


def draw_layout(layout, lef, units, path, source):
    die = layout["die"]
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    margin = 4.0
    figure = plt.figure(figsize=(12, 6.9))
    axes = figure.add_axes([0.02, 0.13, 0.87, 0.8])
    axes.set_xlim(x0 - margin, x1 + margin)
    axes.set_ylim(y0 - margin, y1 + margin)
    axes.set_aspect("equal")
    axes.axis("off")

    # Map the standard-cell density
    step = 4.0
    columns, rows = int(np.ceil(width / step)), int(np.ceil(height / step))
    area = np.zeros((rows, columns))
    for name, (cell, *_rest) in layout["components"].items():
        unit = units.get(name)
        if unit is None:
            fail(f"{name} is not in the unit map")
        if unit == "physical" or lef[cell]["class"].split()[:1] == ["BLOCK"]:
            continue
        bx0, by0, bx1, by1 = unit_map.cell_box(layout, lef, name)
        column = min(columns - 1, int(((bx0 + bx1) / 2 - x0) / step))
        row = min(rows - 1, int(((by0 + by1) / 2 - y0) / step))
        area[row, column] += (bx1 - bx0) * (by1 - by0)
    if not area.any():
        fail("no standard cell to map")
    density = np.ma.masked_equal(area / (step * step), 0.0)
    image = axes.imshow(density, origin="lower", extent=(x0, x0 + columns * step, y0, y0 + rows * step),
                        cmap="YlGn", vmin=0, vmax=1.0, interpolation="nearest")
    colourbar = figure.add_axes([0.91, 0.3, 0.015, 0.45])
    figure.colorbar(image, cax=colourbar, label="standard-cell density (4 um bins)")

    # Draw the SRAMs, channels and pins
    captions = {}
    for name, (bx0, by0, bx1, by1) in macros_of(layout, lef, units):
        group, _, short = sram_label(name)
        axes.add_patch(Rectangle((bx0, by0), bx1 - bx0, by1 - by0, facecolor="#4a6fa5", edgecolor="#1c2f4f",
                                 linewidth=0.8))
        axes.text((bx0 + bx1) / 2, (by0 + by1) / 2, short, ha="center", va="center", fontsize=9, color="white")
        key = (group if group != "capture" else f"capture {short[0]}", by0 > (y0 + y1) / 2)
        box = captions.setdefault(key, [bx0, bx1, by0, by1])
        box[0], box[1] = min(box[0], bx0), max(box[1], bx1)
    for (label, north), (cx0, cx1, cy0, cy1) in captions.items():
        if label.startswith("capture"):
            text = f"capture half {label[-1]}"
        else:
            text = label
        y = cy0 - 1.5 if north else cy1 + 1.5
        axes.text((cx0 + cx1) / 2, y, text, ha="center", va="top" if north else "bottom", fontsize=9,
                  color="#1c2f4f", bbox={"boxstyle": "square,pad=0.15", "facecolor": "white", "alpha": 0.8,
                                         "edgecolor": "none"})
    for kind, (bx0, by0, bx1, by1) in layout["blockages"]:
        axes.add_patch(Rectangle((bx0, by0), bx1 - bx0, by1 - by0, fill=False, hatch="////",
                                 edgecolor="#b03030", linewidth=0.6))
    axes.add_patch(Rectangle((x0, y0), width, height, fill=False, edgecolor="#000000", linewidth=1.2))
    pin_ticks(axes, layout, die, 0.8)

    # Mark the spare clusters and the version ties of a layout that has them
    clusters = {}
    versions = []
    for name in layout["components"]:
        cell = layout["components"][name][0]
        bx0, by0, bx1, by1 = unit_map.cell_box(layout, lef, name)
        match = re.match(r"spare_(\d+)_", name)
        if match:
            clusters.setdefault(match.group(1), []).append(((bx0 + bx1) / 2, (by0 + by1) / 2))
        elif "u_version" in name and cell.startswith("TIE"):
            versions.append(((bx0 + bx1) / 2, (by0 + by1) / 2))
    for points in clusters.values():
        axes.plot(np.mean([x for x, _ in points]), np.mean([y for _, y in points]), marker="o", markersize=6,
                  markerfacecolor="#f0e442", markeredgecolor="#000000", markeredgewidth=0.8, linestyle="none")
    if versions:
        axes.plot(np.mean([x for x, _ in versions]), np.mean([y for _, y in versions]), marker="D", markersize=6,
                  markerfacecolor="#d55e00", markeredgecolor="#000000", markeredgewidth=0.8, linestyle="none")

    figure.text(0.455, 0.975, f"bayeux_tce routed layout, die {width:.2f} x {height:.2f} um", ha="center",
                va="top", fontsize=13)
    handles = [Patch(facecolor="#4a6fa5", edgecolor="#1c2f4f", label="SRAM"),
               Patch(facecolor="white", edgecolor="#b03030", hatch="////", label="SRAM channel")]
    if clusters:
        handles.append(Line2D([], [], marker="o", markersize=6, markerfacecolor="#f0e442", markeredgecolor="#000000",
                              linestyle="none", label=f"spare cluster ({len(clusters)})"))
    if versions:
        handles.append(Line2D([], [], marker="D", markersize=6, markerfacecolor="#d55e00", markeredgecolor="#000000",
                              linestyle="none", label="version ties"))
    handles += [Line2D([], [], color=colour, linewidth=3, label=label) for label, _, colour in INTERFACES]
    figure.legend(handles=handles, loc="lower left", bbox_to_anchor=(0.03, 0.02), ncol=4, fontsize=10,
                  frameon=False)
    figure.text(0.985, 0.01, f"made by scripts/unit_picture.py from {source}", ha="right", va="bottom",
                fontsize=7, color="#707070")
    save(figure, path)


def main():
    parser = argparse.ArgumentParser(description="Draw the routed block by unit")
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def")
    parser.add_argument("--map", default="build/units/unit_map.tsv")
    parser.add_argument("--units", default="build/units/units.png")
    parser.add_argument("--layout", default="build/units/layout.png")
    args = parser.parse_args()

    units = unit_map.read_map(args.map)
    settings = unit_map.flow_settings()
    lef = unit_map.read_lef(settings["cell_lefs"] + settings["macro_lefs"])
    layout = unit_map.read_def(args.def_path)
    say(f"read {len(layout['components'])} components, {len(layout['pins'])} pins and"
        f" {len(layout['blockages'])} blockages from {args.def_path}")
    for cell in {entry[0] for entry in layout["components"].values()}:
        if cell not in lef or lef[cell]["size"] is None:
            fail(f"{cell} has no LEF size")
    if not layout["pins"]:
        fail(f"{args.def_path} has no pins")

    root = unit_map.ROOT
    draw_units(layout, lef, units, root / args.units if not Path(args.units).is_absolute() else Path(args.units),
               f"{args.def_path} and {args.map}")
    draw_layout(layout, lef, units, root / args.layout if not Path(args.layout).is_absolute() else Path(args.layout),
                args.def_path)


if __name__ == "__main__":
    main()
