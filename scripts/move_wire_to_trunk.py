#!/usr/bin/env python3
# Copy of a DEF with one wire beside a clock trunk

import argparse
import re
import sys
from pathlib import Path

from check_trunk_spacing import CheckError, Layout, Tech, read_names, um

SEGMENT = re.compile(r"^(\s*(?:NEW|\+ ROUTED) (\S+) )\( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)(.*)$")


def progress(message):
    print(f"move_wire_to_trunk: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a routed DEF in which the longest segment of "
                                                 "the listed nets on one layer runs beside a trunk wire at the "
                                                 "layer's own spacing.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--nets", required=True, help="file of the nets whose segment may move, one a line")
    parser.add_argument("--rule", default="CTS_NDR_0", help="non-default rule of the trunk nets")
    parser.add_argument("--layer", default="M4", help="layer of the moved segment")
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--expect", required=True, help="file to get the text that the check must print")
    arguments = parser.parse_args()

    try:
        listed = set(read_names(arguments.nets))
        tech = Tech(arguments.lef)
        layout = Layout(arguments.layout, tech, lambda name, rule: rule == arguments.rule or name in listed)
        lines = Path(arguments.layout).read_text(encoding="latin-1").splitlines(keepends=True)
    except (CheckError, OSError) as error:
        progress(f"FAIL {error}")
        return 1
    layer = arguments.layer
    units = layout.units
    standard = round(tech.layers[layer]["spacing"] * units)
    width = round(tech.layers[layer]["width"] * units)
    rule_spacing = layout.rules[arguments.rule][layer]["SPACING"]

    # Pick the longest straight segment of a listed net on the layer
    segments = []
    for name in sorted(listed & set(layout.nets)):
        for shape in layout.nets[name][1]:
            if shape[0] != layer or shape[5] != "wire":
                continue
            match = SEGMENT.match(lines[shape[6] - 1])
            if match and match.group(2) == layer and "*" in match.group(5, 6):
                horizontal = match.group(6) == "*"
                start, end = (match.group(3), match.group(5)) if horizontal else (match.group(4), match.group(6))
                segments.append((abs(int(end) - int(start)), horizontal, name, shape[6], match))
    if not segments:
        progress(f"FAIL no straight {layer} segment of a net of {arguments.nets}")
        return 1
    length, horizontal, name, lineno, match = max(segments, key=lambda item: (item[0], item[2]))

    # Pick the longest trunk wire in the same direction, under the rule
    trunks = []
    for trunk, (rule, shapes) in layout.nets.items():
        if rule != arguments.rule:
            continue
        for shape in shapes:
            if shape[0] == layer and shape[5] == "wire" and shape[7] == arguments.rule:
                run = shape[3] - shape[1] if horizontal else shape[4] - shape[2]
                across = shape[4] - shape[2] if horizontal else shape[3] - shape[1]
                if run > across:
                    trunks.append((run, trunk, shape))
    if not trunks:
        progress(f"FAIL no {arguments.rule} trunk wire on {layer} in the segment's direction")
        return 1
    _, trunk, other = max(trunks, key=lambda item: (item[0], item[1]))

    # Place the segment one layer spacing beyond the trunk wire's edge, within its run
    half = width // 2
    if horizontal:
        across = other[4] + standard + half
        first = other[1] + half
        last = min(other[3], other[1] + length + width) - half
        text = f"( {first:.0f} {across:.0f} ) ( {last:.0f} * )"
    else:
        across = other[3] + standard + half
        first = other[2] + half
        last = min(other[4], other[2] + length + width) - half
        text = f"( {across:.0f} {first:.0f} ) ( * {last:.0f} )"
    run = last - first + width
    lines[lineno - 1] = f"{match.group(1)}{text}{match.group(7)}\n"
    try:
        Path(arguments.out).write_text("".join(lines), encoding="latin-1")
        expected = (f"closer than the rule: {layer} {um(standard, units)} um from {name} to {trunk}, "
                    f"{arguments.rule} spacing {um(rule_spacing, units)} um, parallel run {um(run, units)} um")
        Path(arguments.expect).write_text(expected + "\n", encoding="latin-1")
    except OSError as error:
        progress(f"FAIL {error}")
        return 1
    progress(f"{name}: {layer} segment of line {lineno} moved to {text}, "
             f"{um(standard, units)} um beside {trunk}'s wire of line {other[6]} for {um(run, units)} um")
    progress(f"wrote {arguments.out}, and the check must print '{expected}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
