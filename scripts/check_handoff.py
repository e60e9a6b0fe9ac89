#!/usr/bin/env python3
"""Hand-off view check"""

import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift", "mbist")
PHYSICAL_CELLS = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s", re.M)


class CannotRun(Exception):
    pass


results = {"passed": 0, "failed": 0}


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
                values = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table[2].get("values", ""))]
                if not values:
                    raise CannotRun(f"empty {table[0]} table on {name}")
                arcs[(name, timing[2].get("related_pin"), side, table[0])] = min(values)
    return arcs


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


def main():
    if len(sys.argv) != 3:
        raise CannotRun("usage: check_handoff.py HANDOFF_DIR DESIGN")
    folder, design = Path(sys.argv[1]), sys.argv[2]
    views = [f"{design}.gds", f"{design}.lef", f"{design}.v"]
    views += [f"{design}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    views += [f"{design}_{mode}.sdc" for mode in MODES]

    # Every view present and non-empty
    print(f"check_handoff: {folder}", flush=True)
    missing = [view for view in views if not (folder / view).is_file() or (folder / view).stat().st_size == 0]
    judge(not missing, f"{len(views) - len(missing)} of {len(views)} views present" +
          (f", missing or empty: {' '.join(missing)}" if missing else ""))
    if missing:
        return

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

    # Liberty cells against the ports
    arcs = {}
    for corner in CORNERS:
        library, cell_pins = liberty_cell(folder / f"{design}_{corner}.lib", design)
        judge(library == f"{design}_{corner}", f"{corner} Liberty is library {library}")
        judge(set(cell_pins) == set(ports), f"{corner} Liberty cell {design} has a pin for every port "
              f"({len(cell_pins)} pins, {len(ports)} ports)")
        wrong = [name for name in set(cell_pins) & set(ports) if cell_pins[name][2].get("direction") != ports[name]]
        judge(not wrong, f"{corner} Liberty pin directions equal the netlist's ({len(wrong)} differ)")
        arcs[corner] = clock_to_output(cell_pins)
        print(f"{corner}: {len(arcs[corner])} clock-to-output tables", flush=True)

    # Slow clock-to-output above fast
    shared = sorted(set(arcs["slow"]) & set(arcs["fast"]))
    judge(shared and set(arcs["slow"]) == set(arcs["fast"]), f"both corners have the same {len(shared)} clock-to-output tables")
    slower = [key for key in shared if arcs["slow"][key] > arcs["fast"][key]]
    judge(shared and len(slower) == len(shared), f"slow clock-to-output exceeds fast in {len(slower)} of {len(shared)} tables")
    if shared:
        late = [key for key in shared if key[2] == "late"]
        worst = max(late, key=lambda key: arcs["slow"][key])
        print(f"largest late clock-to-output: {worst[0]} from {worst[1]}, "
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


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"check_handoff: cannot run: {error}", flush=True)
        sys.exit(2)
    print(f"check_handoff: {results['passed']} passed, {results['failed']} failed", flush=True)
    sys.exit(1 if results["failed"] or not results["passed"] else 0)
