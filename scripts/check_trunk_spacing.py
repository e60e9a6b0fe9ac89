#!/usr/bin/env python3
# Spacing to the clock trunks

import argparse
import math
import sys
import time
from pathlib import Path

METALS = [f"M{index}" for index in range(1, 8)]
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ONE_VALUE = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"}
CELL = 2000

METHOD = """\
method: every shape of a measured net on M1 to M7 is measured against every trunk shape on the same layer
method: a routed segment is a rectangle of its width about the centre line, each end extended by half the width \
unless the DEF gives an extension or the rule a wire extension
method: the width is the LEF layer width, or the rule's width on a trunk net, and a RECT patch is the rectangle \
that the DEF gives
method: a via landing is the via's metal shape on the layer, from the DEF's VIAS section or the LEF's VIA definitions
method: spacing is the edge-to-edge distance of two rectangles, which is the Euclidean corner distance where \
their projections overlap on neither axis
method: the parallel run length is the overlap of the projections along the facing edges, and none at a corner
method: a pair is closer than the rule when its spacing is less than the rule's spacing on the layer
method: a TAPER path of a trunk net (its pin approach) is under the default rule, so its wires, patches and vias \
are measured by the layer's spacing in the LEF"""


class CheckError(Exception):
    pass


def progress(message):
    print(f"check_trunk_spacing: {message}", flush=True)


def read_lines(path):
    try:
        return Path(path).read_text(encoding="latin-1").splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from None


def read_names(path):
    names = []
    for line in read_lines(path):
        name = line.strip()
        if name and not name.startswith("#") and name not in names:
            names.append(name)
    if not names:
        raise CheckError(f"{path} lists no net")
    return names


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise CheckError(f"{where}: '{token}' is not a number") from None


def uncommented(line, quoted):
    """A LEF line without its comment, and whether a quoted string runs on."""
    for position, character in enumerate(line):
        if character == '"':
            quoted = not quoted
        elif character == "#" and not quoted:
            return line[:position], quoted
    return line, quoted


class Tech:
    """Layer widths and fixed vias of a technology LEF."""

    def __init__(self, path):
        self.path = path
        self.layers = {}
        self.order = []
        self.vias = {}
        tokens = []
        quoted = False
        for lineno, line in enumerate(read_lines(path), 1):
            text, quoted = uncommented(line, quoted)
            for token in text.replace(";", " ; ").split():
                tokens.append((lineno, token))
        try:
            self.parse(tokens)
        except IndexError:
            raise CheckError(f"{path}: the file ends inside a statement or block") from None
        for name in METALS:
            for value in ("width", "spacing"):
                if name not in self.layers or self.layers[name][value] is None:
                    raise CheckError(f"{path}: routing layer {name} has no {value.upper()}")

    def statement(self, tokens, index):
        """Tokens up to the next ';', quoted strings kept whole, and the index after it."""
        words = []
        quoted = False
        while index < len(tokens):
            token = tokens[index][1]
            index += 1
            if token.startswith('"') and not (len(token) > 1 and token.endswith('"')):
                quoted = not quoted
            elif quoted and token.endswith('"'):
                quoted = False
            elif token == ";" and not quoted:
                return words, index
            words.append(token)
        raise CheckError(f"{self.path}: statement at line {tokens[-1][0]} does not end")

    def parse(self, tokens):
        index = 0
        while index < len(tokens):
            lineno, token = tokens[index]
            if token in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                name = tokens[index + 1][1]
                index += 2
                while index < len(tokens) and tokens[index][0] == lineno:
                    index += 1
                index = self.block(token, name, lineno, tokens, index)
            elif token in ("UNITS", "PROPERTYDEFINITIONS"):
                index = self.block(token, token, lineno, tokens, index + 1)
            elif token == "END" and index + 1 < len(tokens) and tokens[index + 1][1] == "LIBRARY":
                return
            else:
                _, index = self.statement(tokens, index)

    def block(self, kind, name, start, tokens, index):
        layer = {"kind": None, "width": None, "spacing": None} if kind == "LAYER" else None
        shapes = []
        current = None
        while index < len(tokens):
            lineno, token = tokens[index]
            if token == "END" and index + 1 < len(tokens) and tokens[index + 1][1] == name:
                break
            words, index = self.statement(tokens, index)
            where = f"{self.path}:{lineno}"
            if kind == "LAYER":
                if words[0] == "TYPE" and len(words) == 2:
                    layer["kind"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 2 and layer["width"] is None:
                    layer["width"] = number(words[1], where)
                elif words[0] == "SPACING" and len(words) == 2 and layer["spacing"] is None:
                    layer["spacing"] = number(words[1], where)
            elif kind == "VIA":
                if words[0] == "LAYER" and len(words) == 2:
                    current = words[1]
                elif words[0] == "RECT" and len(words) == 5 and current:
                    shapes.append((current, tuple(number(word, where) for word in words[1:])))
                elif words[0] in ("RESISTANCE", "PROPERTY"):
                    pass
                else:
                    raise CheckError(f"{where}: VIA {name} statement '{' '.join(words)}' is not understood")
        else:
            raise CheckError(f"{self.path}: {kind} {name} of line {start} has no END")
        if kind == "LAYER":
            self.layers[name] = layer
            self.order.append(name)
        elif kind == "VIA":
            if not shapes:
                raise CheckError(f"{self.path}: VIA {name} has no shapes")
            self.vias[name] = shapes
        return index + 2

    def routing(self):
        return [name for name in self.order if self.layers[name]["kind"] == "ROUTING"]


class Via:
    def __init__(self, name, shapes, routing):
        self.name = name
        self.shapes = [(layer, rect) for layer, rect in shapes if layer in routing]
        self.layers = sorted({layer for layer, _ in self.shapes}, key=routing.index)
        if len(self.layers) != 2:
            raise CheckError(f"via {name} lands on {self.layers or 'no routing layer'}, not on two")


class Layout:
    """Vias, rules and net wiring of a routed DEF."""

    def __init__(self, path, tech, wanted):
        self.path = path
        self.tech = tech
        self.routing = tech.routing()
        self.wanted = wanted
        self.units = None
        self.vias = {}
        self.rules = {}
        self.nets = {}
        self.named = set()
        self.entry = None
        self.read()

    def fail(self, lineno, message):
        raise CheckError(f"{self.path}:{lineno}: {message}")

    def read(self):
        try:
            handle = open(self.path, encoding="latin-1")
        except OSError as error:
            raise CheckError(f"cannot read {self.path}: {error}") from None
        seen = set()
        with handle:
            lines = enumerate(handle, 1)
            for lineno, line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and len(words) == 5:
                    self.units = number(words[3], f"{self.path}:{lineno}")
                    self.tech_vias()
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "NETS"):
                    if self.units is None:
                        self.fail(lineno, f"{words[0]} comes before UNITS")
                    seen.add(words[0])
                    section = getattr(self, f"read_{words[0].lower()}")
                    try:
                        section(lines)
                    except IndexError:
                        self.fail(self.entry, f"{words[0]} entry of this line ends early")
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "GROUPS", "REGIONS",
                                  "PROPERTYDEFINITIONS", "FILLS", "SLOTS", "STYLES", "SCANCHAINS"):
                    end = ["END", words[0]]
                    for lineno, line in lines:
                        if line.split()[:2] == end:
                            break
                    else:
                        self.fail(lineno, f"{words[0]} has no END")
        for section in ("NETS", "NONDEFAULTRULES"):
            if section not in seen:
                raise CheckError(f"{self.path} has no {section} section")

    def tech_vias(self):
        for name, shapes in self.tech.vias.items():
            scaled = [(layer, tuple(round(value * self.units, 6) for value in rect)) for layer, rect in shapes]
            self.vias[name] = Via(name, scaled, self.routing)

    def statements(self, lines, end):
        """Statements of a section from '-' to ';', with the line of each token."""
        tokens = []
        for lineno, line in lines:
            words = line.split()
            if words[:2] == ["END", end]:
                if tokens:
                    self.fail(lineno, f"statement of line {tokens[0][0]} does not end before END {end}")
                return
            if not words:
                continue
            if not tokens and words[0] != "-":
                self.fail(lineno, f"'{line.strip()}' does not begin a {end} entry")
            tokens.extend((lineno, word) for word in words)
            self.entry = tokens[0][0]
            if words[-1] == ";":
                yield tokens
                tokens = []
        raise CheckError(f"{self.path}: {end} has no END")

    def read_vias(self, lines):
        for tokens in self.statements(lines, "VIAS"):
            words = [word for _, word in tokens]
            lineno = tokens[0][0]
            name = words[1]
            fields = {}
            shapes = []
            index = 2
            while words[index] != ";":
                if words[index] != "+":
                    self.fail(lineno, f"via {name}: '{words[index]}' is not understood")
                key = words[index + 1]
                index += 2
                if key == "RECT":
                    layer = words[index]
                    index += 1
                    if words[index] == "+" and words[index + 1] == "MASK":
                        index += 3
                    box = words[index:index + 8]
                    if [box[0], box[3], box[4], box[7]] != ["(", ")", "(", ")"]:
                        self.fail(lineno, f"via {name}: RECT {layer} is not two points")
                    x1, y1, x2, y2 = (number(value, f"{self.path}:{lineno}") for value in
                                      (box[1], box[2], box[5], box[6]))
                    shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                    index += 8
                elif key in ("VIARULE", "PATTERN"):
                    fields[key] = words[index]
                    index += 1
                elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                    fields[key] = [number(value, f"{self.path}:{lineno}") for value in words[index:index + 2]]
                    index += 2
                elif key in ("ENCLOSURE", "OFFSET"):
                    fields[key] = [number(value, f"{self.path}:{lineno}") for value in words[index:index + 4]]
                    index += 4
                elif key == "LAYERS":
                    fields[key] = words[index:index + 3]
                    index += 3
                else:
                    self.fail(lineno, f"via {name}: + {key} is not understood")
            if "VIARULE" in fields:
                shapes = self.generated(name, fields, lineno)
            self.vias[name] = Via(name, shapes, self.routing)

    def generated(self, name, fields, lineno):
        """Metal shapes of a via that a via rule generates, cuts centred on the origin."""
        for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
            if key not in fields:
                self.fail(lineno, f"via {name} of rule {fields['VIARULE']} has no {key}")
        rows, columns = fields.get("ROWCOL", [1, 1])
        cut_x, cut_y = fields["CUTSIZE"]
        space_x, space_y = fields["CUTSPACING"]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        origin_x, origin_y = fields.get("ORIGIN", [0, 0])
        offset = fields.get("OFFSET", [0, 0, 0, 0])
        enclosure = fields["ENCLOSURE"]
        bottom, _, top = fields["LAYERS"]
        shapes = []
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            centre_x = origin_x + shift_x
            centre_y = origin_y + shift_y
            shapes.append((layer, (centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                                   centre_x + half_x + enclose_x, centre_y + half_y + enclose_y)))
        return shapes

    def read_nondefaultrules(self, lines):
        for tokens in self.statements(lines, "NONDEFAULTRULES"):
            words = [word for _, word in tokens]
            lineno = tokens[0][0]
            name = words[1]
            layers = {}
            index = 2
            while words[index] != ";":
                if words[index] != "+":
                    self.fail(lineno, f"rule {name}: '{words[index]}' is not understood")
                key = words[index + 1]
                index += 2
                if key == "LAYER":
                    layer = words[index]
                    values = {}
                    index += 1
                    while words[index] in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                        values[words[index]] = number(words[index + 1], f"{self.path}:{lineno}")
                        index += 2
                    if "WIDTH" not in values:
                        self.fail(lineno, f"rule {name}: layer {layer} has no WIDTH")
                    layers[layer] = values
                elif key in ("VIA", "VIARULE", "HARDSPACING"):
                    index += 0 if key == "HARDSPACING" else 1
                elif key == "MINCUTS":
                    index += 2
                else:
                    self.fail(lineno, f"rule {name}: + {key} is not understood")
            self.rules[name] = layers

    def read_nets(self, lines):
        for tokens in self.statements(lines, "NETS"):
            name, rule, shapes = self.net(tokens)
            self.named.add(name)
            if self.wanted(name, rule):
                self.nets[name] = (rule, shapes)

    def width(self, layer, rule, taper):
        if taper and taper != "TAPER":
            rule = taper
        elif taper == "TAPER":
            rule = None
        if rule is not None:
            values = self.rules[rule].get(layer)
            if values:
                return values["WIDTH"] * 1.0, values.get("WIREEXT")
        return round(self.tech.layers[layer]["width"] * self.units, 6), None

    def net(self, tokens):
        words = [word for _, word in tokens]
        name = words[1]
        count = len(words)
        index = 2

        def fail(at, message):
            self.fail(tokens[min(at, count - 1)][0], f"net {name}: {message}")

        # Skip the connections
        while words[index] == "(":
            try:
                index = words.index(")", index) + 1
            except ValueError:
                fail(index, "connection does not close")

        # Read the attributes and keep the wiring
        rule = None
        paths = []
        while words[index] != ";":
            if words[index] != "+" or index + 1 >= count:
                fail(index, f"'{words[index]}' is not understood")
            key = words[index + 1]
            index += 2
            if key in WIRING:
                start = index
                while words[index] not in ("+", ";"):
                    index += 1
                paths.append((start, index))
            elif key in ONE_VALUE:
                if key == "NONDEFAULTRULE":
                    rule = words[index]
                    if rule not in self.rules:
                        fail(index, f"rule {rule} is not in the NONDEFAULTRULES section")
                index += 1
            else:
                fail(index - 1, f"+ {key} is not understood")
        shapes = []
        for start, end in paths:
            self.wiring(tokens, words, start, end, rule, shapes, fail)
        return name, rule, shapes

    def wiring(self, tokens, words, index, end, rule, shapes, fail):
        """Shapes of one net's regular wiring, as (layer, x1, y1, x2, y2, kind, line, rule)."""
        while index < end:
            if words[index] == "NEW":
                index += 1
            layer = words[index]
            if layer not in self.routing:
                fail(index, f"'{layer}' is not a routing layer of the LEF")
            index += 1
            taper = None
            if words[index] == "TAPER":
                taper = "TAPER"
                index += 1
            elif words[index] == "TAPERRULE":
                taper = words[index + 1]
                if taper not in self.rules:
                    fail(index, f"taper rule {taper} is not in the NONDEFAULTRULES section")
                index += 2
            if words[index] == "STYLE":
                fail(index, "STYLE wiring is not modelled")
            width, extension = self.width(layer, rule, taper)
            governing = rule if taper is None else (None if taper == "TAPER" else taper)
            prefix = "" if governing == rule else f"{taper.lower() if taper == 'TAPER' else taper} "
            first = len(shapes)
            last = None
            joined = False
            while index < end and words[index] != "NEW":
                word = words[index]
                if word == "MASK":
                    index += 2
                    continue
                if word == "(":
                    close = index + 3 if words[index + 3] == ")" else index + 4
                    if words[close] != ")":
                        fail(index, "point does not close")
                    if last is None and "*" in words[index + 1:index + 3]:
                        fail(index, "first point of a path has '*'")
                    where = f"{self.path}:{tokens[index][0]}"
                    x = last[0] if words[index + 1] == "*" else number(words[index + 1], where)
                    y = last[1] if words[index + 2] == "*" else number(words[index + 2], where)
                    point = (x, y, number(words[index + 3], where) if close == index + 4 else None)
                    if joined:
                        shapes.append(self.segment(layer, last, point, width, extension, tokens[index][0], fail, index))
                    last = point
                    joined = True
                    index = close + 1
                elif word == "VIRTUAL":
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        fail(index, "VIRTUAL point is not understood")
                    where = f"{self.path}:{tokens[index][0]}"
                    last = (number(words[index + 2], where), number(words[index + 3], where), None)
                    joined = False
                    index += 5
                elif word == "RECT":
                    if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                        fail(index, "RECT is not understood")
                    where = f"{self.path}:{tokens[index][0]}"
                    dx1, dy1, dx2, dy2 = (number(value, where) for value in words[index + 2:index + 6])
                    shapes.append((layer, last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                                   last[0] + max(dx1, dx2), last[1] + max(dy1, dy2), "patch", tokens[index][0]))
                    index += 7
                elif word in self.vias:
                    via = self.vias[word]
                    if last is None:
                        fail(index, f"via {word} follows no point")
                    if layer not in via.layers:
                        fail(index, f"via {word} does not land on {layer}")
                    if index + 1 < end and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        if words[index + 1] != "N":
                            fail(index, f"via orientation {words[index + 1]} is not modelled")
                        index += 1
                    for via_layer, (x1, y1, x2, y2) in via.shapes:
                        shapes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2,
                                       f"via {word}", tokens[index][0]))
                    layer = via.layers[1] if via.layers[0] == layer else via.layers[0]
                    width, extension = self.width(layer, rule, taper)
                    index += 1
                else:
                    fail(index, f"'{word}' is not a point, patch or via of the DEF or LEF")
            shapes[first:] = [shape[:5] + (prefix + shape[5], shape[6], governing) for shape in shapes[first:]]

    def segment(self, layer, start, end, width, extension, lineno, fail, index):
        half = width / 2
        start_out = start[2] if start[2] is not None else (extension if extension is not None else half)
        end_out = end[2] if end[2] is not None else (extension if extension is not None else half)
        if start[0] == end[0]:
            low, high = (start, end) if start[1] <= end[1] else (end, start)
            low_out, high_out = (start_out, end_out) if low is start else (end_out, start_out)
            return (layer, start[0] - half, low[1] - low_out, start[0] + half, high[1] + high_out, "wire", lineno)
        if start[1] == end[1]:
            low, high = (start, end) if start[0] <= end[0] else (end, start)
            low_out, high_out = (start_out, end_out) if low is start else (end_out, start_out)
            return (layer, low[0] - low_out, start[1] - half, high[0] + high_out, start[1] + half, "wire", lineno)
        fail(index, "diagonal segment is not modelled")


def gap(first, second):
    """Spacing, parallel run length (None at a corner) and place of two rectangles."""
    dx = max(first[1], second[1]) - min(first[3], second[3])
    dy = max(first[2], second[2]) - min(first[4], second[4])
    x = (max(first[1], second[1]) + min(first[3], second[3])) / 2
    y = (max(first[2], second[2]) + min(first[4], second[4])) / 2
    if dx > 0 and dy > 0:
        return math.hypot(dx, dy), None, x, y
    if dx > 0:
        return dx, -dy, x, y
    if dy > 0:
        return dy, -dx, x, y
    return 0.0, max(-dx, -dy), x, y


def cells(shape, margin):
    for column in range(int((shape[1] - margin) // CELL), int((shape[3] + margin) // CELL) + 1):
        for row in range(int((shape[2] - margin) // CELL), int((shape[4] + margin) // CELL) + 1):
            yield column, row


def measure(layout, measured, trunks, limit, window):
    """Pairs closer than their spacing, and the closest approach on each layer and rule within the window."""
    index = {layer: {} for layer in METALS}
    for trunk in trunks:
        for shape in layout.nets[trunk][1]:
            if shape[0] in index:
                for cell in cells(shape, 0):
                    index[shape[0]].setdefault(cell, []).append((trunk, shape))
    closer = []
    closest = {}
    counts = {layer: 0 for layer in METALS}
    for name in measured:
        for shape in layout.nets[name][1]:
            layer = shape[0]
            if layer not in index:
                continue
            counts[layer] += 1
            grid = index[layer]
            seen = set()
            for cell in cells(shape, window):
                for trunk, other in grid.get(cell, ()):
                    if id(other) in seen:
                        continue
                    seen.add(id(other))
                    distance, run, x, y = gap(shape, other)
                    if distance > window:
                        continue
                    pair = (layer, distance, run, x, y, name, trunk, shape, other, limit(other))
                    if distance < pair[9]:
                        closer.append(pair)
                    key = (layer, other[7])
                    if key not in closest or distance < closest[key][1]:
                        closest[key] = pair
    return closer, closest, counts


def um(value, units):
    return f"{value / units:.3f}"


def describe(pair, units):
    layer, distance, run, x, y, name, trunk, shape, other, limit = pair
    run_text = "none (corner)" if run is None else f"{um(run, units)} um"
    return (f"{layer} {um(distance, units)} um from {name} to {trunk}, {other[7] or 'layer'} spacing "
            f"{um(limit, units)} um, "
            f"parallel run {run_text}, at ({um(x, units)}, {um(y, units)}) um, "
            f"{shape[5]} of line {shape[6]} and {other[5]} of line {other[6]}")


def main():
    parser = argparse.ArgumentParser(description="Measure the wires of listed nets against the wires of the "
                                                 "nets that carry a non-default rule, by that rule's spacing.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--rule", default="CTS_NDR_0", help="non-default rule of the trunk nets")
    chosen = parser.add_mutually_exclusive_group(required=True)
    chosen.add_argument("--nets", action="append", metavar="FILE", help="file of the nets to measure, one a line")
    chosen.add_argument("--others", metavar="FILE",
                        help="measure every net without the rule but those that the file lists")
    parser.add_argument("--window-um", type=float, default=1.0, help="reach of the closest approach")
    arguments = parser.parse_args()
    started = time.time()

    try:
        # Read the lists, the technology and the layout
        listed = []
        for path in arguments.nets or []:
            listed.extend(name for name in read_names(path) if name not in listed)
        left_out = set(read_names(arguments.others)) if arguments.others else set()
        tech = Tech(arguments.lef)
        progress(f"read {arguments.lef}: {len(tech.routing())} routing layers, {len(tech.vias)} vias")

        def wanted(name, rule):
            if rule == arguments.rule or name in listed:
                return True
            return bool(arguments.others) and name not in left_out

        layout = Layout(arguments.layout, tech, wanted)
        units = layout.units
        progress(f"read {arguments.layout}: {len(layout.named)} nets, {len(layout.vias)} vias, "
                 f"rules {', '.join(sorted(layout.rules)) or 'none'}, in {time.time() - started:.1f} s")

        # Take the rule's spacing on every metal layer
        if arguments.rule not in layout.rules:
            raise CheckError(f"{arguments.layout} holds no rule {arguments.rule}")
        rule = layout.rules[arguments.rule]
        missing = [layer for layer in METALS if "SPACING" not in rule.get(layer, {})]
        if missing:
            raise CheckError(f"rule {arguments.rule} sets no spacing on {', '.join(missing)}")
        spacing = {layer: rule[layer]["SPACING"] for layer in METALS}
        standard = {layer: round(tech.layers[layer]["spacing"] * units, 6) for layer in METALS}
        progress(f"rule {arguments.rule}, spacing against the layer's own: " + ", ".join(
            f"{layer} {um(spacing[layer], units)} ({um(standard[layer], units)})" for layer in METALS) + " um")

        # Find the trunks and the measured nets
        trunks = sorted(name for name, (net_rule, _) in layout.nets.items() if net_rule == arguments.rule)
        if not trunks:
            raise CheckError(f"no net of {arguments.layout} carries {arguments.rule}")
        progress(f"{len(trunks)} trunk nets carry {arguments.rule}: {' '.join(trunks)}")
        not_found = [name for name in listed if name not in layout.named]
        if not_found:
            raise CheckError(f"listed nets not in {arguments.layout}: {' '.join(not_found)}")
        both = [name for name in listed if name in trunks]
        if both:
            raise CheckError(f"listed nets carry {arguments.rule} themselves: {' '.join(both)}")
        if arguments.nets:
            measured = listed
        else:
            measured = sorted(name for name, (net_rule, _) in layout.nets.items() if net_rule != arguments.rule)
        unwired = [name for name in measured if not layout.nets[name][1]]
        measured = [name for name in measured if layout.nets[name][1]]
        if not measured:
            raise CheckError("no measured net carries wiring")
        source = ", ".join(arguments.nets) if arguments.nets else f"every net but {arguments.others}"
        progress(f"{len(measured)} measured nets with wiring ({source})")
        if unwired:
            progress(f"listed nets without wiring, nothing to measure: {' '.join(unwired)}")
        for line in METHOD.splitlines():
            progress(line)

        # Measure every pair of shapes on each layer
        def limit(shape):
            values = layout.rules[shape[7]].get(shape[0], {}) if shape[7] else {}
            return values.get("SPACING", standard[shape[0]])

        window = arguments.window_um * units
        closer, closest, counts = measure(layout, measured, trunks, limit, window)
        trunk_shapes = [shape for name in trunks for shape in layout.nets[name][1]]
    except CheckError as error:
        progress(f"FAIL {error}")
        return 1

    # Report each layer, then every pair closer than its spacing
    progress(f"closest approach on each layer, within {arguments.window_um:g} um:")
    for layer in METALS:
        for governing, kind in ((arguments.rule, "trunk"), (None, "taper")):
            total = sum(1 for shape in trunk_shapes if shape[0] == layer and shape[7] == governing)
            shapes = f"{counts[layer]} measured and {total} {kind} shapes"
            if (layer, governing) in closest:
                progress(f"  {describe(closest[layer, governing], units)}; {shapes}")
            elif governing or total:
                progress(f"  {layer} no {kind} shape within {arguments.window_um:g} um; {shapes}")
    closer.sort(key=lambda pair: (METALS.index(pair[0]), pair[1], pair[5], pair[6], pair[3], pair[4]))
    for pair in closer:
        progress(f"closer than the rule: {describe(pair, units)}")
    pairs = sorted({(pair[0], pair[5], pair[6]) for pair in closer})
    for layer, name, trunk in pairs:
        worst = min(pair[1] for pair in closer if pair[:1] == (layer,) and pair[5:7] == (name, trunk))
        count = sum(1 for pair in closer if pair[0] == layer and pair[5:7] == (name, trunk))
        progress(f"net pair closer than the rule: {layer} {name} to {trunk}, {count} shape pairs, "
                 f"{um(worst, units)} um at the least")
    progress(f"done in {time.time() - started:.1f} s")
    if closer:
        progress(f"FAIL {len(closer)} shape pairs of {len(pairs)} net pairs are closer than the rule")
        return 1
    progress(f"PASS no shape of the {len(measured)} measured nets is closer to a trunk than the rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
