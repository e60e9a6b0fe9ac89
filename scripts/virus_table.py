#!/usr/bin/env python3
# Virus candidate table
import argparse
import json
import sys
from pathlib import Path


def fail(message):
    print(f"virus_table: FAIL {message}", flush=True)
    sys.exit(1)


def read_units(path):
    if not path.is_file():
        fail(f"no {path}")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("table\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            table, name, part, figure, value = fields
            try:
                figures[(table, name, part, figure)] = float(value)
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    return figures


def need(figures, key, where):
    if key not in figures:
        fail(f"{where} has no {' '.join(part for part in key if part)}")
    return figures[key]


def check_status(report, name, where):
    checks = report.get("checks")
    if isinstance(checks, dict):
        entry = checks.get(name)
    else:
        entry = next((check for check in checks or [] if check.get("name") == name), None)
    if entry is None:
        fail(f"{where} ran no {name} check")
    return entry.get("status", entry.get("verdict", "?")) if isinstance(entry, dict) else str(entry)


def main():
    parser = argparse.ArgumentParser(description="Table of the virus candidates' power runs")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--revisions", nargs="+", required=True)
    parser.add_argument("--stimuli", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="path without suffix of the .tsv and .rst tables")
    args = parser.parse_args()

    # Read every run
    rows = []
    for revision in args.revisions:
        for stimulus in args.stimuli:
            where = Path(args.folder) / revision / stimulus
            report_path = where / "run/report.json"
            if not report_path.is_file():
                fail(f"no {report_path}")
            report = json.loads(report_path.read_text())
            figures = report.get("figures", {})
            for key in ("power_mw", "macro_power_mw", "ir_drop_pct", "workload_ns"):
                if key not in figures:
                    fail(f"{report_path} has no figure {key}")
            power_status = check_status(report, "power", report_path)
            ir_status = check_status(report, "ir", report_path)
            units = read_units(where / "units/unit_power.tsv")
            array = need(units, ("power", "array", "", "total_mw"), where)
            accumulators = need(units, ("activity", "lag accumulators", "accumulator", "toggles_per_cycle"), where)
            terms = need(units, ("activity", "lag accumulators", "term", "toggles_per_cycle"), where)
            logic = figures["power_mw"] - figures["macro_power_mw"]
            rows.append((revision, stimulus, figures["power_mw"], logic, array, accumulators, terms,
                         figures["ir_drop_pct"], figures["workload_ns"], power_status, ir_status))
            print(f"virus_table: {revision} {stimulus}: {figures['power_mw']:.2f} mW, logic {logic:.2f} mW,"
                  f" accumulators {accumulators:.3f}", flush=True)

    # Write the tables
    header = ("revision", "stimulus", "power_mw", "logic_mw", "array_mw", "accumulator_toggles",
              "term_toggles", "ir_drop_pct", "window_ns", "power_check", "ir_check")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out.with_suffix(".tsv"), "w") as handle:
        handle.write(f"# made by scripts/virus_table.py from {args.folder}\n")
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    lines = [".. list-table::", "   :header-rows: 1", ""]
    titles = ("revision", "stimulus", "power (mW)", "logic (mW)", "array (mW)", "accumulator toggles",
              "term toggles", "IR drop")
    lines.append("   * - " + "\n     - ".join(titles))
    for revision, stimulus, power, logic, array, accumulators, terms, drop, *_ in rows:
        cells = (revision, f"``{stimulus}``", f"{power:.2f}", f"{logic:.2f}", f"{array:.2f}",
                 f"{accumulators:.3f}", f"{terms:.3f}", f"{drop:.2f}%")
        lines.append("   * - " + "\n     - ".join(cells))
    out.with_suffix(".rst").write_text("\n".join(lines) + "\n")
    print(f"virus_table: {len(rows)} runs written to {out}.tsv and {out}.rst")

    # Name the hardest of each revision
    for revision in args.revisions:
        mine = [row for row in rows if row[0] == revision]
        hardest = max(mine, key=lambda row: row[3])
        print(f"virus_table: hardest on {revision} is {hardest[1]} with {hardest[3]:.2f} mW of logic"
              f" and {hardest[5]:.3f} accumulator toggles per bit and cycle")


if __name__ == "__main__":
    main()
