#!/usr/bin/env python3
# Static drop by floorplan region
import argparse
import os
import re
import statistics
import sys

RAILS = ("VDD", "VSS")
GROUPS = {"u_capture": "capture", "u_profile": "profile", "u_records": "record"}
KNOWN_SIZES = {"fakeram7_256x32": (8.36, 42.0), "fakeram_256x64": (16.72, 42.0)}
TURNED = {"E", "W", "FE", "FW"}
PART_BUDGET_PCT = 1.2
SUPPLY_LINES = (("VDD.log", re.compile(r"^Supply voltage\s*:\s*([-\d.eE+]+) V", re.M)),
                ("ir_split.log", re.compile(r"^ir_split: supply ([-\d.eE+]+) V", re.M)))


def say(message):
    print(f"{os.path.basename(sys.argv[0])}: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def fail(message):
    raise SystemExit(f"{os.path.basename(sys.argv[0])}: FAIL, {message}")


def supply_of(folder):
    """Return the supply in volts that the solve of a folder was run at."""
    for name, pattern in SUPPLY_LINES:
        path = os.path.join(folder, name)
        if os.path.exists(path):
            with open(path) as handle:
                found = pattern.search(handle.read())
            if not found:
                fail(f"no supply voltage in {path}")
            return float(found.group(1))
    fail(f"no solve log ({' or '.join(name for name, _ in SUPPLY_LINES)}) in {folder}")


class Macro:
    def __init__(self, name, master, x, y, orient, size):
        self.name = name
        self.master = master
        self.orient = orient
        width, height = (size[1], size[0]) if orient in TURNED else size
        self.box = (x, y, x + width, y + height)
        self.group = GROUPS.get(plain(name).split(".")[0])
        bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        self.bank = int(bank.group(1)) if bank else None

    @property
    def label(self):
        return self.group if self.bank is None else f"{self.group} {self.bank}"


def macro_sizes(masters):
    # Read SIZE from the kit's macro LEFs, else take the known sizes
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = {}
    for master in masters:
        path = os.path.join(lef_dir, f"{master}.lef")
        if os.path.exists(path):
            with open(path) as handle:
                found = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
            if not found:
                fail(f"no SIZE in {path}")
            sizes[master] = (float(found.group(1)), float(found.group(2)))
        elif master in KNOWN_SIZES:
            sizes[master] = KNOWN_SIZES[master]
        else:
            fail(f"no LEF for {master} in {lef_dir} and no known size")
    return sizes


def read_def(path):
    """Return the die (x1, y1, x2, y2) and the SRAMs of a DEF, in um."""
    if not os.path.exists(path):
        fail(f"DEF {path} not found")
    units, die, placed = None, None, []
    statement, in_components = "", False
    with open(path) as handle:
        for line in handle:
            if not in_components:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                elif line.startswith("COMPONENTS"):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            if "fakeram" in statement:
                found = re.match(r"\s*-\s+(\S+)\s+(fakeram\S*).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 statement, re.S)
                if not found:
                    fail(f"unparsed SRAM component in {path}: {statement.strip()}")
                placed.append(found.groups())
            statement = ""
    if units is None or die is None or len(die) != 4:
        fail(f"no UNITS or DIEAREA in {path}")
    if not placed:
        fail(f"no placed SRAM in {path}")
    sizes = macro_sizes({master for _, master, _, _, _ in placed})
    macros = [Macro(name, master, float(x) / units, float(y) / units, orient, sizes[master])
              for name, master, x, y, orient in placed]
    for group in GROUPS.values():
        if not any(macro.group == group for macro in macros):
            fail(f"no {group} SRAM in {path}")
    return tuple(value / units for value in die), macros


def regions_of(die, macros):
    capture = [macro for macro in macros if macro.group == "capture"]
    middle = (die[1] + die[3]) / 2
    north = [macro for macro in capture if macro.box[1] > middle]
    south = [macro for macro in capture if macro.box[1] <= middle]
    if not north or not south:
        fail("capture SRAMs are not in a north and a south row")
    capture_east = max(macro.box[2] for macro in capture)
    east_start = min(macro.box[0] for macro in macros if macro.group != "capture")
    north_bottom = min(macro.box[1] for macro in north)
    south_top = max(macro.box[3] for macro in south)
    say(f"capture part to x = {capture_east:.2f}, east part from x = {east_start:.2f}, "
        f"band y = {south_top:.2f} to {north_bottom:.2f} um")

    # List the rows, each followed by the channels between the pins of its mirrored pairs
    rows = [("north", north, lambda x, y: x < capture_east and y >= north_bottom),
            ("south", south, lambda x, y: x < capture_east and y <= south_top)]
    regions = [("die", lambda x, y: True)]
    for row_name, row, inside in rows:
        regions.append((f"capture {row_name}", inside))
        row = sorted(row, key=lambda macro: macro.box[0])
        bottom, top = min(macro.box[1] for macro in row), max(macro.box[3] for macro in row)
        channels = 0
        for west, east in zip(row, row[1:]):
            if west.orient == "FN" and east.orient == "N":
                left, right = west.box[2], east.box[0]
                regions.append((f"{row_name} channel {west.bank}-{east.bank}",
                                lambda x, y, left=left, right=right, bottom=bottom, top=top:
                                left <= x <= right and bottom <= y <= top))
                channels += 1
        if channels == 0:
            fail(f"no channel between mirrored SRAMs in the {row_name} capture row")
    regions += [
        ("west band", lambda x, y: x < capture_east and south_top < y < north_bottom),
        ("array", lambda x, y: capture_east <= x < east_start),
        ("east", lambda x, y: x >= east_start),
    ]
    return regions


def read_nodes(path, rail, supply):
    """Yield (instance, x, y, drop in V) for every node of a voltage file."""
    ground = rail == "VSS"
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().strip()
        if not header:
            fail(f"{path} is empty")
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail(f"{path} starts with '{header}'")
        count = 0
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            try:
                x, y, volts = float(fields[-3]), float(fields[-2]), float(fields[-1])
            except (ValueError, IndexError):
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            if len(fields) < 6:
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            count += 1
            yield ",".join(fields[:-5]), x, y, volts if ground else supply - volts
    if count == 0:
        fail(f"{path} holds no node")


def region_stats(path, rail, regions, supply):
    say(f"reading {path}")
    drops = {name: [] for name, _ in regions}
    worst = {}
    for inst, x, y, drop in read_nodes(path, rail, supply):
        for name, inside in regions:
            if inside(x, y):
                drops[name].append(drop)
                if name not in worst or drop > worst[name][0]:
                    worst[name] = (drop, inst, x, y)
    for name, values in drops.items():
        if not values:
            fail(f"no node of {path} in region {name}")
    return {name: {"nodes": len(values), "median": statistics.median(values), "worst": worst[name]}
            for name, values in drops.items()}


def mv(volts):
    return f"{volts * 1e3:.2f}"


def pct(volts, supply):
    return f"{volts / supply * 100:.2f}"


def build_rows(folder, regions, below):
    supply = supply_of(folder)
    budget_mv = PART_BUDGET_PCT / 100 * supply * 1e3
    say(f"supply {supply:.3f} V, from the solve in {folder}")
    rows = []
    for rail in RAILS:
        full = region_stats(os.path.join(folder, f"{rail}.voltage.csv"), rail, regions, supply)
        lower = region_stats(os.path.join(folder, f"{rail}.below.csv"), rail, regions, supply) if below else None
        for name, _ in regions:
            stats = full[name]
            drop, inst, x, y = stats["worst"]
            row = {"rail": rail, "region": name, "nodes": str(stats["nodes"]),
                   "worst mV": mv(drop), "worst %": pct(drop, supply), "median mV": mv(stats["median"]),
                   "median %": pct(stats["median"], supply)}
            if below:
                under = lower[name]["worst"][0]
                row.update({"below mesh mV": mv(under), "mesh mV": mv(drop - under),
                            "mesh share %": f"{(drop - under) / drop * 100:.0f}"})
            row["worst node"] = f"{plain(inst)} ({x:.1f}, {y:.1f})"
            rows.append(row)
        worst = max(full.values(), key=lambda stats: stats["worst"][0])["worst"]
        say(f"{rail} worst {mv(worst[0])} mV ({pct(worst[0], supply)}%) at {plain(worst[1])} "
            f"({worst[2]:.1f}, {worst[3]:.1f})")
        if below:
            under = max(stats["worst"][0] for stats in lower.values())
            say(f"{rail} below the mesh at most {mv(under)} mV, mesh {mv(worst[0] - under)} mV, "
                f"against {budget_mv:.2f} mV for each part")
    return rows


def text_table(rows, origin):
    columns = list(rows[0])
    widths = {column: max(len(column), *(len(row[column]) for row in rows)) for column in columns}
    lines = [f"# Made by scripts/ir_regions.py from {origin}",
             "  ".join(column.ljust(widths[column]) for column in columns)]
    lines += ["  ".join(row[column].ljust(widths[column]) for column in columns) for row in rows]
    return [line.rstrip() for line in lines]


def write_rst(path, rows, origin):
    columns = list(rows[0])
    lines = [f".. Made by scripts/ir_regions.py from {origin}", "", ".. list-table::", "   :header-rows: 1", ""]
    for number, row in enumerate([dict(zip(columns, columns))] + rows):
        for index, column in enumerate(columns):
            text = row[column]
            if number > 0 and column == "worst node":
                name, place = text.rsplit(" (", 1)
                text = f"``{name}`` ({place}"
            lines.append(f"   {'*' if index == 0 else ' '} - {text}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Worst and median static drop by floorplan region.")
    parser.add_argument("folder", help="folder of VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def", help="routed DEF")
    parser.add_argument("--below", action="store_true",
                        help="also read VDD.below.csv and VSS.below.csv, solved with an ideal mesh")
    parser.add_argument("--out", help="write OUT.txt and OUT.rst as well as printing the table")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    say(f"{len(macros)} SRAMs in {args.def_file}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    regions = regions_of(die, macros)
    rows = build_rows(args.folder, regions, args.below)
    origin = args.folder + (" with the ideal-mesh solve" if args.below else "")
    for line in text_table(rows, origin)[1:]:
        print(line)
    if args.out:
        with open(args.out + ".txt", "w") as handle:
            handle.write("\n".join(text_table(rows, origin)) + "\n")
        write_rst(args.out + ".rst", rows, origin)
        say(f"wrote {args.out}.txt and {args.out}.rst")


if __name__ == "__main__":
    main()
