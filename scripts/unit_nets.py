#!/usr/bin/env python3
# Unit placement and the wire between units
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_map  # noqa: E402

unit_map.tool = "unit_nets"
say = unit_map.say
fail = unit_map.fail

ENDPOINTS = ("register", "latch", "gate", "macro")
SCAN_PINS = ("SI", "SE")
WEST_SAMPLE = r"adc_data\[\d+\]|adc_valid|adc_sync"
EAST_TED = r"ted_error\[\d+\]|ted_valid"
MID1 = r"ted_mid1_\w+(\[\d+\])?\$.*"
MID2 = r"ted_mid2_\w+(\[\d+\])?\$.*"
TED_OUT = r"ted_(valid|error\[\d+\])\$.*"
DETECTOR = r"u_ted\..*"


class Side:
    def __init__(self, label, unit=None, names=None, pins=None):
        self.label = label
        self.unit = unit
        self.names = re.compile(names) if names else None
        self.pins = re.compile(pins) if pins else None

    def holds(self, units, name):
        if self.unit and units.get(name) != self.unit:
            return False
        if self.names and not self.names.fullmatch(name):
            return False
        return bool(self.unit or self.names)

    def holds_pin(self, port):
        return bool(self.pins and self.pins.fullmatch(port))


PAIRS = [
    ("a", Side("west sample pins", pins=WEST_SAMPLE), Side("ingress", unit="ingress")),
    ("b", Side("ingress", unit="ingress"), Side("capture", unit="capture")),
    ("c", Side("ingress", unit="ingress"), Side("array", unit="array")),
    ("c", Side("array", unit="array"), Side("ingress", unit="ingress")),
    ("d", Side("ingress", unit="ingress"), Side("ted", unit="ted")),
    ("d", Side("ted", unit="ted"), Side("ingress", unit="ingress")),
    ("e", Side("u_ted", unit="ted", names=DETECTOR), Side("ted_mid1", unit="ted", names=MID1)),
    ("e", Side("ted_mid1", unit="ted", names=MID1), Side("ted_mid2", unit="ted", names=MID2)),
    ("e", Side("ted_mid2", unit="ted", names=MID2), Side("east output register", unit="ted", names=TED_OUT)),
    ("e", Side("east output register", unit="ted", names=TED_OUT), Side("east ted pins", pins=EAST_TED)),
]


def is_endpoint(design, name):
    return design.kind(name) in ENDPOINTS


def data_pins(design, name):
    library = design.liberty[design.cells[name]]
    for bit, net in design.connections[name]:
        base = bit.split("[", 1)[0]
        if library["pins"].get(base) == "output" or base in library["clocks"] or base in SCAN_PINS:
            continue
        yield bit, net


# Find the nets from one side's registers or pins to the other's through logic
def nets_between(design, units, source, target):
    reaching = set()
    queue = collections.deque()
    for name in design.cells:
        if is_endpoint(design, name) and target.holds(units, name):
            for _, net in data_pins(design, name):
                if net not in reaching:
                    reaching.add(net)
                    queue.append(net)
    for port, direction in design.ports.items():
        if direction == "output" and target.holds_pin(port):
            reaching.add(port)
            queue.append(port)
    while queue:
        net = queue.popleft()
        driver = design.drivers.get(net)
        if driver is None or is_endpoint(design, driver[0]):
            continue
        for _, upstream in data_pins(design, driver[0]):
            if upstream not in reaching:
                reaching.add(upstream)
                queue.append(upstream)

    starts = []
    for name in design.cells:
        if is_endpoint(design, name) and source.holds(units, name):
            starts.extend(design.outputs[name])
    starts.extend(port for port, direction in design.ports.items()
                  if direction == "input" and source.holds_pin(port))
    found = set()
    bits = 0
    queue = collections.deque()
    for net in starts:
        if net in reaching:
            bits += 1
            found.add(net)
            queue.append(net)
    while queue:
        net = queue.popleft()
        for sink, bit in design.sinks.get(net, ()):
            if is_endpoint(design, sink) or bit in SCAN_PINS:
                continue
            for downstream in design.outputs[sink]:
                if downstream in reaching and downstream not in found:
                    found.add(downstream)
                    queue.append(downstream)
    return found, bits


def net_points(design, layout, net):
    points = []
    driver = design.drivers.get(net)
    if driver:
        points.append(unit_map.pin_position(layout, design.lef, *driver))
    for sink, bit in design.sinks.get(net, ()):
        points.append(unit_map.pin_position(layout, design.lef, sink, bit))
    if net in layout["pins"]:
        points.append((layout["pins"][net]["x"], layout["pins"][net]["y"]))
    return points


def hpwl(points):
    if len(points) < 2:
        return 0.0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def centres(design, layout, names):
    for name in names:
        x0, y0, x1, y1 = unit_map.cell_box(layout, design.lef, name)
        yield (x0 + x1) / 2, (y0 + y1) / 2


def describe(points):
    xs = sorted(x for x, _ in points)
    ys = [y for _, y in points]
    low, high = xs[int(0.05 * (len(xs) - 1))], xs[int(0.95 * (len(xs) - 1))]
    return sum(xs) / len(xs), sum(ys) / len(ys), xs[0], xs[-1], min(ys), max(ys), low, high


def main():
    parser = argparse.ArgumentParser(description="Unit placement and the wire between units")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def")
    parser.add_argument("--map", default="build/units/unit_map.tsv")
    parser.add_argument("--out", default="build/units/unit_nets.txt")
    args = parser.parse_args()

    units = unit_map.read_map(args.map)
    design, layout = unit_map.load(args.netlist, args.def_path)
    missing = [name for name in design.cells if name not in units]
    if missing:
        fail(f"{len(missing)} instances are not in {args.map}, such as {missing[0]}")
    die = layout["die"]
    lines = [f"Unit placement, made by scripts/unit_nets.py from {args.def_path}", "",
             "Standard cells of each unit (SRAMs left out), die coordinates in um", ""]
    lines.append(f"{'unit':9} {'cells':>6} {'x':>7} {'y':>7} {'x min':>7} {'x max':>7} {'y min':>7}"
                 f" {'y max':>7} {'x 5%':>7} {'x 95%':>7}")
    members = collections.defaultdict(list)
    for name in design.cells:
        if design.kind(name) != "macro":
            members[units[name]].append(name)
    found = {}
    for unit in unit_map.UNITS:
        if not members[unit] or unit == "physical":
            continue
        found[unit] = describe(list(centres(design, layout, members[unit])))
        x, y, x0, x1, y0, y1, low, high = found[unit]
        lines.append(f"{unit:9} {len(members[unit]):6d} {x:7.1f} {y:7.1f} {x0:7.1f} {x1:7.1f} {y0:7.1f}"
                     f" {y1:7.1f} {low:7.1f} {high:7.1f}")
    if not found:
        fail("no unit holds a placed cell")

    # Measure the distance from the west edge
    lines += ["", "Distance of the centroid from the west die edge", ""]
    groups = [("ingress", "ingress", None), ("ingress registers", "ingress", r".*"),
              ("input register", "ingress", r"u_ingress\.(data_q\[\d+\]|valid_q|sync_q)\$.*"),
              ("ted", "ted", None), ("u_ted registers", "ted", r"u_ted\..*")]
    for label, unit, pattern in groups:
        names = members[unit]
        if pattern:
            names = [name for name in names if design.kind(name) == "register" and re.fullmatch(pattern, name)]
        if not names:
            fail(f"no cell for {label}")
        points = list(centres(design, layout, names))
        x = sum(point[0] for point in points) / len(points)
        share = 100 * (x - die[0]) / (die[2] - die[0])
        lines.append(f"{label:18} {len(names):6d} cells  centroid x {x:6.1f} um,"
                     f" {x - die[0]:6.1f} um from the west edge, {share:4.1f}% of the die width")

    # Add up the wire between units
    lines += ["", "Half-perimeter wire length of the nets from one side's registers or pins to the other's,",
              "through logic and buffers, scan paths left out", ""]
    lines.append(f"{'':2} {'from':21} {'to':21} {'bits':>5} {'nets':>5} {'HPWL um':>9} {'per net':>8} {'max':>7}")
    for tag, source, target in PAIRS:
        nets, bits = nets_between(design, units, source, target)
        if not nets:
            fail(f"no net from {source.label} to {target.label}")
        lengths = [hpwl(net_points(design, layout, net)) for net in nets]
        total = sum(lengths)
        lines.append(f"{tag:2} {source.label:21} {target.label:21} {bits:5d} {len(nets):5d} {total:9.1f}"
                     f" {total / len(nets):8.1f} {max(lengths):7.1f}")
        say(f"{source.label} to {target.label}: {len(nets)} nets, {total:.1f} um")
    lines.append("")

    out = Path(args.out)
    if not out.is_absolute():
        out = unit_map.ROOT / out
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print("\n".join(lines), flush=True)
    say(f"wrote {out}")


if __name__ == "__main__":
    main()
