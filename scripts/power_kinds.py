#!/usr/bin/env python3
# Virus power by unit and kind
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_map  # noqa: E402
import unit_power  # noqa: E402

unit_map.tool = "power_kinds"
say = unit_map.say
fail = unit_map.fail

KINDS = ("ff_clock_pins", "ff_data", "combinational", "clock_buffers", "leakage")
TITLES = {
    "ff_clock_pins": "flip-flop clock pins",
    "ff_data": "flip-flop data",
    "combinational": "combinational",
    "clock_buffers": "clock buffers",
    "leakage": "leakage",
}
HEADS = {
    "ff_clock_pins": "ff clock",
    "ff_data": "ff data",
    "combinational": "logic",
    "clock_buffers": "clk bufs",
    "leakage": "leakage",
}
CLOCK_PORTS = ("clk_sample", "hclk")
TCL = Path(__file__).resolve().parent / "power_kinds.tcl"
SUM_TOLERANCE_MW = 0.05
REPRODUCE_TOLERANCE = 0.01

# Register groups of the lag cells, which unit_map counts as array
LAG_GROUPS = ("lag accumulators", "shadow chain")
LAG_PATTERNS = [(f"lag {part}", re.compile(pattern + r"\$\S*"))
                for group, part, kind, pattern, _ in unit_power.GROUPS if group in LAG_GROUPS and kind == "register"]
LAG_PARTS = tuple(part for part, _ in LAG_PATTERNS)


def resolve(path):
    path = Path(path)
    return path if path.is_absolute() else unit_map.ROOT / path


def elapsed(start):
    return f"{time.monotonic() - start:.0f} s"


# Take the Liberty files of the run's power step
def run_libraries(folder):
    script = unit_map.need(folder / "power/power.tcl")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script.read_text(), re.M)
    if not match:
        fail(f"{script} names no Liberty files")
    libs = re.findall(r'"([^"]+)"', match.group(1))
    if not libs:
        fail(f"{script} names no Liberty files")
    for lib in libs:
        unit_map.need(lib)
    return libs


def run_openroad(folder, out, libs, gates, srams, threads):
    env = dict(os.environ)
    env.update({
        "POWER_KINDS_RUN": str(folder),
        "POWER_KINDS_OUT": str(out),
        "POWER_KINDS_LIBS": " ".join(libs),
        "POWER_KINDS_CLOCKS": " ".join(CLOCK_PORTS),
        "POWER_KINDS_GATES": " ".join(sorted(gates)),
        "POWER_KINDS_SRAMS": " ".join(sorted(srams)),
    })
    for name in ("registers.tsv", "clock_tree.tsv"):
        (out / name).unlink(missing_ok=True)
    log_path = out / "openroad.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(TCL)]
    say(f"running {' '.join(command[:-1])} scripts/power_kinds.tcl, log {log_path}")
    try:
        process = subprocess.Popen(command, cwd=out, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
    except OSError as error:
        fail(f"cannot run openroad: {error}")
    failed = []
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith("power_kinds: "):
                print(line.rstrip("\n"), flush=True)
            if line.startswith(("power_kinds: FAIL", "Error")) or "[ERROR" in line:
                failed.append(line.strip())
    if process.wait() != 0 or failed:
        fail(f"openroad stopped with code {process.returncode}: {failed[-1] if failed else 'see ' + str(log_path)}")


def read_rows(path, columns, numbers):
    path = unit_map.need(path)
    rows = {}
    with open(path) as handle:
        header = tuple(handle.readline().rstrip("\n").split("\t"))
        if header != columns:
            fail(f"{path} starts with {header}, not {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(columns):
                    raise ValueError
                values = fields[:len(columns) - numbers] + [float(value) for value in fields[len(columns) - numbers:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            rows[fields[0]] = values[1:]
    if not rows:
        fail(f"{path} holds no row")
    return rows


def sum_mw(values):
    return 1e3 * sum(values)


# Sort each instance's power into its unit and kind
def sort_power(rows, units, liberty, srams, registers, tree):
    grid = collections.defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    counts = collections.Counter()
    parts = collections.defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    part_counts = collections.Counter()
    for name, cell, internal, switching, leakage, total in rows:
        if cell in srams:
            continue
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{name} has a total_w of {total} that is not the sum of its parts")
        unit = units[name]
        line = grid[unit]
        counts[unit] += 1

        # Physical cells have no Liberty and must draw nothing
        if cell not in liberty:
            if internal or switching or leakage:
                fail(f"{name} is a {cell}, which no Liberty of the run holds, and draws {total} W")
            continue
        kind = liberty[cell]["kind"]
        line["leakage"] += 1e3 * leakage
        if kind == "latch":
            fail(f"{name} is a latch ({cell}), which has no kind")
        if kind == "register":
            if name not in registers:
                fail(f"{name} ({cell}) is a flip-flop of the table that openroad did not measure")
            clock = registers[name][4]
            share = {"ff_clock_pins": 1e3 * clock, "ff_data": 1e3 * (internal - clock + switching),
                     "leakage": 1e3 * leakage}
            line["ff_clock_pins"] += share["ff_clock_pins"]
            line["ff_data"] += share["ff_data"]
            for group, pattern in LAG_PATTERNS:
                if unit == "array" and pattern.fullmatch(name):
                    part_counts[group] += 1
                    for key, value in share.items():
                        parts[group][key] += value
                    break
        elif name in tree or kind == "gate":
            line["clock_buffers"] += 1e3 * (internal + switching)
        else:
            line["combinational"] += 1e3 * (internal + switching)
    return grid, counts, parts, part_counts


# Check the own run against the run's table
def check_reproduction(rows, registers, tree):
    table = {name: (internal, switching, leakage) for name, cell, internal, switching, leakage, _ in rows}
    missing = [name for name in registers if name not in table]
    if missing:
        fail(f"{len(missing)} flip-flops of openroad are not in the table, such as {missing[0]}")
    figures = []
    for index, label in ((0, "internal"), (1, "switching"), (2, "leakage")):
        own = sum_mw(values[index + 1] for values in registers.values())
        theirs = sum_mw(table[name][index] for name in registers)
        deviation = (own - theirs) / theirs if theirs else 0.0
        say(f"flip-flop {label}: {own:.4f} mW in the own run, {theirs:.4f} mW in instances.tsv,"
            f" {100 * deviation:+.3f} %")
        if abs(deviation) > REPRODUCE_TOLERANCE:
            fail(f"the own run gives the flip-flops {own:.4f} mW of {label} power and instances.tsv"
                 f" {theirs:.4f} mW, more than {100 * REPRODUCE_TOLERANCE:.0f} % apart")
        figures.append((label, own, theirs, deviation))

    # Check that the held run kept the clock tree and stilled the flip-flop outputs
    held_switching = sum_mw(values[5] for values in registers.values())
    if held_switching > 1e-6:
        fail(f"the flip-flops still switch {held_switching:.6f} mW with the data held, so their outputs toggled")

    # Clock gates lose the power of their enable pins, so only buffers and inverters must match
    buffers = [values for values in tree.values() if values[1] in ("buffer", "inverter")]
    before = sum_mw(values[2] for values in buffers)
    after = sum_mw(values[3] for values in buffers)
    if not buffers or abs(after - before) > 1e-6 * before:
        fail(f"the clock tree buffers draw {before:.4f} mW with the run's activity and {after:.4f} mW with the data"
             " held, so the activity of the tree was not kept")
    say(f"clock tree buffers: {before:.4f} mW in both passes, flip-flop outputs silent with the data held")
    return figures


def analyse(run, out, threads, table_path=None, map_path=None):
    start = time.monotonic()
    folder = resolve(run)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("power_kinds.txt", "power_kinds.rst", "power_kinds.tsv"):
        (out / name).unlink(missing_ok=True)
    report = json.loads(unit_map.need(folder / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{folder / 'report.json'} has no figure {key}")
    logic_mw = figures["power_mw"] - figures["macro_power_mw"]
    say(f"run {report.get('name', run)}: power_mw {figures['power_mw']:.3f} less macro_power_mw"
        f" {figures['macro_power_mw']:.3f} leaves {logic_mw:.3f} mW of logic")

    # Read the run's table and check its logic rows first
    table_path = resolve(table_path) if table_path else folder / "power/instances.tsv"
    rows = unit_power.read_table(table_path)
    settings = unit_map.flow_settings()
    srams = set(settings["sram_masters"])
    table_mw = sum_mw(total for _, cell, *_, total in rows if cell not in srams)
    say(f"read {len(rows)} instances from {table_path}, {table_mw:.3f} mW outside the SRAMs")
    if abs(table_mw - logic_mw) > SUM_TOLERANCE_MW:
        fail(f"the table's cells outside the SRAMs add up to {table_mw:.3f} mW and the run reports {logic_mw:.3f} mW,"
             f" {table_mw - logic_mw:+.3f} mW apart, more than {SUM_TOLERANCE_MW} mW")

    # Assign units
    units, map_source = unit_power.load_map(argparse.Namespace(map=map_path), folder)
    say(f"unit map {map_source}: {len(units)} instances ({elapsed(start)})")
    missing = [name for name, *_ in rows if name not in units]
    if missing:
        fail(f"the unit map lacks {len(missing)} instances of the table, such as {missing[0]}")
    listed = {row[0] for row in rows}
    absent = [name for name in units if name not in listed]
    if absent:
        fail(f"the table lacks {len(absent)} of the layout's instances, such as {absent[0]}")

    # Split the flip-flop power in an own run
    libs = run_libraries(folder)
    say(f"reading cell kinds from {len(libs)} Liberty files")
    liberty = unit_map.read_liberty(libs)
    gates = {cell for cell, entry in liberty.items() if entry["kind"] == "gate"}
    run_openroad(folder, out, libs, gates, srams, threads)
    registers = read_rows(out / "registers.tsv", ("instance", "cell", "internal_w", "switching_w", "leakage_w",
                                                  "held_internal_w", "held_switching_w"), 5)
    tree = read_rows(out / "clock_tree.tsv", ("instance", "cell", "role", "total_w", "held_total_w"), 2)
    say(f"read {len(registers)} flip-flops and {len(tree)} clock tree cells from openroad ({elapsed(start)})")
    reproduced = check_reproduction(rows, registers, tree)
    table_registers = {name for name, cell, *_ in rows if liberty.get(cell, {}).get("kind") == "register"}
    if table_registers != set(registers):
        extra = sorted(table_registers ^ set(registers))
        fail(f"{len(extra)} flip-flops are in only one of Liberty's and openroad's lists, such as {extra[0]}")

    # Sort and check the sum
    grid, counts, parts, part_counts = sort_power(rows, units, liberty, srams, registers, tree)
    whole = sum(sum(line.values()) for line in grid.values())
    say(f"units and kinds add up to {whole:.3f} mW, the run reports {logic_mw:.3f} mW")
    if abs(whole - logic_mw) > SUM_TOLERANCE_MW:
        fail(f"units and kinds add up to {whole:.3f} mW and the run reports {logic_mw:.3f} mW,"
             f" more than {SUM_TOLERANCE_MW} mW apart")

    result = {
        "name": report.get("name", str(run)), "run": str(run), "logic_mw": logic_mw, "whole": whole,
        "figures": figures, "reproduced": reproduced, "lines": table_lines(grid, counts, parts, part_counts),
    }
    write_tables(result, out)
    say(f"analysed {run} in {elapsed(start)}")
    return result


# Order the rows, units first and the lag register groups under array
def table_lines(grid, counts, parts, part_counts):
    lines = []
    for unit in unit_map.UNITS + ("none",):
        if unit not in grid:
            continue
        lines.append((unit, "", counts[unit], dict(grid[unit])))
        if unit == "array":
            for group in LAG_PARTS:
                if part_counts[group]:
                    lines.append((unit, group, part_counts[group], dict(parts[group])))
    every = {kind: sum(grid[unit][kind] for unit in grid) for kind in KINDS}
    lines.append(("all", "", sum(counts.values()), every))
    return lines


def signed(value):
    text = f"{value:+.3f}"
    return "+0.000" if text == "-0.000" else text


def label(unit, part):
    return f"  {part}" if part else unit


def rst_label(unit, part):
    return f"{unit}, {part}" if part else unit


def write_tables(result, out):
    whole = result["whole"]
    source = f"made by scripts/power_kinds.py from {result['run']}"
    text = [f"Virus power at SS by unit and kind, run {result['name']}, in mW", ""]
    text.append(f"{'unit':18} {'cells':>6} " + " ".join(f"{HEADS[kind]:>9}" for kind in KINDS)
                + f" {'total':>9} {'share':>6}")
    for unit, part, count, values in result["lines"]:
        total = sum(values.values())
        text.append(f"{label(unit, part):18} {count:6d} " + " ".join(f"{values[kind]:9.3f}" for kind in KINDS)
                    + f" {total:9.3f} {100 * total / whole:5.1f}%")
    text.append("")
    text.append("The lag rows are part of array and hold the registers of the lag cells by name.")
    text.append("ff clock: flip-flop internal power in an own openroad run with every pin off the clock tree")
    text.append("held still at its own duty, so that only the clock pins toggle.")
    text.append("ff data: the run's flip-flop internal power less ff clock, plus the switching power of")
    text.append("the nets that flip-flops drive.")
    text.append("clk bufs: clock tree buffers, inverters and clock gates, with the clock nets they drive.")
    text.append("logic: other cells, internal and switching. leakage: every cell. SRAMs are left out.")
    text.append("")
    figures = result["figures"]
    text.append(f"Check: the kinds add up to {whole:.3f} mW, power_mw less macro_power_mw is"
                f" {result['logic_mw']:.3f} mW ({whole - result['logic_mw']:+.4f} mW).")
    for name, own, theirs, deviation in result["reproduced"]:
        text.append(f"Check: flip-flop {name} {own:.4f} mW in the own run against {theirs:.4f} mW"
                    f" in instances.tsv ({100 * deviation:+.3f} %).")
    every = result["lines"][-1][3]
    lag = sum(sum(values.values()) for unit, part, _, values in result["lines"] if part)
    if "clock_power_mw" in figures:
        text.append(f"For reference: clock_power_mw {figures['clock_power_mw']:.3f}, sequential_power_mw"
                    f" {figures.get('sequential_power_mw', 0.0):.3f}, combinational_power_mw"
                    f" {figures.get('combinational_power_mw', 0.0):.3f} in the run's report.")
    text.append(f"The flip-flop clock pins draw {every['ff_clock_pins']:.3f} mW, {100 * every['ff_clock_pins'] / whole:.1f} %"
                f" of the logic power. The lag cell registers draw {lag:.3f} mW, {100 * lag / whole:.1f} %.")
    text.append("")
    (out / "power_kinds.txt").write_text("\n".join(text))
    print("\n".join(text), flush=True)

    # Write the list-table fragment
    rst = [f".. list-table:: Virus power at SS by unit and kind, run {result['name']} (mW)",
           "   :header-rows: 1", "",
           "   * - unit", "     - cells"]
    rst += [f"     - {TITLES[kind]}" for kind in KINDS]
    rst += ["     - total", "     - share (%)"]
    for unit, part, count, values in result["lines"]:
        total = sum(values.values())
        rst.append(f"   * - {rst_label(unit, part)}")
        rst.append(f"     - {count}")
        rst += [f"     - {values[kind]:.3f}" for kind in KINDS]
        rst += [f"     - {total:.3f}", f"     - {100 * total / whole:.1f}"]
    (out / "power_kinds.rst").write_text("\n".join(rst) + "\n")

    with open(out / "power_kinds.tsv", "w") as handle:
        handle.write(f"# {source}\n")
        handle.write("unit\tpart\tcells\t" + "\t".join(f"{kind}_mw" for kind in KINDS) + "\ttotal_mw\n")
        for unit, part, count, values in result["lines"]:
            handle.write(f"{unit}\t{part}\t{count}\t" + "\t".join(f"{values[kind]:.6f}" for kind in KINDS)
                         + f"\t{sum(values.values()):.6f}\n")
    say(f"wrote {out / 'power_kinds.txt'}, power_kinds.rst and power_kinds.tsv")


# Compare two runs by unit and kind
def compare(before, after, out):
    rows_before = {(unit, part): values for unit, part, _, values in before["lines"]}
    rows_after = {(unit, part): values for unit, part, _, values in after["lines"]}
    keys = [(unit, part) for unit, part, _, _ in before["lines"]]
    keys += [key for key in rows_after if key not in rows_before]
    keys.sort(key=lambda key: key[0] == "all")
    zero = dict.fromkeys(KINDS, 0.0)

    text = [f"Virus power at SS by unit and kind, {before['name']} to {after['name']}, change in mW", ""]
    text.append(f"{'unit':18} " + " ".join(f"{HEADS[kind]:>9}" for kind in KINDS)
                + f" {'before':>9} {'after':>9} {'change':>9}")
    rst = [f".. list-table:: Change of virus power at SS by unit and kind, {before['name']} to {after['name']} (mW)",
           "   :header-rows: 1", "", "   * - unit"]
    rst += [f"     - {TITLES[kind]}" for kind in KINDS]
    rst += ["     - total before", "     - total after", "     - change"]
    long = []
    for key in keys:
        old = rows_before.get(key, zero)
        new = rows_after.get(key, zero)
        changes = {kind: new[kind] - old[kind] for kind in KINDS}
        total_old, total_new = sum(old.values()), sum(new.values())
        text.append(f"{label(*key):18} " + " ".join(f"{signed(changes[kind]):>9}" for kind in KINDS)
                    + f" {total_old:9.3f} {total_new:9.3f} {signed(total_new - total_old):>9}")
        rst.append(f"   * - {rst_label(*key)}")
        rst += [f"     - {signed(changes[kind])}" for kind in KINDS]
        rst += [f"     - {total_old:.3f}", f"     - {total_new:.3f}", f"     - {signed(total_new - total_old)}"]
        long += [(*key, kind, old[kind], new[kind]) for kind in KINDS]

    # Add the whole block by kind
    every_old, every_new = rows_before[("all", "")], rows_after[("all", "")]
    text += ["", f"{'kind':22} {'before':>9} {'after':>9} {'change':>9}"]
    rst += ["", f".. list-table:: Virus power at SS by kind, {before['name']} to {after['name']} (mW)",
            "   :header-rows: 1", "", "   * - kind", "     - before", "     - after", "     - change"]
    for kind in KINDS:
        old, new = every_old[kind], every_new[kind]
        text.append(f"{TITLES[kind]:22} {old:9.3f} {new:9.3f} {signed(new - old):>9}")
        rst += [f"   * - {TITLES[kind]}", f"     - {old:.3f}", f"     - {new:.3f}", f"     - {signed(new - old)}"]
    old, new = sum(every_old.values()), sum(every_new.values())
    text.append(f"{'all':22} {old:9.3f} {new:9.3f} {signed(new - old):>9}")
    rst += ["   * - all", f"     - {old:.3f}", f"     - {new:.3f}", f"     - {signed(new - old)}"]
    text.append("")
    text.append("The lag rows are part of array. Each run was checked on its own before the comparison.")
    text.append("")

    (out / "compare.txt").write_text("\n".join(text))
    (out / "compare.rst").write_text("\n".join(rst) + "\n")
    with open(out / "compare.tsv", "w") as handle:
        handle.write(f"# made by scripts/power_kinds.py from {before['run']} and {after['run']}\n")
        handle.write("unit\tpart\tkind\tbefore_mw\tafter_mw\tchange_mw\n")
        for unit, part, kind, old, new in long:
            handle.write(f"{unit}\t{part}\t{kind}\t{old:.6f}\t{new:.6f}\t{new - old:.6f}\n")
    print("\n".join(text), flush=True)
    say(f"wrote {out / 'compare.txt'}, compare.rst and compare.tsv")


def main():
    parser = argparse.ArgumentParser(description="Virus power of a sign-off run by unit and kind")
    parser.add_argument("--run", help="sign-off run folder, such as build/signoff/bayeux_tce-trunk_fix")
    parser.add_argument("--before", help="run folder of the earlier revision, compared with --after")
    parser.add_argument("--after", help="run folder of the later revision")
    parser.add_argument("--out", required=True, help="folder under build/ for the tables")
    parser.add_argument("--map", help="unit TSV of scripts/unit_map.py for --run, built from the run's layout if left out")
    parser.add_argument("--table", help="power table to read instead of the run's power/instances.tsv")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if args.threads < 1 or args.threads > 4:
        fail(f"--threads {args.threads} is outside 1 to 4")
    comparing = bool(args.before or args.after)
    if comparing and not (args.before and args.after):
        fail("--before and --after go together")
    if comparing == bool(args.run):
        fail("give either --run or --before and --after")
    if comparing and (args.map or args.table):
        fail("--map and --table apply to --run only")

    start = time.monotonic()
    out = resolve(args.out)
    if comparing:
        before = analyse(args.before, out / "before", args.threads)
        after = analyse(args.after, out / "after", args.threads)
        compare(before, after, out)
    else:
        analyse(args.run, out, args.threads, args.table, args.map)
    say(f"done in {elapsed(start)}")


if __name__ == "__main__":
    main()
