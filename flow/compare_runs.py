#!/usr/bin/env python3
"""Before-and-after table of two sign-off reports of one level, for the run records.

Reads the figures and the slack check's items of two report.json files that sign-off wrote, and prints an
RST table with both values, the change, and whether the change is better or worse for the chip. A figure
whose direction is not listed below is printed with 'moved' and no verdict. A figure that is in one report
only is printed with a dash on the other side.

    python3 flow/compare_runs.py BEFORE/report.json AFTER/report.json --labels "run 34" "run 38"

Exit status 1 if a report can't be read or has no figures or no slack items.
"""

import argparse
import json
import re
import sys

# Direction of each figure, by pattern on its name: +1 where higher is better, -1 where lower is better
DIRECTIONS = [
    (r"^(setup|hold|output_setup|output_hold|recovery|removal|pulse_width|min_period)/", +1),
    (r"_slack_", +1),
    (r"^(setup|hold)_slack_ns$", +1),
    (r"^bench_(min_)?msps$|^bench_msps$", +1),
    (r"^(lines|branches|mutants|control_mutants)_percent$", +1),
    (r"^bench_(min_|max_)?latency_cycles$", -1),
    (r"power_mw$|^workload_energy_nj$", -1),
    (r"^ir_drop_(pct|mv)$", -1),
    (r"^(cell_area_um2|utilisation_pct|placed_cells|wire_length_um|vias)$", -1),
    (r"^wire_capacitance_", -1),
    (r"^(drc_violations|router_violations)$", -1),
    (r"^clock_(latency_ns|skew_ns|slew_ps)$|^port_skew_ns$", -1),
    (r"^clock_arrival_", -1),
]

# Figures left out: the run's own time, and each clock's period, which the constraints fix
SKIPPED = re.compile(r"^(rtl_simulation_s|period_.*|cells_(added|removed|resized|moved)|nets_rerouted)$")

ITEM_VALUE = re.compile(r"^(-?[0-9.]+(?:e[-+]?[0-9]+)?) ns\b")


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"compare_runs: can't read {path}: {error}")
    figures = {name: entry for name, entry in report.get("figures", {}).items()
               if isinstance(entry, (int, float)) and not SKIPPED.match(name)}
    if not figures:
        sys.exit(f"compare_runs: {path} has no figures")
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    slack = {}
    for item in items:
        match = ITEM_VALUE.match(item.get("text", ""))
        if match is None:
            sys.exit(f"compare_runs: {path}: slack item {item.get('name')} has no value: {item.get('text')!r}")
        slack[item["name"]] = float(match.group(1))
    if not slack:
        sys.exit(f"compare_runs: {path} has no slack items")
    return report.get("name", path), figures, slack


def direction(name):
    for pattern, sign in DIRECTIONS:
        if re.search(pattern, name):
            return sign
    return 0


def verdict(name, before, after):
    if before is None or after is None:
        return "only one run"
    if abs(after - before) <= 1e-9 * max(1.0, abs(before)):
        return "same"
    sign = direction(name)
    if sign == 0:
        return "moved"
    return "better" if (after - before) * sign > 0 else "worse"


def show(value):
    if value is None:
        return "-"
    if float(value).is_integer() and abs(value) >= 1:
        return str(int(value))
    return f"{value:.4g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    args = parser.parse_args()
    name_a, figures_a, slack_a = load(args.before)
    name_b, figures_b, slack_b = load(args.after)

    rows = []
    for key in list(dict.fromkeys(list(slack_a) + list(slack_b))):
        rows.append((key, slack_a.get(key), slack_b.get(key)))
    for key in list(dict.fromkeys(list(figures_a) + list(figures_b))):
        rows.append((key, figures_a.get(key), figures_b.get(key)))

    header = ["figure", f"{args.labels[0]} ({name_a})", f"{args.labels[1]} ({name_b})", "change", "verdict"]
    table = [header]
    for key, before, after in rows:
        change = "-" if before is None or after is None else f"{after - before:+.4g}"
        table.append([key, show(before), show(after), change, verdict(key, before, after)])
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    worse = sum(1 for row in table[1:] if row[4] == "worse")
    print(f"\n{len(table) - 1} figures, {worse} worse")


if __name__ == "__main__":
    main()
