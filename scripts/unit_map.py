#!/usr/bin/env python3
# Unit of every routed instance
import argparse
import collections
import gzip
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETUP = "flow/bayeux_tce/setup.tcl"
DESIGN = "bayeux_tce"

UNITS = ("ingress", "ted", "capture", "array", "profile", "peak", "lsq", "records",
         "regs", "mbist", "reset", "clock", "ports", "spare", "physical")

SCOPES = {
    "u_ingress": "ingress",
    "u_ted": "ted",
    "u_capture": "capture",
    "u_array": "array",
    "u_profile": "profile",
    "u_peak": "peak",
    "u_lsq": "lsq",
    "u_records": "records",
    "u_regs": "regs",
    "u_mbist": "mbist",
    "u_rst_sync_sample": "reset",
    "u_rst_sync_fabric": "reset",
}

# Timing-error registers of the top
TED_TOP = re.compile(r"^(ted_mid1_\w+|ted_mid2_\w+|ted_valid|ted_error)(\[\d+\])?\$")
CLOCK_NAMES = re.compile(r"^clkbuf_")
SPARE_NAMES = re.compile(r"^spare_\d+_")
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "TIEHIGH", "TIELOW", "ANTENNACELL", "ENDCAP")
ENDPOINT_KINDS = ("register", "latch", "gate", "macro")

tool = "unit_map"


def say(message):
    print(f"{tool}: {message}", flush=True)


def fail(message):
    raise SystemExit(f"{tool}: FAIL, {message}")


def need(path):
    path = Path(path)
    if not path.is_absolute():
        path = ROOT / path
    if not path.is_file():
        fail(f"missing input {path}")
    return path


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read the flow's libraries and LEFs from its setup
def flow_settings():
    script = (f"source {SETUP}\n"
              "foreach key {tech_lef cell_lefs macro_lefs sram_masters setup_corner} {\n"
              "  puts \"$key\\t$flow($key)\"\n"
              "}\n"
              "puts \"libs\\t$flow(libs,$flow(setup_corner))\"\n")
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    try:
        result = subprocess.run(["tclsh"], input=script, cwd=ROOT, env=env, capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run tclsh on {SETUP}: {error}")
    if result.returncode != 0:
        fail(f"{SETUP} did not source: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        settings[key] = value.split()
    for key in ("tech_lef", "cell_lefs", "macro_lefs", "sram_masters", "libs"):
        if not settings.get(key):
            fail(f"{SETUP} gives no {key}")
    return settings


# Read pin directions and cell kinds from Liberty
def read_liberty(paths):
    cells = {}
    types = {}
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        path = need(path)
        opener = gzip.open if path.suffix == ".gz" else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                opened = line.count("{")
                closed = line.count("}")
                if opened:
                    match = group.match(line)
                    kind, name = (match.group(1), match.group(2).strip()) if match else ("", "")
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "clocks": set(), "kind": "logic", "buses": {}}
                        cells[name] = cell
                    elif kind in ("ff", "latch") and cell is not None and cell["kind"] != "gate":
                        cell["kind"] = "register" if kind == "ff" else "latch"
                elif ":" in line and stack:
                    match = attribute.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        kind, name = stack[-1]
                        if kind in ("pin", "bus") and key == "direction":
                            cell["pins"][name] = value
                        elif kind in ("pin", "bus") and key == "clock" and value == "true":
                            cell["clocks"].add(name)
                        elif kind == "bus" and key == "bus_type":
                            cell["buses"][name] = value
                        elif kind == "cell" and key == "clock_gating_integrated_cell":
                            cell["kind"] = "gate"
                        elif kind == "type" and key in ("bit_from", "bit_to", "bit_width"):
                            types.setdefault(name, {})[key] = int(value)
                for _ in range(closed):
                    if stack:
                        if stack[-1][0] == "cell" and len(stack) == 2:
                            cell = None
                        stack.pop()
        if not cells:
            fail(f"{path} holds no cell")
    for cell in cells.values():
        for bus, type_name in cell["buses"].items():
            width = types.get(type_name, {})
            if "bit_from" not in width:
                fail(f"bus {bus} has type {type_name}, which no Liberty defines")
            cell["buses"][bus] = (width["bit_from"], width["bit_to"])
    return cells


# Read sizes, classes and pin centres from LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        path = need(path)
        macro = None
        pin = None
        boxes = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    boxes = []
                elif words[0] == "RECT" and pin is not None:
                    numbers = [float(word) for word in words[1:5]]
                    boxes.append(numbers)
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    if boxes:
                        x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
                        y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
                        macro["pins"][pin] = (x, y)
                    pin = None
        if not macros:
            fail(f"{path} holds no MACRO")
    return macros


# Read the flat netlist
def read_netlist(path):
    path = need(path)
    text = path.read_text()
    module = re.search(rf"^module\s+{DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"{path} has no module {DESIGN}")
    ports = {}
    instances = {}
    pins = {}
    declaration = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$")
    instance = re.compile(r"^(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in module.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = declaration.match(statement)
        if match:
            kind, msb, lsb, name = match.groups()
            if kind != "wire":
                if msb is None:
                    ports[name] = kind
                else:
                    for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{name}[{index}]"] = kind
            continue
        match = instance.match(statement)
        if not match:
            fail(f"{path}: cannot read the statement '{statement[:80]}'")
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        instances[name] = cell
        pins[name] = [(pin, nets) for pin, nets in connection.findall(body)]
    if not instances:
        fail(f"{path} holds no instance")
    return ports, instances, pins


class Design:
    def __init__(self, netlist, liberty, lef):
        self.ports, self.cells, raw = netlist
        self.liberty = liberty
        self.lef = lef
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.connections = {}
        for name, cell in self.cells.items():
            library = liberty.get(cell)
            if library is None:
                fail(f"{name} is a {cell}, which no Liberty of the flow holds")
            bits = []
            for pin, nets in raw[name]:
                if nets.startswith("{"):
                    members = [net.strip() for net in nets[1:-1].split(",")]
                    first, last = library["buses"].get(pin, (len(members) - 1, 0))
                    step = -1 if first > last else 1
                    indexes = range(first, last + step, step)
                    if len(indexes) != len(members):
                        fail(f"{name}.{pin} connects {len(members)} nets to a bus of {len(indexes)}")
                    bits.extend((pin, f"{pin}[{index}]", net) for index, net in zip(indexes, members))
                elif nets:
                    bits.append((pin, pin, nets))
            self.connections[name] = [(bit, net) for _, bit, net in bits]
            for base, bit, net in bits:
                direction = library["pins"].get(base)
                if direction is None:
                    fail(f"{name} connects {bit}, which {cell} does not have")
                if direction == "output":
                    if net in self.drivers:
                        fail(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, bit)
                    self.outputs[name].append(net)
                else:
                    self.sinks[net].append((name, bit))
                    self.inputs[name].append(net)

    def kind(self, name):
        cell = self.cells[name]
        if cell in self.sram_masters:
            return "macro"
        return self.liberty[cell]["kind"]


# Name the unit of the cells that carry one
def unit_by_name(design, name):
    cell = design.cells[name]
    lef_class = design.lef.get(cell, {}).get("class", "")
    if any(word in lef_class.split() for word in PHYSICAL_CLASSES):
        return "physical", "cell"
    if SPARE_NAMES.match(name):
        return "spare", "name"
    scope = name.split(".", 1)[0] if "." in name else ""
    if scope:
        if scope not in SCOPES:
            fail(f"{name} is in {scope}, which is no unit of {DESIGN}")
        return SCOPES[scope], "name"
    if TED_TOP.match(name):
        return "ted", "name"
    if CLOCK_NAMES.match(name) or design.kind(name) == "gate":
        return "clock", "name"
    if design.kind(name) in ("register", "latch"):
        return "ports", "name"
    touched = design.inputs[name] + design.outputs[name]
    if any(net in design.ports for net in touched):
        return "ports", "port"
    return None, None


# Collect the endpoints that a cell reaches through unassigned logic
def walk(design, start, units, forward):
    seen = {start}
    found = {}
    queue = collections.deque([start])
    while queue:
        name = queue.popleft()
        nets = design.outputs[name] if forward else design.inputs[name]
        for net in nets:
            if forward:
                others = [sink for sink, _ in design.sinks.get(net, ())]
            else:
                driver = design.drivers.get(net)
                if driver is None:
                    if net in design.ports:
                        found[f"port {net}"] = "ports"
                    continue
                others = [driver[0]]
            for other in others:
                if other in seen:
                    continue
                seen.add(other)
                unit = units.get(other)
                if unit is None:
                    queue.append(other)
                elif forward and design.kind(other) in ENDPOINT_KINDS:
                    found[other] = unit
                elif not forward and unit != "physical":
                    found[other] = unit
    return collections.Counter(found.values())


def majority(counts, among=None):
    if among:
        counts = collections.Counter({unit: counts[unit] for unit in among if counts[unit]})
    if not counts:
        return None, []
    best = max(counts.values())
    leaders = [unit for unit in UNITS if counts[unit] == best]
    return (leaders[0] if len(leaders) == 1 else None), leaders


def assign(design):
    units = {}
    basis = {}
    for name in design.cells:
        unit, how = unit_by_name(design, name)
        if unit:
            units[name] = unit
            basis[name] = how
    named = dict(units)
    say(f"{len(named)} cells by name, cell class or port, {len(design.cells) - len(named)} to walk")

    # Give each remaining cell the majority of the endpoints it feeds
    unassigned = {}
    done = 0
    for name in design.cells:
        if name in named:
            continue
        unit, leaders = majority(walk(design, name, named, True))
        how = "forward"

        # Settle ties and dead ends by the drivers
        if unit is None:
            backward = walk(design, name, named, False)
            tied = leaders
            unit, leaders = majority(backward)
            how = "forward tie" if tied else "backward"
            if unit is None and (tied or leaders):
                unit, how = (tied or leaders)[0], "tie"
        if unit is None:
            unassigned[name] = "reaches no register, macro or port either way"
        else:
            units[name] = unit
            basis[name] = how
        done += 1
        if done % 10000 == 0:
            say(f"walked {done} cells")
    return units, basis, unassigned


# Read the components, pins and blockages of a DEF
def read_def(path):
    path = need(path)
    layout = {"components": {}, "pins": {}, "blockages": [], "die": None, "dbu": None}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    layout["die"] = numbers
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            store_def_statement(layout, section, statement, path)
            statement = []
    if layout["dbu"] is None or layout["die"] is None or not layout["components"]:
        fail(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    scale = layout["dbu"]
    layout["die"] = [value / scale for value in layout["die"]]
    return layout


def store_def_statement(layout, section, words, path):
    scale = layout["dbu"]
    if section == "COMPONENTS":
        if words[0] != "-":
            fail(f"{path}: cannot read the component '{' '.join(words[:6])}'")
        name, cell = plain(words[1]), words[2]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                x, y = float(words[at + 2]) / scale, float(words[at + 3]) / scale
                layout["components"][name] = (cell, x, y, words[at + 5], status)
                return
        fail(f"{path}: component {name} is not placed")
    elif section == "PINS":
        name = plain(words[1])
        entry = {"net": name, "direction": "", "layer": "", "x": None, "y": None}
        for at, word in enumerate(words):
            if word == "NET":
                entry["net"] = plain(words[at + 1])
            elif word == "DIRECTION":
                entry["direction"] = words[at + 1]
            elif word == "LAYER":
                entry["layer"] = words[at + 1]
            elif word in ("PLACED", "FIXED"):
                entry["x"] = float(words[at + 2]) / scale
                entry["y"] = float(words[at + 3]) / scale
        if entry["x"] is None:
            fail(f"{path}: pin {name} is not placed")
        layout["pins"][name] = entry
    elif section == "BLOCKAGES":
        if "RECT" in words:
            at = words.index("RECT")
            box = [float(words[at + offset]) / scale for offset in (2, 3, 6, 7)]
            layout["blockages"].append((" ".join(words[1:at]).strip("+ "), box))


# Place a pin of a placed cell
def transform(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def cell_box(layout, lef, name):
    cell, x, y, orient, _ = layout["components"][name]
    width, height = lef[cell]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_position(layout, lef, name, pin):
    cell, x, y, orient, _ = layout["components"][name]
    macro = lef[cell]
    width, height = macro["size"]
    local = macro["pins"].get(pin)
    if local is None:
        return x + width / 2, y + height / 2
    dx, dy = transform(local[0], local[1], width, height, orient)
    return x + dx, y + dy


def load(netlist_path, def_path):
    settings = flow_settings()
    say(f"reading {len(settings['libs'])} Liberty files of corner {settings['setup_corner'][0]}")
    liberty = read_liberty(settings["libs"])
    lef = read_lef(settings["cell_lefs"] + settings["macro_lefs"])
    say(f"read {len(liberty)} Liberty cells and {len(lef)} LEF macros")
    design = Design(read_netlist(netlist_path), liberty, lef)
    design.sram_masters = set(settings["sram_masters"])
    say(f"read {len(design.cells)} instances, {len(design.ports)} ports and {len(design.drivers)} driven nets"
        f" from {netlist_path}")
    layout = read_def(def_path)
    say(f"read {len(layout['components'])} components and {len(layout['pins'])} pins from {def_path}")
    for cell in set(layout["components"][name][0] for name in layout["components"]):
        if cell not in lef or lef[cell]["size"] is None:
            fail(f"{cell} of {def_path} has no LEF size")
    return design, layout


def build_map(netlist_path, def_path):
    design, layout = load(netlist_path, def_path)
    missing = [name for name in design.cells if name not in layout["components"]]
    if missing:
        fail(f"{len(missing)} netlist instances are not in the DEF, such as {missing[0]}")
    units, basis, unassigned = assign(design)

    # Add the DEF's own physical cells
    for name, (cell, *_rest) in layout["components"].items():
        if name in design.cells:
            continue
        lef_class = design.lef[cell]["class"].split()
        if not any(word in lef_class for word in PHYSICAL_CLASSES):
            fail(f"{name} ({cell}) is in the DEF only and is no physical cell")
        units[name] = "physical"
        basis[name] = "cell"
    return design, layout, units, basis, unassigned


def read_map(path):
    path = need(path)
    units = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("instance\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or fields[2] not in UNITS + ("none",):
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            units[fields[0]] = fields[2]
    if not units:
        fail(f"{path} holds no instance")
    return units


def report(design, layout, units, basis, unassigned):
    counts = collections.Counter(units.values())
    areas = collections.Counter()
    ways = collections.defaultdict(collections.Counter)
    for name, unit in units.items():
        cell = layout["components"][name][0]
        width, height = design.lef[cell]["size"]
        areas[unit] += width * height
        ways[unit][basis[name]] += 1
    say("unit       cells   area_um2  by")
    for unit in UNITS:
        detail = ", ".join(f"{how} {count}" for how, count in sorted(ways[unit].items()))
        say(f"{unit:9} {counts[unit]:6}  {areas[unit]:9.1f}  {detail}")
    macros = sum(1 for name in design.cells if design.kind(name) == "macro")
    only_def = len(layout["components"]) - len(design.cells)
    say(f"{len(design.cells)} netlist instances ({macros} SRAMs), {only_def} physical cells of the DEF only,"
        f" {len(layout['components'])} in all")
    reasons = collections.Counter(unassigned.values())
    say(f"{len(unassigned)} cells left unassigned")
    for reason, count in reasons.items():
        examples = [name for name, why in unassigned.items() if why == reason][:5]
        say(f"  {count} {reason}: {', '.join(examples)}")


def main():
    parser = argparse.ArgumentParser(description="Assign every instance of the routed block to a unit")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def")
    parser.add_argument("--out", default="build/units/unit_map.tsv")
    args = parser.parse_args()

    design, layout, units, basis, unassigned = build_map(args.netlist, args.def_path)
    report(design, layout, units, basis, unassigned)

    out = Path(args.out)
    if not out.is_absolute():
        out = ROOT / out
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as handle:
        handle.write(f"# made by scripts/unit_map.py from {args.netlist} and {args.def_path}\n")
        handle.write("instance\tcell\tunit\tbasis\n")
        for name in sorted(layout["components"]):
            unit = units.get(name, "none")
            how = basis.get(name, unassigned.get(name, ""))
            handle.write(f"{name}\t{layout['components'][name][0]}\t{unit}\t{how}\n")
    say(f"wrote {out}")


if __name__ == "__main__":
    main()
