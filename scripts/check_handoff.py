#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import gzip
import hashlib
import json
import math
import os
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift", "mbist")
SHIFT_PERIOD_PS = 5000.0
NUMBER = r"-?[\d.]+(?:e-?\d+)?"
PHYSICAL_CELLS = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s", re.M)
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
IR_RUNS = ("before", "after")
RAILS = ("VDD", "VSS")
NETLIST_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class CannotRun(Exception):
    pass


results = {"passed": 0, "failed": 0}

# DEF that a run reads as the start of its frozen table, and not as its layout
START_DEF = os.environ.get("HANDOFF_START_DEF", "")


def judge(ok, message):
    results["passed" if ok else "failed"] += 1
    print(f"{'ok  ' if ok else 'FAIL'} {message}", flush=True)
    return ok


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def netlist_ports(path, design):
    text = read_text(path)
    module = re.search(rf"^module\s+{design}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CannotRun(f"{path}: no module {design}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", re.M)
    for direction, msb, lsb, name in declaration.findall(module.group(2)):
        for bit in bits(name, None if msb == "" else int(msb), None if lsb == "" else int(lsb)):
            ports[bit] = direction
    header = {name.strip() for name in module.group(1).split(",")}
    if not ports or header != {re.sub(r"\[.*", "", port) for port in ports}:
        raise CannotRun(f"{path}: port list and declarations of {design} disagree")
    return ports, module.group(2)


def lef_pins(path, design):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        raise CannotRun(f"{path}: no MACRO {design}")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        layers = set(re.findall(r"LAYER (\w+)", body))
        pins[name] = (direction.group(1).lower() if direction else "", use.group(1) if use else "SIGNAL", layers)
    if not pins:
        raise CannotRun(f"{path}: MACRO {design} has no pins")
    return pins


def liberty_groups(text):
    """Nested (kind, name, attributes, children) groups of a Liberty file."""
    token = re.compile(r'/\*.*?\*/|\\\n|"[^"]*"|[{}();:,]|[^\s{}();:,"]+', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    words = []
    for match in token.finditer(text):
        word = match.group(0)
        if word.startswith("/*") or word == "\\\n":
            continue
        if word == "{":
            head = "".join(words)
            found = re.match(r"([\w]+)\((.*)\)$", head)
            if not found:
                raise CannotRun(f"unreadable Liberty group head: {head}")
            group = (found.group(1), found.group(2).strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            words = []
        elif word == "}":
            if len(stack) == 1:
                raise CannotRun("unbalanced braces in Liberty")
            stack.pop()
            words = []
        elif word == ";":
            statement = "".join(words)
            complex_attribute = re.match(r"(\w+)\((.*)\)$", statement, re.S)
            if complex_attribute:
                stack[-1][2][complex_attribute.group(1)] = complex_attribute.group(2)
            elif ":" in statement:
                key, value = statement.split(":", 1)
                stack[-1][2][key] = value.strip('"')
            else:
                raise CannotRun(f"unreadable Liberty statement: {statement[:80]}")
            words = []
        else:
            words.append(word)
    if len(stack) != 1:
        raise CannotRun("unbalanced braces in Liberty")
    return root


def liberty_cell(path, design):
    root = liberty_groups(read_text(path))
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise CannotRun(f"{path}: {len(libraries)} library groups")
    cells = [group for group in libraries[0][3] if group[0] == "cell" and group[1] == design]
    if len(cells) != 1:
        raise CannotRun(f"{path}: no single cell {design}")
    pins = {}
    for group in cells[0][3]:
        members = [group] if group[0] == "pin" else [child for child in group[3] if child[0] == "pin"] if group[0] == "bus" else []
        for pin in members:
            pins[pin[1]] = pin
    return libraries[0][1], pins


def clock_to_output(pins):
    """Smallest table entry of every clock-to-output arc, by (pin, clock, arc, table)."""
    arcs = {}
    for name, (_, _, attributes, children) in pins.items():
        if attributes.get("direction") != "output":
            continue
        for timing in (child for child in children if child[0] == "timing"):
            kind = timing[2].get("timing_type", "")
            if kind not in ("rising_edge", "falling_edge"):
                continue
            side = "early" if "sdf_cond" in timing[2] else "late"
            for table in (child for child in timing[3] if child[0] in ("cell_rise", "cell_fall")):
                values = [float(value) for value in re.findall(NUMBER, table[2].get("values", ""))]
                if not values:
                    raise CannotRun(f"empty {table[0]} table on {name}")
                arcs[(name, timing[2].get("related_pin"), side, table[0])] = min(values)
    return arcs


def model_view(mode, corner):
    """View name of a timing model, the functional ones under their released names."""
    return corner if mode == "func" else f"{mode}_{corner}"


def pin_arcs(pins):
    """(timing type, related pin) of every arc, by pin."""
    return {name: {(timing[2].get("timing_type", "combinational"), timing[2].get("related_pin", ""))
                   for timing in children if timing[0] == "timing"}
            for name, (_, _, _, children) in pins.items()}


def minimum_periods(pins, clocks):
    """Largest minimum_period value of each clock pin that has one."""
    periods = {}
    for clock in clocks:
        if clock not in pins:
            raise CannotRun(f"no pin for clock {clock}")
        for timing in pins[clock][3]:
            if timing[0] == "timing" and timing[2].get("timing_type") == "minimum_period":
                values = [float(value) for table in timing[3] for value in re.findall(NUMBER, table[2].get("values", ""))]
                if not values:
                    raise CannotRun(f"empty minimum_period on {clock}")
                periods[clock] = max(values + [periods.get(clock, 0.0)])
    return periods


def sdc_summary(path):
    """Clock periods, clocks of each port's delays and the ports held by case analysis of a written SDC."""
    text = read_text(path)
    periods = {name: float(period) for name, period in
               re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)}
    delays = {"input": {}, "output": {}}
    delay = re.compile(r"^set_(input|output)_delay\s.*-clock \[get_clocks (?:\{([^}]*)\}|(\S+?))\]"
                       r".*\[get_ports (?:\{([^}]*)\}|(\S+?))\]\s*$", re.M)
    for kind, braced_clock, clock, braced, bare in delay.findall(text):
        for name in (braced or bare).split():
            delays[kind].setdefault(name, set()).add(braced_clock or clock)
    held = {}
    case = re.compile(r"^set_case_analysis (\S+) \[get_ports (?:\{([^}]*)\}|(\S+?))\]\s*$", re.M)
    for value, braced, bare in case.findall(text):
        for name in (braced or bare).split():
            held[name] = value
    if not periods or not delays["input"] or not delays["output"]:
        raise CannotRun(f"{path}: no clocks or no port delays")
    return periods, delays, held


def wrong_clocks(arcs, names, clocks_of, kinds):
    """Ports whose arcs of each kind lack one of their SDC clocks or come from another."""
    wrong = []
    for name in names:
        clocks = clocks_of.get(name, set())
        related = [{pin for kind_found, pin in arcs.get(name, set()) if kind_found == kind} for kind in kinds]
        if not clocks or any(pins != clocks for pins in related):
            wrong.append(name)
    return wrong


def clock_counts(names, clocks_of):
    counts = {}
    for name in names:
        for clock in clocks_of.get(name, ()):
            counts[clock] = counts.get(clock, 0) + 1
    return ", ".join(f"{count} on {clock}" for clock, count in sorted(counts.items()))


def check_mode_arcs(mode, corner, pins, ports, sdc):
    """Arcs of a mode's model against the SDC that it was written from."""
    periods, delays, held = sdc
    arcs = pin_arcs(pins)
    label = f"{mode} {corner} model"

    # Held ports carry no arcs
    timed = sorted(name for name in held if arcs.get(name))
    judge(not timed, f"{label}: the ports that the {mode} SDC holds ({' '.join(sorted(held)) or 'none'}) carry no arcs" +
          (f" (not {' '.join(timed)})" if timed else ""))

    # Minimum period within the mode's clocks
    limits = minimum_periods(pins, periods)
    over = [clock for clock in periods if clock not in limits or limits[clock] > periods[clock]]
    judge(not over, f"{label}: minimum period " + ", ".join(
        f"{clock} {limits[clock]:.1f} ps" if clock in limits else f"{clock} missing" for clock in sorted(periods)) +
        " within the SDC's " + ", ".join(f"{periods[clock]:g} ps" for clock in sorted(periods)))

    # Scan chains, scan enable and scan outputs
    if mode == "shift":
        scan_in = sorted((name for name in ports if name.startswith("scan_in[")), key=lambda name: int(name[8:-1]))
        scan_out = sorted((name for name in ports if name.startswith("scan_out[")), key=lambda name: int(name[9:-1]))
        wrong = wrong_clocks(arcs, scan_in, delays["input"], ("setup_rising", "hold_rising"))
        judge(scan_in and not wrong, f"{label}: setup and hold on every scan_in from its chain's clock "
              f"({clock_counts(scan_in, delays['input'])})" + (f" (not {' '.join(wrong)})" if wrong else ""))
        wrong = wrong_clocks(arcs, ["scan_en"], delays["input"], ("setup_rising", "hold_rising"))
        judge(not wrong, f"{label}: setup and hold on scan_en from {' and '.join(sorted(delays['input'].get('scan_en', ())))}"
              + (" (missing or from another clock)" if wrong else ""))
        wrong = wrong_clocks(arcs, scan_out, delays["output"], ("rising_edge",))
        gated = [name for name in scan_out if ("combinational", "scan_en") not in arcs.get(name, set())]
        judge(scan_out and not wrong and not gated, f"{label}: clock-to-output on every scan_out from its chain's clock "
              f"({clock_counts(scan_out, delays['output'])}) and an arc from scan_en" +
              (f" (not {' '.join(sorted(set(wrong + gated)))})" if wrong or gated else ""))

    # Memory BIST pins
    if mode == "mbist":
        wrong = wrong_clocks(arcs, ["mbist_done", "mbist_fail"], delays["output"], ("rising_edge",))
        judge(not wrong, f"{label}: clock-to-output on mbist_done and mbist_fail from "
              f"{' and '.join(sorted(delays['output'].get('mbist_done', ())))}" + (f" (not {' '.join(wrong)})" if wrong else ""))
        if "mbist_en" in held:
            print(f"{label}: mbist_en is held at {held['mbist_en']} by the {mode} SDC and has no arc", flush=True)
        else:
            wrong = wrong_clocks(arcs, ["mbist_en"], delays["input"], ("setup_rising", "hold_rising"))
            judge(not wrong, f"{label}: setup and hold on mbist_en from {' and '.join(sorted(delays['input'].get('mbist_en', ())))}"
                  + (" (missing or from another clock)" if wrong else ""))


def check_model_sdc(path, mode_sdc):
    """The models' SDC of a mode, which must be the hand-off SDC without its input drivers."""
    lines = read_text(mode_sdc).splitlines(keepends=True)
    drivers = sum(1 for line in lines if line.startswith("set_driving_cell"))
    same = read_text(path) == "".join(line for line in lines if not line.startswith("set_driving_cell"))
    judge(same, f"{path} is {mode_sdc.name} without its {drivers} set_driving_cell lines" + ("" if same else ", stale"))


def spef_summary(path):
    design, nets, ports, section = None, 0, set(), None
    try:
        with open(path) as spef:
            for line in spef:
                if line.startswith("*DESIGN "):
                    design = line.split('"')[1]
                elif line.startswith("*D_NET"):
                    nets += 1
                    section = None
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif line.startswith("*"):
                    if section == "ports" and line[1:2].isdigit():
                        ports.add(line.split()[0])
                    elif not line[1:2].isdigit():
                        section = None
                elif section == "ports" and line.strip():
                    ports.add(line.split()[0])
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    return design, nets, ports


def sha256_of(path, opener=open):
    digest = hashlib.sha256()
    try:
        with opener(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
    except (OSError, EOFError, gzip.BadGzipFile) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    return digest.hexdigest()


def netlist_instances(body):
    """Instance names of the netlist body, without escapes."""
    names = set()
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", body, re.M):
        if master not in NETLIST_KEYWORDS:
            names.add(name.lstrip("\\"))
    if not names:
        raise CannotRun("netlist holds no instance")
    return names


def netlist_nets(body, ports):
    wires = set(re.findall(r"^\s*wire\s+([A-Za-z_][\w$]*)\s*;", body, re.M))
    wires.update(re.findall(r"^\s*wire\s+\\(\S+)\s*;", body, re.M))
    buses = re.findall(r"^\s*wire\s*\[(\d+):(\d+)\]\s*([A-Za-z_][\w$]*)\s*;", body, re.M)
    for msb, lsb, name in buses:
        wires.update(bits(name, int(msb), int(lsb)))
    return wires | set(ports)


def def_summary(path):
    """Design, die size in um, declared component count and names of the logic components."""
    design, units, die, declared, names, physical = None, None, None, None, set(), 0
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if inside:
                    text = line.strip()
                    if text.startswith("END COMPONENTS"):
                        break
                    if text.startswith("- "):
                        fields = text.split()
                        if len(fields) < 3:
                            raise CannotRun(f"{path}: unparsed component line: {text[:80]}")
                        if PHYSICAL_MASTER.match(fields[2]):
                            physical += 1
                        else:
                            names.add(fields[1].replace("\\", ""))
                elif line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise CannotRun(f"{path}: unparsed DIEAREA: {line.strip()}")
                    die = numbers
                elif line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                    inside = True
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if None in (design, units, die, declared):
        raise CannotRun(f"{path}: no DESIGN, UNITS, DIEAREA or COMPONENTS")
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return design, size, declared, names, physical


def lef_size(path, design):
    found = re.search(rf"^MACRO {re.escape(design)}\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read_text(path), re.S | re.M)
    if not found:
        raise CannotRun(f"{path}: no SIZE of MACRO {design}")
    return float(found.group(1)), float(found.group(2))


def saif_tree(path):
    """Nested lists of a SAIF file's parentheses."""
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    root = []
    stack = [root]
    for token in re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+', text):
        if token == "(":
            stack[-1].append([])
            stack.append(stack[-1][-1])
        elif token == ")":
            if len(stack) == 1:
                raise CannotRun(f"{path}: unbalanced parentheses")
            stack.pop()
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(root) != 1 or not root[0] or root[0][0] != "SAIFILE":
        raise CannotRun(f"{path}: not one SAIFILE")
    return root[0]


def saif_summary(path):
    """Duration in ps and {instance path: {net: (T0, T1, TC)}}."""
    tree = saif_tree(path)
    scale, duration, nets = None, None, {}
    unit_ps = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}

    def walk(node, path_names):
        for item in node:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "INSTANCE":
                walk(item[2:], path_names + [item[1].replace("\\", "")])
            elif item[0] == "NET":
                for net in item[1:]:
                    values = {field[0]: int(field[1]) for field in net[1:] if isinstance(field, list) and len(field) == 2}
                    if not {"T0", "T1", "TC"} <= set(values):
                        raise CannotRun(f"{path}: net without T0, T1 and TC: {net[:1]}")
                    nets.setdefault("/".join(path_names), {})[net[0].replace("\\", "")] = (values["T0"], values["T1"], values["TC"])

    for item in tree[1:]:
        if isinstance(item, list) and item and item[0] == "TIMESCALE":
            found = re.match(r"^(\d+)\s*(fs|ps|ns|us)$", " ".join(item[1:]))
            if not found:
                raise CannotRun(f"{path}: unparsed TIMESCALE {item[1:]}")
            scale = int(found.group(1)) * unit_ps[found.group(2)]
        elif isinstance(item, list) and item and item[0] == "DURATION":
            if len(item) != 2 or not item[1].isdigit():
                raise CannotRun(f"{path}: unparsed DURATION {item[1:]}")
            duration = int(item[1])
    if scale is None or duration is None:
        raise CannotRun(f"{path}: no TIMESCALE or DURATION")
    try:
        walk(tree[1:], [])
    except (ValueError, IndexError) as error:
        raise CannotRun(f"{path}: unparsed net: {error}")
    return duration * scale, {key: {net: (t0 * scale, t1 * scale, tc) for net, (t0, t1, tc) in value.items()}
                              for key, value in nets.items()}


def key_values(path):
    values, figures = {}, []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("FIGURE ") or line == "BENCH PASS":
            figures.append(line)
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        values[fields[0]] = fields[1]
    return values, figures


def run_report(folder):
    """The report of a sign-off folder and the (path, sha256) of the DEF that it read."""
    path = Path(folder) / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path}: {error}")
    defs = [(name, digest) for name, digest in report.get("inputs", {}).items() if name.endswith(".def")
            and not (START_DEF and os.path.normpath(name) == os.path.normpath(START_DEF))]
    if len(defs) != 1:
        raise CannotRun(f"{path}: {len(defs)} DEF inputs, one expected")
    return report, defs[0]


def run_verdict(report):
    checks = report.get("checks", {})
    statuses = ", ".join(f"{name} {checks[name].get('status')}" for name in ("power", "ir") if name in checks)
    return f"SIGNOFF {report.get('verdict', 'unknown')} ({statuses or 'no power or ir check'})"


def net_log(path):
    text = read_text(path)
    supply = re.search(r"^Supply voltage\s*:\s*([-\d.e+]+) V", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*([-\d.e+]+) V", text, re.M)
    if not supply or not worst:
        raise CannotRun(f"{path}: no supply voltage or worst-case IR drop")
    return float(supply.group(1)), float(worst.group(1))


def last_digit_half(value):
    """Half a unit in the last of the three digits that the router's log prints."""
    # The log rounds the exact drop half up, so 11.55 mV prints as 1.16e-02
    # while the table's own worst reads 0.0115499... in binary.
    exponent = math.floor(math.log10(abs(value))) if value else 0
    return 0.5 * 10 ** (exponent - 2) * (1 + 1e-9)


def voltage_table(path, rail, supply):
    """Node count and worst drop in V of a gzipped voltage table."""
    count, worst = 0, None
    try:
        with gzip.open(path, "rt") as handle:
            header = handle.readline().strip()
            if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
                raise CannotRun(f"{path} starts with '{header}'")
            for number, line in enumerate(handle, 2):
                try:
                    volts = float(line.rsplit(",", 1)[1])
                except (IndexError, ValueError):
                    raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                drop = volts - supply if rail == "VSS" else supply - volts
                worst = drop if worst is None or drop > worst else worst
                count += 1
    except (OSError, EOFError, gzip.BadGzipFile) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    return count, worst


def check_database(folder, design, build, ports, body):
    """DEF and ODB against the other views and the build's final database."""
    def_design, size, declared, names, physical = def_summary(folder / f"{design}.def")
    lef = lef_size(folder / f"{design}.lef", design)
    instances = netlist_instances(body)
    judge(def_design == design, f"DEF is for design {def_design}")
    judge(all(abs(a - b) < 0.0005 for a, b in zip(size, lef)),
          f"DEF die {size[0]:g} x {size[1]:g} um equals the LEF size {lef[0]:g} x {lef[1]:g} um")
    judge(declared == len(names) + physical, f"DEF declares {declared} components and lists {len(names) + physical}")
    judge(names == instances, f"DEF has {len(names)} logic components and {physical} fill, decap and tap cells, "
          f"the netlist {len(instances)} instances" + (f" ({len(names ^ instances)} names differ)" if names != instances else ""))
    with open(folder / f"{design}.odb", "rb") as handle:
        head = handle.read(1 << 24)
    judge(head.startswith(b"EHTABDAN") and design.encode() in head, f"ODB is an OpenDB database of {design}")
    for view, source in ((f"{design}.odb", "final.odb"), (f"{design}.def", "final.def"), (f"{design}.v", "final.v")):
        same = sha256_of(folder / view) == sha256_of(build / source)
        judge(same, f"{view} equals {build / source}" + ("" if same else ", the hand-off is stale"))


def check_activity(folder, design, nets):
    """Virus SAIF against its description, the bench log and the netlist."""
    info, figures = key_values(folder / f"{design}_virus.txt")
    missing = [key for key in ("from_ns", "to_ns", "window_ns", "scope", "nets", "netlist_sha256", "bench_log", "run")
               if key not in info]
    if missing:
        raise CannotRun(f"{folder / f'{design}_virus.txt'}: no {' '.join(missing)}")
    log_figures = [line for line in read_text(Path(info["bench_log"])).splitlines()
                   if line.startswith("FIGURE ") or line == "BENCH PASS"]
    printed = {line.split()[1]: float(line.split()[2]) for line in log_figures if line.startswith("FIGURE ")}
    judge("BENCH PASS" in log_figures, f"bench log {info['bench_log']} ends the virus run with BENCH PASS")
    judge(figures == log_figures, f"SAIF description holds the bench's {len(log_figures) - 1} FIGURE lines")
    window = (float(info["from_ns"]), float(info["to_ns"]))
    judge(window == (printed.get("virus_from_ns"), printed.get("virus_to_ns")),
          f"SAIF window {window[0]} to {window[1]} ns is the one the bench printed")

    duration, tree = saif_summary(folder / f"{design}_virus.saif")
    length_ps = round((window[1] - window[0]) * 1000)
    judge(round(duration) == length_ps, f"SAIF lasts {duration / 1000:.3f} ns, the window {length_ps / 1000:.3f} ns")
    scope = info["scope"]
    saif_nets = tree.get(scope, {})
    others = sorted(path for path in tree if path != scope)
    judge(saif_nets and not others, f"SAIF has {len(saif_nets)} nets in {scope}" +
          (f" and nets in {len(others)} other instances ({others[0]})" if others else ""))
    judge(str(len(saif_nets)) == info["nets"], f"SAIF description counts {info['nets']} nets")
    unknown = sorted(set(saif_nets) - nets)
    judge(saif_nets and not unknown, f"every SAIF net is a net of the netlist ({len(unknown)} are not"
          + (f", such as {unknown[0]})" if unknown else ")"))
    absent = sorted(nets - set(saif_nets))
    judge(not absent, f"SAIF covers {len(nets) - len(absent)} of the netlist's {len(nets)} nets"
          + (f", not {absent[0]}" if absent else ""))
    wrong = [net for net, (low, high, toggles) in saif_nets.items()
             if round(low + high) != length_ps or min(low, high, toggles) < 0]
    judge(not wrong, f"T0 and T1 of every SAIF net add up to the window ({len(wrong)} do not)")
    judge(info["netlist_sha256"] == sha256_of(folder / f"{design}.v"), "SAIF was traced on the hand-off netlist")
    toggles = sum(values[2] for values in saif_nets.values())
    cycles = (window[1] - window[0]) / float(info.get("period_ns", 1))
    print(f"virus window: {len(saif_nets)} nets, {toggles} transitions, "
          f"{toggles / max(len(saif_nets), 1) / cycles:.3f} per net and cycle", flush=True)


def check_ir(folder, design, build, runs):
    """Voltage tables and maps of each run against its sign-off folder."""
    digests = {}
    for run in runs:
        report, (def_path, def_digest) = run_report(runs[run])
        digests[run] = def_digest
        print(f"{run} run {runs[run]}: {run_verdict(report)}, read {def_path}", flush=True)
        items = {item.get("name"): item.get("text", "") for item in report.get("checks", {}).get("ir", {}).get("items", [])}
        for rail in RAILS:
            table = folder / f"{design}_ir_{run}_{rail}.voltage.csv.gz"
            source = Path(runs[run]) / "ir" / f"{rail}.voltage.csv"
            supply, logged = net_log(Path(runs[run]) / "ir" / f"{rail}.log")
            count, worst = voltage_table(table, rail, supply)
            source_count = sum(1 for _ in open(source)) - 1 if source.is_file() else None
            judge(count > 0 and count == source_count, f"{run} {rail} table has {count} nodes, {source} {source_count}")
            judge(sha256_of(table, gzip.open) == sha256_of(source), f"{run} {rail} table is {source}")
            judge(abs(worst - logged) <= last_digit_half(logged), f"{run} {rail} worst drop {worst * 1000:.3f} mV, "
                  f"{logged:.2e} V in {rail}.log")
            reported = re.search(r"([\d.]+) mV", items.get(f"drop/{rail}", ""))
            judge(reported is not None and float(f"{worst * 1000:.3g}") == float(reported.group(1)),
                  f"{run} {rail} worst drop equals report.json drop/{rail}: {items.get(f'drop/{rail}', 'missing')}")
            with open(folder / f"{design}_ir_{run}_{rail}.png", "rb") as handle:
                judge(handle.read(8) == b"\x89PNG\r\n\x1a\n", f"{run} {rail} map is a PNG")
    current = sha256_of(build / "final.def")
    judge(digests["after"] == current, f"after run read the current {build / 'final.def'}" +
          ("" if digests["after"] == current else f" (it read {digests['after'][:12]}, the build holds {current[:12]}), stale"))
    if "before" in runs:
        judge(digests["before"] != digests["after"], "before and after runs read different DEFs" +
              ("" if digests["before"] != digests["after"] else f" (both {digests['after'][:12]})"))


def check_manifest(folder, views, left_out):
    path = folder / "MANIFEST.tsv"
    rows = {}
    header = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["view", "sha256", "commit", "tree", "run"]:
                raise CannotRun(f"{path}:{number}: header {line}")
            continue
        if len(fields) != 5:
            raise CannotRun(f"{path}:{number}: unparsed line: {line[:80]}")
        rows[fields[0]] = fields[1:]
    listed = set(rows) - set(left_out)
    judge(rows and set(views) == listed, f"manifest lists {len(listed)} of {len(views)} views" +
          "".join(f", {word} {' '.join(sorted(names))}" for word, names in
                  (("missing", set(views) - listed), ("extra", listed - set(views))) if names))
    wrong = [view for view, (digest, *_) in rows.items() if view in views and sha256_of(folder / view) != digest]
    judge(rows and not wrong, f"every manifest checksum equals its file" + (f" (not {' '.join(sorted(wrong))})" if wrong else ""))
    unrecorded = [view for view, (_, commit, tree, run) in rows.items()
                  if not re.fullmatch(r"[0-9a-f]{7,40}", commit) or tree not in ("clean", "modified") or not run.strip()]
    judge(not unrecorded, f"every manifest entry names a commit, the work tree and its run ({len(unrecorded)} do not)")
    unjudged = [view for view, (*_, run) in rows.items() if "_ir_" in view and "SIGNOFF" not in run]
    judge(not unjudged, f"every IR entry names its sign-off folder and verdict ({len(unjudged)} do not)")
    trees = {tree for _, _, tree, _ in rows.values()}
    print(f"manifest: commits {' '.join(sorted({row[1] for row in rows.values()}))}, work tree {' '.join(sorted(trees))}",
          flush=True)


def check_spares(path, def_path):
    lines = read_text(path).splitlines()
    header = ["instance", "master", "x_um", "y_um", "orient", "clock_net", "tie_net"]
    if not lines or lines[0].split("\t") != header:
        raise CannotRun(f"{path}: header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CannotRun(f"{path}:{number}: unparsed line: {line[:80]}")
        rows.append(fields)
    placed = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+FIXED\s")
    for line in read_text(def_path).splitlines():
        match = component.match(line)
        if match:
            placed[match.group(1)] = match.group(2)
    wrong = [row[0] for row in rows if placed.get(row[0]) != row[1]]
    flops = [row for row in rows if row[1].startswith("SDFH")]
    judge(rows and not wrong, f"spare list of {len(rows)} cells, each fixed in the DEF with its master" +
          (f" (not {' '.join(wrong[:5])})" if wrong else ""))
    judge(all(row[5] for row in flops) and all(row[6] for row in rows if not row[1].startswith("TIE")),
          f"every spare flip-flop has a clock net and every spare input a tie net ({len(flops)} flip-flops)")


def check_masks(path):
    lines = read_text(path).splitlines()
    header = ["layer", "gds", "differing_polygons", "differing_um2", "differing_labels", "changed"]
    if not lines or lines[0].split("\t") != header:
        raise CannotRun(f"{path}: header is not {' '.join(header)}")
    changed = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or fields[5] not in ("yes", "no"):
            raise CannotRun(f"{path}:{number}: unparsed line: {line[:80]}")
        if fields[5] == "yes":
            changed.append(fields[0])
    metal = {f"M{index}" for index in range(1, 8)} | {f"V{index}" for index in range(1, 7)}
    outside = [name for name in changed if name not in metal]
    judge(changed and not outside, f"masks to cut again: {' '.join(changed) or 'none'}, all of M1 to M7 and V1 to V6" +
          (f" (not {' '.join(outside)})" if outside else ""))


def run_info(folder, field):
    report, (def_path, def_digest) = run_report(folder)
    values = {"verdict": run_verdict(report), "def": def_path, "def_sha256": def_digest}
    if field not in values:
        raise CannotRun(f"no field {field}, one of {' '.join(values)}")
    print(values[field])


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a block.")
    parser.add_argument("folder", nargs="?", type=Path)
    parser.add_argument("design", nargs="?")
    parser.add_argument("--build", type=Path, help="flow folder of the final database")
    parser.add_argument("--ir-before", help="sign-off folder of the run before the hot-spot fixes")
    parser.add_argument("--ir-after", help="sign-off folder of the run after them")
    parser.add_argument("--without-ir", action="store_true", help="leave out the IR maps and voltage tables")
    parser.add_argument("--ir-after-only", action="store_true",
                        help="a layout with no hot-spot fixes of its own, whose maps come from its sign-off run alone")
    parser.add_argument("--spares", action="store_true", help="expect the spare-cell list of a layout with spares")
    parser.add_argument("--masks", action="store_true", help="expect the table of GDS layers that a metal change altered")
    parser.add_argument("--run-info", nargs=2, metavar=("RUN", "FIELD"), help="print verdict, def or def_sha256 of a run")
    args = parser.parse_args()
    if args.run_info:
        run_info(*args.run_info)
        return False
    if not args.folder or not args.design or not args.build:
        raise CannotRun("usage: check_handoff.py HANDOFF_DIR DESIGN --build DIR (--ir-before RUN --ir-after RUN | --without-ir)")
    if args.ir_after_only:
        if args.ir_before or not args.ir_after or args.without_ir:
            raise CannotRun("--ir-after-only takes --ir-after alone")
    elif not args.without_ir and not (args.ir_before and args.ir_after):
        raise CannotRun("give --ir-before and --ir-after, --ir-after with --ir-after-only, or --without-ir")
    ir_runs = ("after",) if args.ir_after_only else IR_RUNS
    folder, design = args.folder, args.design
    views = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.odb", f"{design}.def",
             f"{design}_virus.saif", f"{design}_virus.txt"]
    views += [f"{design}_{model_view(mode, corner)}.lib" for mode in MODES for corner in CORNERS]
    views += [f"{design}_{corner}.spef" for corner in CORNERS]
    views += [f"{design}_{mode}.sdc" for mode in MODES]
    if args.spares:
        views.append(f"{design}_spares.tsv")
    if args.masks:
        views.append(f"{design}_masks.tsv")
    ir_views = [f"{design}_ir_{run}_{rail}.{kind}" for run in ir_runs for rail in RAILS for kind in ("png", "voltage.csv.gz")]
    if args.without_ir:
        print(f"check_handoff: left out {len(ir_views)} IR views (maps and voltage tables before and after the "
              f"hot-spot fixes), which need sign-off power and IR runs: {' '.join(ir_views)}", flush=True)
    else:
        views += ir_views
    required = views + ["MANIFEST.tsv"]

    # Every view present and non-empty
    print(f"check_handoff: {folder}", flush=True)
    missing = [view for view in required if not (folder / view).is_file() or (folder / view).stat().st_size == 0]
    judge(not missing, f"{len(required) - len(missing)} of {len(required)} views present" +
          (f", missing or empty: {' '.join(missing)}" if missing else ""))
    if missing:
        return args.without_ir

    # Spare list: every listed cell in the DEF with its master
    if args.spares:
        check_spares(folder / f"{design}_spares.tsv", folder / f"{design}.def")
    if args.masks:
        check_masks(folder / f"{design}_masks.tsv")

    # Netlist ports, scan and physical cells
    ports, body = netlist_ports(folder / f"{design}.v", design)
    print(f"netlist: {len(ports)} port bits", flush=True)
    physical = PHYSICAL_CELLS.findall(body)
    judge(not physical, f"netlist holds no fill, decap or tap cells ({len(physical)} found)")
    scan_cells = len(re.findall(r"^\s*SDF\w+\s", body, re.M))
    judge(scan_cells > 0 and "scan_in[0]" in ports and "scan_out[0]" in ports,
          f"netlist holds the scan chains ({scan_cells} scan flops)")

    # LEF pins against the ports
    pins = lef_pins(folder / f"{design}.lef", design)
    signals = {name: value[0] for name, value in pins.items() if value[1] == "SIGNAL"}
    judge(set(signals) == set(ports), f"LEF signal pins equal the netlist ports ({len(signals)} and {len(ports)})")
    wrong = [name for name in set(signals) & set(ports) if signals[name] != ports[name]]
    judge(not wrong, f"LEF pin directions equal the netlist's ({len(wrong)} differ)")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        found = pins.get(supply)
        judge(found is not None and found[1] == use and found[2] == {"M8", "M9"},
              f"LEF pin {supply} is {use} on M8 and M9" + (f" (layers {sorted(found[2])})" if found else " (missing)"))

    # Liberty cells of every mode against the ports and the mode's SDC
    for mode in MODES:
        sdc = sdc_summary(folder / f"{design}_{mode}.sdc")
        check_model_sdc(args.build / "handoff" / f"{design}_{mode}_model.sdc", folder / f"{design}_{mode}.sdc")
        if mode == "shift":
            other = {clock: period for clock, period in sdc[0].items() if period != SHIFT_PERIOD_PS}
            judge(sdc[0] and not other, f"shift SDC clocks {' and '.join(sorted(sdc[0]))} at {SHIFT_PERIOD_PS:g} ps" +
                  (f" (not {' '.join(f'{clock} {period:g}' for clock, period in sorted(other.items()))})" if other else ""))
        arcs = {}
        for corner in CORNERS:
            view = model_view(mode, corner)
            library, cell_pins = liberty_cell(folder / f"{design}_{view}.lib", design)
            judge(library == f"{design}_{view}", f"{mode} {corner} Liberty is library {library}")
            judge(set(cell_pins) == set(ports), f"{mode} {corner} Liberty cell {design} has a pin for every port "
                  f"({len(cell_pins)} pins, {len(ports)} ports)")
            wrong = [name for name in set(cell_pins) & set(ports) if cell_pins[name][2].get("direction") != ports[name]]
            judge(not wrong, f"{mode} {corner} Liberty pin directions equal the netlist's ({len(wrong)} differ)")
            check_mode_arcs(mode, corner, cell_pins, ports, sdc)
            arcs[corner] = clock_to_output(cell_pins)
            print(f"{mode} {corner}: {len(arcs[corner])} clock-to-output tables", flush=True)

        # Slow clock-to-output above fast
        shared = sorted(set(arcs["slow"]) & set(arcs["fast"]))
        judge(shared and set(arcs["slow"]) == set(arcs["fast"]),
              f"{mode}: both corners have the same {len(shared)} clock-to-output tables")
        slower = [key for key in shared if arcs["slow"][key] > arcs["fast"][key]]
        judge(shared and len(slower) == len(shared),
              f"{mode}: slow clock-to-output exceeds fast in {len(slower)} of {len(shared)} tables")
        if shared:
            late = [key for key in shared if key[2] == "late"]
            worst = max(late, key=lambda key: arcs["slow"][key])
            print(f"{mode}: largest late clock-to-output: {worst[0]} from {worst[1]}, "
                  f"{arcs['slow'][worst]:.1f} ps slow, {arcs['fast'][worst]:.1f} ps fast", flush=True)

    # Parasitics of every net
    for corner in CORNERS:
        spef_design, nets, spef_ports = spef_summary(folder / f"{design}_{corner}.spef")
        judge(spef_design == design, f"{corner} SPEF is for design {spef_design}")
        judge(nets > 0, f"{corner} SPEF has {nets} *D_NET entries")
        judge(spef_ports == set(ports), f"{corner} SPEF ports equal the netlist's ({len(spef_ports)})")

    # Plain constraints on existing ports
    for mode in MODES:
        text = read_text(folder / f"{design}_{mode}.sdc")
        clocks = set(re.findall(r"create_clock -name (\S+)", text))
        named = set()
        for braced, bare in re.findall(r"get_ports (?:\{([^}]*)\}|([^\s\[\]{}]+))", text):
            named.update((braced or bare).split())
        judge(clocks == {"clk_sample", "hclk"}, f"{mode} SDC creates clocks {' '.join(sorted(clocks))}")
        judge(named and named <= set(ports) | set(clocks), f"{mode} SDC names {len(named)} ports, all in the netlist")
        project = re.findall(r"^\s*(source|proc|set \w+|if|foreach)\b.*", text, re.M)
        judge(not project, f"{mode} SDC needs no project Tcl ({len(project)} Tcl lines)")
        libraries = re.findall(r"-library \S+", text)
        judge(not libraries, f"{mode} SDC names no library, so either corner reads it ({len(libraries)} named)")

    # GDS top cell
    with open(folder / f"{design}.gds", "rb") as gds:
        head = gds.read(4)
        found = False
        padded = design.encode() + b"\0" * (len(design) % 2)
        name = (len(padded) + 4).to_bytes(2, "big") + b"\x06\x06" + padded
        tail = b""
        while not found:
            block = gds.read(1 << 24)
            if not block:
                break
            found = name in tail + block
            tail = block[-len(name):]
    judge(head == b"\x00\x06\x00\x02" and found, f"GDS holds a structure {design}")

    # Routed database and DEF
    check_database(folder, design, args.build, ports, body)

    # Virus activity
    check_activity(folder, design, netlist_nets(body, ports))

    # IR tables and maps
    if not args.without_ir:
        check_ir(folder, design, args.build, {run: getattr(args, f"ir_{run}") for run in ir_runs})

    # Manifest checksums
    check_manifest(folder, views, ir_views if args.without_ir else [])
    return args.without_ir


if __name__ == "__main__":
    try:
        without_ir = main()
    except CannotRun as error:
        print(f"check_handoff: cannot run: {error}", flush=True)
        sys.exit(2)
    if "--run-info" in sys.argv:
        sys.exit(0)
    if without_ir:
        print("check_handoff: IR maps and voltage tables not checked (make handoff checks them)", flush=True)
    print(f"check_handoff: {results['passed']} passed, {results['failed']} failed", flush=True)
    sys.exit(1 if results["failed"] or not results["passed"] else 0)
