#!/usr/bin/env python3
"""Wiring comparison of two DEFs"""

import argparse
import sys
from pathlib import Path

from splice_def import Def, DefError, read_names


def progress(message):
    print(f"compare_wiring: {message}", flush=True)


def difference(old, new):
    """The parts of two NETS entries that differ, in words."""
    parts = []
    if old.connections != new.connections:
        parts.append("connections")
    if old.attributes != new.attributes:
        parts.append("attributes")
    if old.wiring != new.wiring:
        parts.append("routing")
    return " and ".join(parts) or "layout of the text"


def compare_entries(before, after, names, kind):
    """Compare the entries of the named nets, whitespace aside; return how many differ."""
    differ = 0
    for name in names:
        old = before.nets.get(name)
        new = after.nets.get(name)
        if old is None or new is None:
            side = "before" if old is None else "after"
            progress(f"{kind} net {name} is missing from the NETS section {side}")
            differ += 1
        elif old.normal() != new.normal():
            progress(f"{kind} net {name} differs in {difference(old, new)}")
            differ += 1
    return differ


def count_changed(before, after, arguments, excepted):
    """Count the nets whose entries differ and check the rest of the files."""
    changed = []
    for name in before.order:
        if name in excepted:
            continue
        new = after.nets.get(name)
        if new is None or before.nets[name].normal() != new.normal():
            changed.append(name)
    added = [name for name in after.order if name not in before.nets and name not in excepted]
    changed.extend(added)
    progress(f"{len(changed)} of {len(before.nets)} nets differ, {len(added)} of them only after")
    if arguments.list:
        Path(arguments.list).write_text("".join(f"{name}\n" for name in changed), encoding="latin-1")
        progress(f"names in {arguments.list}")

    # Compare the rest of the files byte for byte
    same_outside = before.outside_nets() == after.outside_nets()
    progress(f"outside the NETS section the files are {'the same' if same_outside else 'different'}")
    unchanged = [name for name in before.order if name not in set(changed)]
    same_bytes = all(before.nets[name].raw == after.nets[name].raw for name in unchanged)
    same_order = [name for name in after.order if name in before.nets and name not in set(changed)] == unchanged
    progress(f"the other entries are {'the same' if same_bytes else 'not the same'} byte for byte, "
             f"{'and' if same_order else 'but not'} in the same order")
    if not arguments.nets:
        return 0

    # Check that no net but the listed ones differs
    # A listed net may come back wire for wire as it was, which a short net
    # rerouted alone often does.
    listed = [name for name in read_names(arguments.nets) if name not in excepted]
    unexpected = [name for name in changed if name not in set(listed)]
    missing = [name for name in listed if name not in after.nets]
    for name in unexpected:
        progress(f"net {name} differs and is not listed in {arguments.nets}")
    for name in missing:
        progress(f"listed net {name} is not in the DEF after")
    # The sections outside NETS are judged by the layout's own checks, since a
    # writer may reorder a group's members or recount the nets
    if not same_outside:
        progress("note: the sections outside NETS differ, which this comparison does not judge")
    if unexpected or missing or not (same_bytes and same_order):
        progress(f"FAIL the files differ in more than the {len(listed)} listed nets")
        return 1
    same = len(listed) - len(changed)
    progress(f"the files differ in listed nets alone: {len(changed)} of {len(listed)} differ, {same} as they were")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the NETS entries of two DEFs, whitespace aside.")
    parser.add_argument("--before", required=True, help="DEF before the change")
    parser.add_argument("--after", required=True, help="DEF after the change")
    chosen = parser.add_mutually_exclusive_group()
    chosen.add_argument("--clock", action="store_true", help="compare every net that the first DEF marks USE CLOCK")
    chosen.add_argument("--nets", help="file of the nets to compare, one a line; with --count-changed, "
                                       "the only nets that may differ")
    parser.add_argument("--except", dest="excepted", metavar="FILE", help="file of nets left out of every comparison")
    parser.add_argument("--count-changed", action="store_true", help="count the nets whose entries differ")
    parser.add_argument("--list", metavar="FILE", help="file to get the names of the nets that differ")
    arguments = parser.parse_args()
    if arguments.count_changed == arguments.clock and not arguments.nets:
        parser.error("give --clock, --nets FILE or --count-changed")
    if arguments.count_changed and arguments.clock:
        parser.error("--count-changed counts all nets and takes no --clock")

    try:
        excepted = set(read_names(arguments.excepted)) if arguments.excepted else set()
        before = Def(arguments.before)
        progress(f"read {arguments.before}: {len(before.nets)} nets")
        after = Def(arguments.after)
        progress(f"read {arguments.after}: {len(after.nets)} nets")
        for name in sorted(excepted - set(before.nets) - set(after.nets)):
            progress(f"net {name} of {arguments.excepted} is in neither DEF")
        if excepted:
            progress(f"{len(excepted)} nets left out, as {arguments.excepted} lists")
        if arguments.count_changed:
            return count_changed(before, after, arguments, excepted)
    except DefError as error:
        progress(f"FAIL {error}")
        return 1

    # Compare the clock nets, which both DEFs must mark alike
    if arguments.clock:
        clocks = [name for name in before.order if before.nets[name].is_clock() and name not in excepted]
        marked_after = {name for name in after.order if after.nets[name].is_clock() and name not in excepted}
        differ = compare_entries(before, after, clocks, "clock")
        for name in sorted(marked_after - set(clocks)):
            progress(f"net {name} is a clock net only after")
            differ += 1
        for name in clocks:
            if name in after.nets and name not in marked_after:
                progress(f"clock net {name} is no clock net after")
        progress(f"{len(clocks)} clock nets, {differ} differ")
        return 0 if clocks and differ == 0 else 1

    # Compare the listed nets
    try:
        names = [name for name in read_names(arguments.nets) if name not in excepted]
    except DefError as error:
        progress(f"FAIL {error}")
        return 1
    differ = compare_entries(before, after, names, "listed")
    progress(f"{len(names)} listed nets, {differ} differ")
    return 0 if names and differ == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
