#!/usr/bin/env python3
# Power by unit and activity by group of a sign-off run
import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_map  # noqa: E402

unit_map.tool = "unit_power"
say = unit_map.say
fail = unit_map.fail

LIMITS = "signoff/bayeux_tce.limits.toml"
limits_file = LIMITS
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Register groups by RTL name, matched before the register suffix
CELL = r"u_array\.g_group\[\d+\]\.g_cell\[\d+\]\.u_cell"
GROUPS = [
    ("sample bus", "adc_data pins", "port", r"adc_data\[\d+\]", None),
    ("sample bus", "ingress data_q", "register", r"u_ingress\.data_q\[\d+\]", None),
    ("sample bus", "ingress wr_data", "register", r"u_ingress\.wr_data\[\d+\]", None),
    ("pattern bits", "live generator state", "register", r"u_ingress\.u_pattern\.state\[\d+\]", None),
    ("pattern bits", "pass generators state", "register", r"u_array\.u_pattern_(even|odd)\.state\[\d+\]", None),
    ("pattern bits", "feed_even, feed_odd", "register", r"u_array\.feed_(even|odd)\[\d+\]", None),
    ("pattern bits", "group recent, oldest", "register",
     r"u_array\.g_group\[\d+\]\.(g_east\.)?(even|odd)_(recent|oldest)\[\d+\]", None),
    ("pattern bits", "group history", "register", r"u_array\.g_group\[\d+\]\.history\[\d+\]", None),
    ("array samples", "feeder words", "register",
     r"u_array\.(read_word|previous_word|first_word|feed_x)\[\d+\]", None),
    ("array samples", "group x", "register", r"u_array\.g_group\[\d+\]\.x\[\d+\]", None),
    ("lag accumulators", "term", "register", CELL + r"\.term\[\d+\]", None),
    ("lag accumulators", "accumulator", "register", CELL + r"\.accumulator(_low|_high)?\[\d+\]", None),
    ("shadow chain", "shadow_out", "register", CELL + r"\.shadow_out\[\d+\]", None),
    ("detector", "u_ted registers", "register", r"u_ted\..*", None),
    ("detector", "corridor ted_mid1, ted_mid2", "register", r"ted_mid[12]_(valid|error(\[\d+\])?)", None),
    ("detector", "east ted_valid, ted_error", "register", r"ted_(valid|error\[\d+\])", None),
    ("bus interface", "hclk registers", "register", r"u_regs\..*", "hclk"),
    ("bus interface", "clk_sample registers", "register", r"u_regs\..*", "clk_sample"),
]

SRAM_GROUPS = [
    ("capture half A", r"u_capture\.g_bank\[[0-7]\]\.u_ram\.u_macro"),
    ("capture half B", r"u_capture\.g_bank\[(8|9|1[0-5])\]\.u_ram\.u_macro"),
    ("profile", r"u_profile\.u_ram\.u_macro"),
    ("records", r"u_records\.g_bank\[[0-3]\]\.u_ram\.u_macro"),
]
ENABLE_PINS = ("ce_in", "we_in")
BUS_PINS = ("addr_in", "wd_in")


def read_table(path):
    path = unit_map.need(path)
    rows = []
    with open(path) as handle:
        header = tuple(handle.readline().rstrip("\n").split("\t"))
        if header != POWER_COLUMNS:
            fail(f"{path} starts with {header}, not {POWER_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows.append((fields[0], fields[1], *(float(value) for value in fields[2:6])))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_activity(path):
    path = unit_map.need(path)
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = entry.match(line.rstrip("\n"))
            if match:
                key = unit_map.plain(match.group(1))
                try:
                    activity[key] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
                continue
            # The file ends with the loop that applies the values
            if line.startswith("foreach "):
                break
            fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def load_map(args, folder):
    if args.map:
        return unit_map.read_map(args.map), args.map

    # Build the map from the run's copy of the layout, because build/flow may have moved on
    netlist, layout = folder / "layout/final.v", folder / "layout/final.def"
    if not netlist.is_file():
        netlist, layout = Path("build/flow/final.v"), Path("build/flow/final.def")
    say(f"no unit map given, so building one from {netlist}")
    _, _, units, _, unassigned = unit_map.build_map(netlist, layout)
    units.update({name: "none" for name in unassigned})
    return units, f"built from {netlist}"


def power_by_unit(rows, units, report, limits):
    missing = [name for name, *_ in rows if name not in units]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the unit map, such as {missing[0]}")
    if len(units) != len(rows):
        fail(f"the unit map holds {len(units)} instances and the power table {len(rows)}, so they are of two layouts")
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    stated = limits.get("power", {}).get("macro_mw", {})
    liberty_macro = 0.0
    for name, cell, internal, switching, leakage, total in rows:
        line = totals[units[name]]
        line[0] += 1
        line[1] += internal * 1e3
        line[2] += switching * 1e3
        line[3] += leakage * 1e3
        line[4] += total * 1e3
        if cell in stated:
            line[5] += stated[cell]
            liberty_macro += total * 1e3

    # Check the sums against the run's figures
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"the run's report has no figure {key}")
    added = sum(line[5] for line in totals.values())
    if abs(liberty_macro + added - figures["macro_power_mw"]) > 0.01:
        fail(f"SRAM power from Liberty ({liberty_macro:.3f} mW) and {limits_file} ({added:.3f} mW)"
             f" does not make the run's macro_power_mw of {figures['macro_power_mw']:.3f} mW")
    whole = sum(line[4] + line[5] for line in totals.values())
    if abs(whole - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"the units add up to {whole:.3f} mW and the run reports {figures['power_mw']:.3f} mW")
    return totals, whole


def clock_rates(activity):
    rates = {}
    for clock in ("clk_sample", "hclk"):
        if clock not in activity:
            fail(f"the activity has no port {clock}")
        rates[clock] = activity[clock][0] / 2
    return rates


def output_pin(liberty, cell):
    outputs = [pin for pin, direction in liberty[cell]["pins"].items() if direction == "output"]
    if len(outputs) != 1:
        fail(f"{cell} has outputs {outputs}, not one")
    return outputs[0]


def group_activity(activity, units, cells, liberty, rates):
    cycle = rates["clk_sample"]
    ports = {key for key in activity if "." not in key}
    registers = [name for name in units if name in cells and liberty.get(cells[name], {}).get("kind") == "register"]
    results = []
    for group, part, kind, pattern, clock in GROUPS:
        members = []
        if kind == "port":
            members = [(key, False) for key in sorted(ports) if re.fullmatch(pattern, key)]
        else:
            matcher = re.compile(pattern + r"\$\S*")
            for name in registers:
                if not matcher.fullmatch(name):
                    continue
                if clock:
                    clock_key = f"{name}.CLK"
                    if clock_key not in activity:
                        fail(f"the activity has no clock pin of {name}")
                    if abs(activity[clock_key][0] / 2 - rates[clock]) > 1e-3 * rates[clock]:
                        continue
                pin = output_pin(liberty, cells[name])
                members.append((f"{name}.{pin}", pin == "QN"))
        if not members:
            fail(f"group {group}, {part} matches no net ({pattern})")
        toggles = []
        high = []
        for key, inverted in members:
            if key not in activity:
                fail(f"the activity has no entry for {key}")
            rate, probability = activity[key]
            toggles.append(rate / cycle)
            high.append(1.0 - probability if inverted else probability)
        quiet = sum(1 for value in toggles if value == 0.0)
        results.append((group, part, len(members), sum(toggles) / len(toggles), max(toggles),
                        sum(high) / len(high), quiet))
        say(f"{group}, {part}: {len(members)} nets")
    return results


def sram_activity(activity, cells, lef, rates):
    cycle = rates["clk_sample"]
    results = []
    for group, pattern in SRAM_GROUPS:
        macros = sorted(name for name in cells if re.fullmatch(pattern, name))
        if not macros:
            fail(f"SRAM group {group} matches no macro ({pattern})")
        values = collections.defaultdict(list)
        for name in macros:
            pins = lef[cells[name]]["pins"]
            for pin in ENABLE_PINS:
                if pin not in pins:
                    fail(f"the LEF of {cells[name]} has no pin {pin}")
                rate, probability = activity.get(f"{name}.{pin}", (None, None))
                if rate is None:
                    fail(f"the activity has no entry for {name}.{pin}")
                values[f"{pin} high"].append(probability)
                values[f"{pin} toggles"].append(rate / cycle)
            for bus in BUS_PINS:
                bits = [pin for pin in pins if pin.startswith(bus + "[")]
                if not bits:
                    fail(f"the LEF of {cells[name]} has no bus {bus}")
                for pin in bits:
                    key = f"{name}.{pin}"
                    if key not in activity:
                        fail(f"the activity has no entry for {key}")
                    values[f"{bus} toggles"].append(activity[key][0] / cycle)
        mean = {key: sum(items) / len(items) for key, items in values.items()}
        results.append((group, len(macros), mean["ce_in high"], mean["ce_in high"] * len(macros),
                        mean["we_in high"], mean["we_in toggles"], mean["addr_in toggles"], mean["wd_in toggles"]))
        say(f"SRAM {group}: {len(macros)} macros, {len(macros) * 2} enable nets")
    return results


def main():
    parser = argparse.ArgumentParser(description="Power by unit and activity by group of a sign-off run")
    parser.add_argument("signoff", help="output folder of a sign-off run, such as build/so_v0")
    parser.add_argument("--map", help="unit TSV of scripts/unit_map.py, built from the run's layout if left out")
    parser.add_argument("--out", default="build/units")
    parser.add_argument("--limits", default=LIMITS, help="limits whose SRAM power the run took")
    args = parser.parse_args()

    folder = Path(args.signoff)
    if not folder.is_absolute():
        folder = unit_map.ROOT / folder
    report = json.loads(unit_map.need(folder / "report.json").read_text())
    global limits_file
    limits_file = args.limits
    limits = tomllib.loads(unit_map.need(limits_file).read_text())
    units, map_source = load_map(args, folder)
    say(f"unit map {map_source}: {len(units)} instances")

    rows = read_table(folder / "power/instances.tsv")
    say(f"read {len(rows)} instances from {folder / 'power/instances.tsv'}")
    totals, whole = power_by_unit(rows, units, report, limits)
    say(f"units add up to {whole:.3f} mW, the run reports {report['figures']['power_mw']:.3f} mW")

    activity = read_activity(folder / "activity/activity.tcl")
    say(f"read {len(activity)} activity entries")
    rates = clock_rates(activity)
    period = report["figures"].get("period_clk_sample_ns")
    if period and abs(rates["clk_sample"] * period * 1e-9 - 1) > 0.005:
        fail(f"clk_sample toggles at {rates['clk_sample'] / 1e9:.4f} GHz in the activity, not at 1 / {period} ns")
    cells = {name: cell for name, cell, *_ in rows}
    settings = unit_map.flow_settings()
    liberty = unit_map.read_liberty(settings["libs"])
    lef = unit_map.read_lef(settings["macro_lefs"])
    groups = group_activity(activity, units, cells, liberty, rates)
    srams = sram_activity(activity, cells, lef, rates)

    # Write the tables
    out = Path(args.out)
    if not out.is_absolute():
        out = unit_map.ROOT / out
    out.mkdir(parents=True, exist_ok=True)
    source = f"made by scripts/unit_power.py from {args.signoff}"
    text = [f"Power by unit, {source}", f"run {report.get('name', '')} verdict {report.get('verdict', '')},"
            f" SRAM power stated in {limits_file} added per macro", ""]
    text.append(f"{'unit':10} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8}"
                f" {'Liberty':>8} {'SRAM':>7} {'total':>8} {'share':>6}")
    text.append(f"{'':10} {'':>7} {'mW':>9} {'mW':>9} {'mW':>8} {'mW':>8} {'mW':>7} {'mW':>8} {'%':>6}")
    power_rows = []
    for unit in unit_map.UNITS + ("none",):
        if unit not in totals:
            continue
        count, internal, switching, leakage, total, sram = totals[unit]
        power_rows.append((unit, count, internal, switching, leakage, total, sram, total + sram))
    sums = [sum(row[index] for row in power_rows) for index in range(1, 8)]
    power_rows.append(("all", *sums))
    for unit, count, internal, switching, leakage, total, sram, overall in power_rows:
        text.append(f"{unit:10} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {total:8.3f}"
                    f" {sram:7.2f} {overall:8.3f} {100 * overall / whole:6.1f}")

    text += ["", f"Activity by group, toggles per clk_sample cycle per bit ({rates['clk_sample'] / 1e9:.4f} GHz),"
             " high probability of the stored bit", ""]
    text.append(f"{'group':17} {'part':30} {'nets':>5} {'toggles':>8} {'max':>6} {'high':>6} {'quiet':>6}")
    for group, part, count, mean, peak, high, quiet in groups:
        text.append(f"{group:17} {part:30} {count:5d} {mean:8.4f} {peak:6.3f} {high:6.3f} {quiet:6d}")

    text += ["", "SRAM groups, per macro and cycle (ce group: expected macros enabled a cycle)", ""]
    text.append(f"{'group':15} {'SRAMs':>5} {'ce high':>8} {'ce group':>8} {'we high':>8} {'we toggles':>10}"
                f" {'addr toggles':>12} {'wd toggles':>10}")
    for group, count, ce_high, ce_group, we_high, we_toggles, address, data in srams:
        text.append(f"{group:15} {count:5d} {ce_high:8.4f} {ce_group:8.4f} {we_high:8.4f} {we_toggles:10.4f}"
                    f" {address:12.4f} {data:10.4f}")
    text.append("")
    (out / "unit_power.txt").write_text("\n".join(text))
    print("\n".join(text), flush=True)

    # Write one figure a line for the run record
    power_names = ("cells", "internal_mw", "switching_mw", "leakage_mw", "liberty_mw", "sram_stated_mw", "total_mw")
    group_names = ("nets", "toggles_per_cycle", "max_toggles_per_cycle", "high_probability", "quiet_nets")
    sram_names = ("macros", "ce_high", "ce_group", "we_high", "we_toggles_per_cycle", "addr_toggles_per_cycle",
                  "wd_toggles_per_cycle")
    with open(out / "unit_power.tsv", "w") as handle:
        handle.write(f"# {source}\n")
        handle.write("table\tname\tpart\tfigure\tvalue\n")
        for unit, *values in power_rows:
            for figure, value in zip(power_names, values):
                handle.write(f"power\t{unit}\t\t{figure}\t{value:.6g}\n")
        for group, part, *values in groups:
            for figure, value in zip(group_names, values):
                handle.write(f"activity\t{group}\t{part}\t{figure}\t{value:.6g}\n")
        for group, *values in srams:
            for figure, value in zip(sram_names, values):
                handle.write(f"sram\t{group}\t\t{figure}\t{value:.6g}\n")
    say(f"wrote {out / 'unit_power.txt'} and {out / 'unit_power.tsv'}")


if __name__ == "__main__":
    main()
