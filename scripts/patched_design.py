#!/usr/bin/env python3
"""Design description of a patched copy"""

import argparse
import json
import sys
from pathlib import Path


def progress(message):
    print(f"patched_design: {message}", flush=True)


def rebase(path, copy, moved):
    """The path inside the copy where the copy holds it, else the path as it was."""
    if not isinstance(path, str) or Path(path).is_absolute():
        return path
    inside = copy / path
    if inside.exists():
        moved.append(path)
        return str(inside)
    return path


def main():
    parser = argparse.ArgumentParser(description="Write design.json of a patched copy with paths from the project's root.")
    parser.add_argument("copy", type=Path, help="folder of the copy, relative to the project's root")
    parser.add_argument("--out", type=Path, required=True, help="design description to write")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="define of the bench build, which a bench file must read")
    parser.add_argument("--period-ns", type=float, metavar="NS",
                        help="period of the first clock, which sign-off passes to every bench run")
    parser.add_argument("--sdc", action="append", default=[], metavar="FILE",
                        help="constraints of the flow, in place of the copy's")
    arguments = parser.parse_args()

    source = arguments.copy / "design.json"
    try:
        design = json.loads(source.read_text())
    except (OSError, json.JSONDecodeError) as error:
        progress(f"cannot read {source}: {error}")
        return 1
    bench = design.get("bench") or {}
    if not design.get("files") or not bench.get("files"):
        progress(f"{source} names no RTL or no bench files")
        return 1

    # Point the sources, bench, cases and model into the copy
    # Spec, flow settings and constraints are not copied, so they stay at the root.
    moved = []
    design["files"] = [rebase(path, arguments.copy, moved) for path in design["files"]]
    design["inc"] = [rebase(path, arguments.copy, moved) for path in design.get("inc") or []]
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [rebase(path, arguments.copy, moved) for path in bench[key] or []]
    if design.get("model"):
        design["model"] = rebase(design["model"], arguments.copy, moved)
    kept = [path for path in design["files"] + bench["files"] if not path.startswith(str(arguments.copy) + "/")]
    if kept:
        progress(f"{len(kept)} RTL or bench files are not in {arguments.copy}, such as {kept[0]}")
        return 1

    # Add the defines, each of which the bench must read
    for define in arguments.define:
        name = define.split("=", 1)[0]
        readers = [path for path in bench["files"] if Path(path).is_file() and f"`{name}" in Path(path).read_text()]
        if not readers:
            progress(f"no bench file reads `{name}, so the define {define} would change nothing")
            return 1
        bench["defines"] = list(bench.get("defines") or []) + [define]
        progress(f"define {define}, read by {' '.join(readers)}")

    # Set the sample clock of a speed grade
    if arguments.period_ns is not None:
        clocks = design.get("clocks") or []
        if not clocks:
            progress(f"{source} names no clock")
            return 1
        clocks[0]["period_ns"] = arguments.period_ns
        clocks[0]["target_ns"] = arguments.period_ns
        progress(f"clock {clocks[0].get('port')} at {arguments.period_ns} ns")

    # Name the flow's constraints of a speed grade
    if arguments.sdc:
        missing = [path for path in arguments.sdc if not Path(path).is_file()]
        if missing:
            progress(f"no constraints {missing[0]}")
            return 1
        design.setdefault("flow", {})["sdc"] = arguments.sdc
        progress(f"flow constraints {' '.join(arguments.sdc)}")

    design = {"generator": f"scripts/patched_design.py from {source}", **design}
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(json.dumps(design, indent=1) + "\n")
    progress(f"{len(moved)} paths into {arguments.copy}, {len(bench.get('plusargs') or [])} runs, wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
