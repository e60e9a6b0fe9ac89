#!/usr/bin/env python3
"""Splice of routed nets into a DEF"""

import argparse
import os
import re
import sys
from pathlib import Path

TOKEN = re.compile(rb'"(?:[^"\\]|\\.)*"|\S+')
WIRING = {b"ROUTED", b"FIXED", b"COVER", b"NOSHIELD"}
ATTRIBUTES = {b"USE", b"NONDEFAULTRULE", b"SOURCE", b"WEIGHT", b"PROPERTY", b"ORIGINAL", b"PATTERN",
              b"ESTCAP", b"XTALK", b"FREQUENCY", b"SHIELDNET", b"FIXEDBUMP"}

# Spell out regular wiring: points, vias after points, patches and virtual points
POINT = rb"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
VIA = rb"(?:MASK \d+ )?(?!(?:NEW|MASK|RECT|VIRTUAL)\b)[^\s()]+(?: (?:N|S|E|W|FN|FS|FE|FW))?"
PATCH = rb"(?:MASK \d+ )?RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)"
VIRTUAL = rb"VIRTUAL \( (?:-?\d+|\*) (?:-?\d+|\*) \)"
STEP = rb"(?: (?:MASK \d+ )?" + POINT + rb"(?: " + VIA + rb")?| " + PATCH + rb"| " + VIRTUAL + rb")"
PATH = (rb"[^\s()]+(?: TAPER| TAPERRULE [^\s()]+)?(?: STYLE \d+)? (?:MASK \d+ )?" + POINT
        + rb"(?: " + VIA + rb")?" + STEP + rb"*")
STATEMENT = re.compile(rb"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) " + PATH + rb"(?: NEW " + PATH + rb")*")


class DefError(Exception):
    pass


def progress(message):
    print(f"splice_def: {message}", flush=True)


class Entry:
    """One entry of a DEF section: its name, tokens and place in the file."""

    def __init__(self, tokens, first, last, raw):
        self.tokens = tokens
        self.name = tokens[1].decode("latin-1")
        self.first = first
        self.last = last
        self.raw = raw
        self.connections = []
        self.attributes = []
        self.wiring = []

    def normal(self):
        return b" ".join(self.tokens)

    def is_clock(self):
        return [b"+", b"USE", b"CLOCK"] in self.attributes

    def is_routed(self):
        return any(statement[1] in {b"ROUTED", b"FIXED", b"COVER"} and len(statement) > 2
                   for statement in self.wiring)


def tokenize(line):
    return TOKEN.findall(line) if b'"' in line else line.split()


def read_entries(lines, start, end, path, section):
    """Entries of the section between lines start and end, which must hold nothing else."""
    entries = []
    index = start
    while index < end:
        tokens = tokenize(lines[index])
        if not tokens or tokens[0] != b"-":
            raise DefError(f"{path} line {index + 1}: not an entry of {section}: {lines[index].strip()[:80]!r}")
        # Gather the lines up to the closing ';'
        first = index
        collected = []
        while True:
            collected.extend(tokens)
            index += 1
            if tokens and tokens[-1] == b";":
                break
            if index >= end:
                raise DefError(f"{path} line {first + 1}: entry of {section} has no closing ';' before its END")
            tokens = tokenize(lines[index])
        if b";" in collected[:-1]:
            raise DefError(f"{path} line {first + 1}: more than one statement in an entry of {section}")
        if len(collected) < 3:
            raise DefError(f"{path} line {first + 1}: entry of {section} without a name")
        entries.append(Entry(collected, first, index, b"".join(lines[first:index])))
    return entries


def split_net(entry, path):
    """Split a NETS entry into connections, attributes and wiring statements."""
    # Check that each further line starts a connection, a statement or a path
    for number, line in enumerate(entry.raw.splitlines()[1:], entry.first + 2):
        if tokenize(line)[:1] not in ([b"("], [b"+"], [b"NEW"]):
            raise DefError(f"{path} line {number}: net {entry.name}: line not read: {line.strip()[:80]!r}")

    # Read the connections, then the statements
    tokens = entry.tokens[:-1]
    position = 2
    while position < len(tokens) and tokens[position] == b"(":
        try:
            close = tokens.index(b")", position)
        except ValueError:
            raise DefError(f"{path} line {entry.first + 1}: net {entry.name}: connection without ')'") from None
        inner = tokens[position + 1:close]
        if len(inner) not in (2, 4) or (len(inner) == 4 and inner[2:] != [b"+", b"SYNTHESIZED"]):
            raise DefError(f"{path} line {entry.first + 1}: net {entry.name}: connection not read: "
                           f"{b' '.join(inner).decode('latin-1')}")
        entry.connections.append((inner[0].decode("latin-1"), inner[1].decode("latin-1")))
        position = close + 1
    while position < len(tokens):
        if tokens[position] != b"+" or position + 1 >= len(tokens):
            raise DefError(f"{path} line {entry.first + 1}: net {entry.name}: token not read: "
                           f"{tokens[position].decode('latin-1')}")
        try:
            following = tokens.index(b"+", position + 2)
        except ValueError:
            following = len(tokens)
        statement = tokens[position:following]
        if statement[1] in WIRING:
            if not STATEMENT.fullmatch(b" ".join(statement)):
                raise DefError(f"{path} line {entry.first + 1}: net {entry.name}: wiring not read: "
                               f"{b' '.join(statement[:12]).decode('latin-1')} ...")
            entry.wiring.append(statement)
        elif statement[1] in ATTRIBUTES:
            entry.attributes.append(statement)
        else:
            raise DefError(f"{path} line {entry.first + 1}: net {entry.name}: statement not read: "
                           f"{b' '.join(statement[:4]).decode('latin-1')}")
        position = following
    entry.connections.sort()


def read_section(lines, heads, path, keyword):
    """Header line, END line and entries of a section, or None where the DEF has none.
    Section keywords stand at the start of a line, as heads lists them."""
    header = re.compile(keyword + rb"\s+(\d+)\s*;\s*$")
    found = [index for index in heads if header.match(lines[index])]
    if not found:
        return None
    if len(found) > 1:
        raise DefError(f"{path}: {len(found)} {keyword.decode()} sections")
    start = found[0]
    closing = re.compile(rb"END\s+" + keyword + rb"\s*$")
    ends = [index for index in heads if index > start and closing.match(lines[index])]
    if not ends:
        raise DefError(f"{path}: no END {keyword.decode()}")
    end = ends[0]
    entries = read_entries(lines, start + 1, end, path, keyword.decode())
    count = int(header.match(lines[start]).group(1))
    if count != len(entries):
        raise DefError(f"{path}: {keyword.decode()} says {count} entries and holds {len(entries)}")
    return start, end, entries


class Def:
    """The lines of a DEF, its NETS entries by name and its own vias."""

    def __init__(self, path):
        self.path = path
        try:
            data = Path(path).read_bytes()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error}") from None

        # Read the design's name and units
        self.lines = data.splitlines(keepends=True)
        heads = [index for index, line in enumerate(self.lines) if line[:1].isalpha()]
        units = [self.lines[index] for index in heads if self.lines[index].startswith(b"UNITS ")]
        designs = [self.lines[index] for index in heads if self.lines[index].startswith(b"DESIGN ")]
        if len(units) != 1 or len(designs) != 1:
            raise DefError(f"{path}: no single DESIGN and UNITS line, so not a DEF")
        self.units = units[0].strip()
        self.design = designs[0].strip()

        # Read the NETS entries
        nets = read_section(self.lines, heads, path, rb"NETS")
        if nets is None:
            raise DefError(f"{path}: no NETS section")
        self.nets_start, self.nets_end, entries = nets
        self.nets = {}
        for entry in entries:
            split_net(entry, path)
            if entry.name in self.nets:
                raise DefError(f"{path} line {entry.first + 1}: net {entry.name} a second time")
            self.nets[entry.name] = entry
        self.order = [entry.name for entry in entries]

        # Read the vias that the DEF defines itself
        vias = read_section(self.lines, heads, path, rb"VIAS")
        self.vias = {} if vias is None else {entry.name: entry.normal() for entry in vias[2]}

    def outside_nets(self):
        return self.lines[:self.nets_start + 1], self.lines[self.nets_end:]


def read_names(path):
    """Net names of a list file, one a line, without blank and '#' lines."""
    try:
        text = Path(path).read_text(encoding="latin-1")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}") from None
    names = []
    for line in text.splitlines():
        name = line.strip()
        if name and not name.startswith("#") and name not in names:
            names.append(name)
    return names


def wiring_tokens(entry):
    return {token for statement in entry.wiring for token in statement}


def main():
    parser = argparse.ArgumentParser(description="Replace the NETS entries of listed nets in a DEF by those of a routed DEF.")
    parser.add_argument("--base", required=True, help="DEF whose every other line is kept")
    parser.add_argument("--routed", required=True, help="DEF that holds the new wiring of the listed nets")
    parser.add_argument("--nets", required=True, help="file of net names, one a line, as the DEF names them")
    parser.add_argument("--out", required=True, help="DEF to write")
    arguments = parser.parse_args()

    try:
        names = read_names(arguments.nets)
        if not names:
            raise DefError(f"{arguments.nets} lists no net")
        progress(f"{len(names)} nets listed in {arguments.nets}")
        base = Def(arguments.base)
        progress(f"read {arguments.base}: {len(base.nets)} nets")
        routed = Def(arguments.routed)
        progress(f"read {arguments.routed}: {len(routed.nets)} nets")
    except DefError as error:
        progress(f"FAIL {error}")
        return 1

    # Check that both DEFs are of one design and scale
    problems = []
    if base.design != routed.design or base.units != routed.units:
        problems.append(f"the DEFs differ in design or units: {base.design.decode()} {base.units.decode()} "
                        f"against {routed.design.decode()} {routed.units.decode()}")

    # Check each listed net in both DEFs
    for name in names:
        old = base.nets.get(name)
        new = routed.nets.get(name)
        if old is None or new is None:
            missing = " and ".join(path for path, entry in ((arguments.base, old), (arguments.routed, new)) if entry is None)
            problems.append(f"net {name} is not in the NETS section of {missing}")
            continue
        if not new.is_routed():
            problems.append(f"net {name} has no routing in {arguments.routed}")
        if old.connections != new.connections:
            only_old = sorted(set(old.connections) - set(new.connections))
            only_new = sorted(set(new.connections) - set(old.connections))
            problems.append(f"net {name} connects otherwise: only in base {only_old}, only in routed {only_new}")
        if old.attributes != new.attributes:
            problems.append(f"net {name} has other attributes: "
                            f"{[b' '.join(item).decode('latin-1') for item in old.attributes]} in base, "
                            f"{[b' '.join(item).decode('latin-1') for item in new.attributes]} in routed")

    # Check the vias that the new wiring takes from the routed DEF's own VIAS
    # A via that the base DEF does not define alike would change its meaning
    # or be unknown there.
    for name in names:
        new = routed.nets.get(name)
        if new is None:
            continue
        for via in sorted(token.decode("latin-1") for token in wiring_tokens(new)
                          if token.decode("latin-1") in routed.vias):
            if base.vias.get(via) != routed.vias[via]:
                problems.append(f"net {name} uses via {via}, which {arguments.base} does not define alike")

    if problems:
        for problem in problems:
            progress(f"FAIL {problem}")
        progress(f"FAIL {len(problems)} problems, nothing written")
        return 1

    # Replace the listed entries, every other line as it was
    replaced = {base.nets[name].first: base.nets[name] for name in names}
    pieces = []
    index = 0
    while index < len(base.lines):
        entry = replaced.get(index)
        if entry is None:
            pieces.append(base.lines[index])
            index += 1
            continue
        new = routed.nets[entry.name]
        pieces.append(new.raw)
        progress(f"net {entry.name}: {len(entry.connections)} connections agree, "
                 f"{entry.last - entry.first} lines replaced by {new.last - new.first}")
        index = entry.last

    # Write the spliced DEF
    out = Path(arguments.out)
    temporary = out.with_name(out.name + ".partial")
    try:
        temporary.write_bytes(b"".join(pieces))
        os.replace(temporary, out)
    except OSError as error:
        progress(f"FAIL cannot write {out}: {error}")
        return 1
    kept = len(base.nets) - len(names)
    progress(f"{len(names)} nets spliced from {arguments.routed}, {kept} other nets and every other line "
             f"as in {arguments.base}, wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
