#!/usr/bin/env python3
"""Chip-level timing context of the hand-off block"""

import argparse
import re
import sys
import textwrap
from pathlib import Path

REGISTER = "DFFHQNx1_ASAP7_75t_L"
INSTANCE = "u_tce"


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def lef_ports(path, design):
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        raise CannotRun(f"{path}: no MACRO {design}")
    ports = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        if not direction or direction.group(1) not in ("INPUT", "OUTPUT"):
            raise CannotRun(f"{path}: pin {name} has no input or output direction")
        ports[name] = direction.group(1).lower()
    ports = dict(sorted(ports.items(), key=lambda item: (bit_index(item[0])[0], -(bit_index(item[0])[1] or 0))))
    if not ports:
        raise CannotRun(f"{path}: MACRO {design} has no signal pins")
    return ports


def sdc_statements(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def read_mode_sdc(path, ports):
    clocks = {}
    uncertainty = {}
    delays = {}
    cases = {}
    asynchronous = set()
    derates = []
    for line in sdc_statements(read_text(path)):
        command = line.split()[0]
        if command == "create_clock":
            found = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{([^}]*)\}\]", line)
            if not found:
                raise CannotRun(f"{path}: cannot parse '{line}'")
            clocks[found.group(1)] = (float(found.group(2)), found.group(3))
        elif command == "set_clock_uncertainty":
            found = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line)
            if not found:
                raise CannotRun(f"{path}: cannot parse '{line}'")
            uncertainty[(found.group(3), found.group(1))] = float(found.group(2))
        elif command in ("set_input_delay", "set_output_delay"):
            found = re.match(rf"{command} (\S+) -clock \[get_clocks \{{([^}}]*)\}}\](.*)\[get_ports \{{([^}}]*)\}}\]$", line)
            if not found:
                raise CannotRun(f"{path}: cannot parse '{line}'")
            value, clock, options, port = float(found.group(1)), found.group(2), found.group(3), found.group(4)
            sides = [side for side in ("min", "max") if f"-{side} " in options] or ["min", "max"]
            entry = delays.setdefault(port, {"command": command, "clocks": []})
            if clock not in entry["clocks"]:
                entry["clocks"].append(clock)
            for side in sides:
                entry.setdefault((clock, side), value)
            entry.setdefault("referenced", set())
            if "-reference_pin" in options:
                entry["referenced"].add(clock)
        elif command == "set_case_analysis":
            found = re.match(r"set_case_analysis (\S+) \[get_ports \{([^}]*)\}\]$", line)
            if not found:
                raise CannotRun(f"{path}: cannot parse '{line}'")
            cases[found.group(2)] = found.group(1)
        elif command == "set_max_delay" and "[get_ports" in line:
            for port in re.findall(r"-from \[get_ports \{([^}]*)\}\]", line):
                asynchronous.add(port)
        elif command == "set_timing_derate":
            derates.append(line)
    for port, entry in delays.items():
        if port not in ports:
            raise CannotRun(f"{path}: {port} is no pin of the abstract")
    return clocks, uncertainty, delays, cases, asynchronous, derates


def bit_index(name):
    found = re.match(r"^([\w$]+)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def register_name(kind, port):
    base, index = bit_index(port)
    return f"{kind}_{base}" if index is None else f"{kind}_{base}_{index}"


def free_input(port):
    return register_name("launch", port) + "_d"


def write_netlist(path, design, ports, clocks, port_clock, source):
    buses = {}
    for name, direction in ports.items():
        base, index = bit_index(name)
        buses.setdefault(base, {"direction": direction, "bits": []})
        if index is not None:
            buses[base]["bits"].append(index)
    clock_ports = sorted(port for _, port in clocks.values())
    # Feed each launch register from a port of its own, left unconstrained. The timer takes inputs of a gate
    # that carry one signal as switching together, and launch registers that share a source would carry one.
    sources = [free_input(name) for name, direction in ports.items() if direction == "input" and name not in clock_ports]
    header = textwrap.wrap(", ".join(clock_ports + sources), 100, initial_indent="    ", subsequent_indent="    ")
    lines = [f"// Chip-level timing context of {design}, written by scripts/chip_context.py from {source}",
             f"module {design}_context (", *header, ");"]
    lines += [f"  input {port};" for port in clock_ports + sources]
    for base, bus in buses.items():
        if base in clock_ports:
            continue
        width = f"[{max(bus['bits'])}:{min(bus['bits'])}] " if bus["bits"] else ""
        lines.append(f"  wire {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines += ["", f"  {design} {INSTANCE} ({connections});", ""]
    for name, direction in ports.items():
        if name in clock_ports:
            continue
        clock_port = clocks[port_clock[name]][1]
        if direction == "input":
            lines.append(f"  {REGISTER} {register_name('launch', name)} (.CLK({clock_port}), .D({free_input(name)}), .QN({name}));")
        else:
            lines.append(f"  {REGISTER} {register_name('capture', name)} (.CLK({clock_port}), .D({name}), .QN());")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def pins(names):
    return "[get_pins {" + " ".join(names) + "}]"


def write_sdc(path, args, ports, clocks, uncertainty, delays, cases, asynchronous, derates, port_clock, latency):
    out = [f"# Chip-level context of {args.design} in mode {args.mode} at corner {args.corner}",
           f"# written by scripts/chip_context.py from {args.sdc} and {args.latency}", ""]

    out.append("# Clocks of the mode at the top's ports")
    for clock, (period, port) in clocks.items():
        out.append(f"create_clock -name {clock} -period {period:g} [get_ports {{{port}}}]")
        for side in ("setup", "hold"):
            if (clock, side) in uncertainty:
                out.append(f"set_clock_uncertainty -{side} {uncertainty[(clock, side)]:g} [get_clocks {{{clock}}}]")
    out.append("set_propagated_clock [all_clocks]")
    out.append("")

    out.append("# Clock the outside registers at the block's mean arrival")
    out.append("# An ideal latency on their clock pins keeps them off the block's tree and out of the derates.")
    for clock in clocks:
        names = [f"{register_name('launch' if ports[port] == 'input' else 'capture', port)}/CLK"
                 for port in ports if port_clock.get(port) == clock]
        if names:
            out.append(f"set_clock_latency {latency[clock]:.3f} {pins(names)}")
    out.append("")

    out.append("# Derate as the block's own constraints do")
    out += derates
    out.append("# Leave the outside registers without derates, so that each outside path takes exactly its budget")
    outside = [register_name("launch" if direction == "input" else "capture", port)
               for port, direction in ports.items() if port in port_clock]
    for side in ("early", "late"):
        out.append(f"set_timing_derate -{side} -cell_delay 1.0 [get_cells {{{' '.join(outside)}}}]")
        out.append(f"set_timing_derate -{side} -cell_check 1.0 [get_cells {{{' '.join(outside)}}}]")
    out.append("")

    out.append("# Hold the mode's test controls at their outside registers")
    for port, value in sorted(cases.items()):
        out.append(f"set_case_analysis {value} {pins([register_name('launch', port) + '/QN'])}")
    out.append("")

    if any(port in asynchronous for port in ports):
        out.append("# Leave the asynchronous inputs untimed")
        out.append("# The block bounds only their delay to a synchronizer, which is no budget of the outside path.")
        for port in sorted(asynchronous):
            out.append(f"set_false_path -from {pins([register_name('launch', port) + '/CLK'])}")
        out.append("")

    out.append("# Give each outside path its port budget, latest and earliest")
    for port, direction in ports.items():
        if port not in port_clock:
            continue
        clock = port_clock[port]
        entry = delays[port]
        latest, earliest = entry[(clock, "max")], entry[(clock, "min")]
        if direction == "input":
            register = register_name("launch", port)
            arc = f"-from {pins([register + '/CLK'])} -to {pins([register + '/QN'])}"
            out.append(f"set_annotated_delay -cell -max {arc} {latest:g}")
            out.append(f"set_annotated_delay -cell -min {arc} {earliest:g}")
        else:
            register = register_name("capture", port)
            arc = f"-from {pins([register + '/CLK'])} -to {pins([register + '/D'])}"
            out.append(f"set_annotated_check -setup {arc} {latest:g}")
            out.append(f"set_annotated_check -hold {arc} {0.0 if earliest == 0 else -earliest:g}")
    Path(path).write_text("\n".join(out) + "\n")


def write_ports(path, ports, clocks, uncertainty, port_clock, delays, cases, asynchronous, latency):
    lines = ["port\tdirection\tclock\tpin\tlatest\tearliest\tstate\tlatency\tperiod\tsetup_uncertainty\thold_uncertainty"]
    for port, direction in ports.items():
        if port not in port_clock:
            continue
        clock = port_clock[port]
        entry = delays[port]
        register = register_name("launch" if direction == "input" else "capture", port)
        pin = register + ("/QN" if direction == "input" else "/D")
        state = "constant" if port in cases else "asynchronous" if port in asynchronous else "timed"
        lines.append("\t".join([port, direction, clock, pin, f"{entry[(clock, 'max')]:g}", f"{entry[(clock, 'min')]:g}", state,
                                f"{latency[clock]:.3f}", f"{clocks[clock][0]:g}", f"{uncertainty.get((clock, 'setup'), 0):g}",
                                f"{uncertainty.get((clock, 'hold'), 0):g}"]))
    Path(path).write_text("\n".join(lines) + "\n")


def write_spef(path, design, ports, clocks, port_clock):
    # Join every outside pin to the block's pin by a wire of no capacitance and next to no resistance.
    # Without it the timer cannot join the block's port nets to the outside pins and lumps those nets.
    nets = {}
    for name, direction in ports.items():
        if name not in port_clock:
            continue
        block_pin = (f"{INSTANCE}:{name}", "I" if direction == "input" else "O")
        if direction == "input":
            nets[name] = [block_pin, (f"{register_name('launch', name)}:QN", "O")]
        else:
            nets[name] = [block_pin, (f"{register_name('capture', name)}:D", "I")]
    for clock, (_, port) in clocks.items():
        nets[port] = [(port, "P"), (f"{INSTANCE}:{port}", "I")] + [
            (f"{register_name('launch' if ports[name] == 'input' else 'capture', name)}:CLK", "I")
            for name in ports if port_clock.get(name) == clock]
    for name in ports:
        if name in port_clock and ports[name] == "input":
            nets[free_input(name)] = [(free_input(name), "P"), (f"{register_name('launch', name)}:D", "I")]
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{design}_context"', '*DATE ""', '*VENDOR ""',
             '*PROGRAM "scripts/chip_context.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM",
             "*L_UNIT 1 HENRY", ""]
    for net, connections in nets.items():
        lines += [f"*D_NET {net} 0", "*CONN"]
        for pin, kind in connections:
            lines.append(f"*P {pin} I" if kind == "P" else f"*I {pin} {kind}")
        lines += ["*CAP", "*RES"]
        hub = connections[0][0]
        lines += [f"{index} {hub} {pin} 0.001" for index, (pin, _) in enumerate(connections[1:], start=1)]
        lines += ["*END", ""]
    Path(path).write_text("\n".join(lines))


def read_latency(path):
    lines = read_text(path).splitlines()
    header = lines[0].split("\t") if lines else []
    if "clock" not in header or "latency" not in header:
        raise CannotRun(f"{path}: no clock and latency columns")
    latency = {}
    for line in lines[1:]:
        fields = dict(zip(header, line.split("\t")))
        try:
            latency[fields["clock"]] = float(fields["latency"])
        except (KeyError, ValueError):
            raise CannotRun(f"{path}: cannot parse '{line}'")
    return latency


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="bayeux_tce")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True, help="the block's written SDC of the mode")
    parser.add_argument("--latency", required=True, help="clock latencies of the corner, in ps")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True, help="folder for context.v, context.sdc and ports.tsv")
    args = parser.parse_args()

    try:
        ports = lef_ports(args.lef, args.design)
        clocks, uncertainty, delays, cases, asynchronous, derates = read_mode_sdc(args.sdc, ports)
        latency = read_latency(args.latency)
        if not clocks:
            raise CannotRun(f"{args.sdc}: no clocks")
        clock_ports = {port for _, port in clocks.values()}
        port_clock = {}
        for port, direction in ports.items():
            if port in clock_ports:
                continue
            entry = delays.get(port)
            if entry is None:
                raise CannotRun(f"{args.sdc}: {port} has no port delay")
            expected = "set_input_delay" if direction == "input" else "set_output_delay"
            if entry["command"] != expected:
                raise CannotRun(f"{args.sdc}: {port} is an {direction} but has {entry['command']}")
            # A port with budgets on both clocks is launched on the first, so its paths to the other cross clocks.
            port_clock[port] = entry["clocks"][0]
            for side in ("min", "max"):
                if (port_clock[port], side) not in entry:
                    raise CannotRun(f"{args.sdc}: {port} has no -{side} delay on {port_clock[port]}")
            if port not in asynchronous and port_clock[port] not in entry["referenced"]:
                raise CannotRun(f"{args.sdc}: {port} counts from no reference pin")
        for clock in clocks:
            if clock not in latency:
                raise CannotRun(f"{args.latency}: no latency of {clock}")
        for port in list(cases) + sorted(asynchronous):
            if ports.get(port) != "input":
                raise CannotRun(f"{args.sdc}: {port} is held or asynchronous but is no input")

        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        write_netlist(out / "context.v", args.design, ports, clocks, port_clock, args.lef)
        write_sdc(out / "context.sdc", args, ports, clocks, uncertainty, delays, cases, asynchronous, derates,
                  port_clock, latency)
        write_spef(out / "top.spef", args.design, ports, clocks, port_clock)
        write_ports(out / "ports.tsv", ports, clocks, uncertainty, port_clock, delays, cases, asynchronous, latency)
    except CannotRun as error:
        print(f"chip_context: FAIL {error}")
        return 1

    counts = {}
    for port in port_clock:
        key = (ports[port], port_clock[port])
        counts[key] = counts.get(key, 0) + 1
    summary = ", ".join(f"{count} {direction}s on {clock}" for (direction, clock), count in sorted(counts.items()))
    print(f"chip_context: {args.mode} at {args.corner}: {summary}, {len(cases)} held, {len(asynchronous)} asynchronous")
    print(f"chip_context: outside registers at {', '.join(f'{clock} {latency[clock]:.1f} ps' for clock in clocks)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
