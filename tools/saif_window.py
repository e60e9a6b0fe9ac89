#!/usr/bin/env python3
# SAIF of one window from the simulator's traces
import argparse
import re
import sys
from datetime import datetime, timezone

NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)\s*$")


def fail(message):
    print(f"saif_window: {message}", flush=True)
    sys.exit(1)


def read_trace(path, scope):
    """Return the duration in ps and {(instance path, net): (T1, TC)} below scope."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    duration = None
    nets = {}
    stack = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        header = re.match(r"^\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)\b\s*(.*?)\)?$", text)
        if header and not stack:
            key, value = header.groups()
            if key == "TIMESCALE" and value != "1ps":
                fail(f"{path}:{number}: timescale {value}, 1ps expected")
            if key == "DURATION":
                duration = int(value)
            continue
        if text.startswith("(INSTANCE "):
            stack.append(text.split(None, 1)[1])
        elif text == "(NET":
            stack.append(None)
        elif text == ")":
            if stack:
                stack.pop()
        else:
            found = NET.match(line)
            if not found or not stack or stack[-1] is not None:
                fail(f"{path}:{number}: unparsed line: {text[:100]}")
            instance = "/".join(name for name in stack if name is not None)
            if instance == scope or instance.startswith(scope + "/"):
                name, _, high, toggles = found.groups()
                nets[(instance, name)] = (int(high), int(toggles))
    if duration is None:
        fail(f"{path}: no DURATION")
    if stack:
        fail(f"{path}: unbalanced parentheses")
    return duration, nets


def main():
    parser = argparse.ArgumentParser(description="Write the SAIF of one window from a window trace and a start trace.")
    parser.add_argument("--window", required=True, help="trace opened at the window's start and closed at its end")
    parser.add_argument("--start", required=True, help="trace of the window's first picosecond")
    parser.add_argument("--from-ns", required=True, type=float)
    parser.add_argument("--to-ns", required=True, type=float)
    parser.add_argument("--scope", required=True, help="instance path of the nets, with / between names")
    parser.add_argument("--note", default="", help="comment line for the output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    from_ps = round(args.from_ns * 1000)
    to_ps = round(args.to_ns * 1000)
    if to_ps <= from_ps:
        fail(f"window {args.from_ns} to {args.to_ns} ns does not rise")

    # Read both traces
    window_duration, window = read_trace(args.window, args.scope)
    start_duration, start = read_trace(args.start, args.scope)
    print(f"saif_window: {len(window)} nets below {args.scope} in {args.window}", flush=True)
    if not window:
        fail(f"{args.window} holds no net below {args.scope}")
    if window_duration != to_ps:
        fail(f"{args.window} ends at {window_duration} ps, not at {to_ps} ps")
    if start_duration != from_ps + 1:
        fail(f"{args.start} ends at {start_duration} ps, not at {from_ps + 1} ps")
    if set(window) != set(start):
        fail(f"{args.window} and {args.start} hold different nets")

    # Take the opening transition off every bit that starts high
    length = to_ps - from_ps
    counts = {}
    high_at_start = 0
    for key, (high, toggles) in window.items():
        start_high, start_toggles = start[key]
        initial = 1 if start_high else 0
        if start_high not in (0, 1) or start_toggles != initial:
            fail(f"{key[0]}/{key[1]} changes within 1 ps of the window's start")
        if high > length or toggles < initial:
            fail(f"{key[0]}/{key[1]}: T1 {high} ps or TC {toggles} out of range for the window")
        counts[key] = (length - high, high, toggles - initial)
        high_at_start += initial

    # Write the nets by instance
    by_instance = {}
    for (instance, name), values in counts.items():
        by_instance.setdefault(instance, []).append((name, values))
    lines = []
    if args.note:
        lines.append(f"// {args.note}")
    lines += ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")',
              f'(DATE "{datetime.now(timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")}")',
              '(PROGRAM_NAME "tools/saif_window.py")', "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {length})"]
    opened = []
    for instance in sorted(by_instance):
        names = instance.split("/")
        while opened and opened != names[:len(opened)]:
            opened.pop()
            lines.append(" " * len(opened) + ")")
        while len(opened) < len(names):
            lines.append(" " * len(opened) + f"(INSTANCE {names[len(opened)]}")
            opened.append(names[len(opened)])
        indent = " " * len(opened)
        lines.append(indent + "(NET")
        for name, (low, high, toggles) in sorted(by_instance[instance]):
            lines.append(f"{indent} ({name} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))")
        lines.append(indent + ")")
    while opened:
        opened.pop()
        lines.append(" " * len(opened) + ")")
    lines.append(")")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total = sum(values[2] for values in counts.values())
    print(f"saif_window: wrote {args.out}, {len(counts)} nets, {length} ps, {total} transitions, "
          f"{high_at_start} nets high at the start", flush=True)


if __name__ == "__main__":
    main()
