#!/usr/bin/env python3
"""The chip's power by class at each speed grade side by side, with each lane instance on the chip workload."""

import argparse
import csv
import json
import pathlib
import sys

TITLES = {
    "trunk": "Clock trunk and distribution", "gate_pins": "Clock gates, clock pins", "gated": "Gated branches",
    "sram_feed": "SRAM clock feed", "ungated_registers": "Ungated registers", "gated_registers": "Gated registers",
    "logic": "Logic", "srams": "SRAMs", "lanes": "Lanes (4 x the lane's own run)",
    "physical": "Fill and antenna cells", "pads": "Pads",
}
LANES = 4


class Failure(Exception):
    pass


def figure(path, name):
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{path} cannot be read ({error})")
    if not isinstance(figures.get(name), (int, float)):
        raise Failure(f"no figure {name} in {path}")
    return float(figures[name])


def classes(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
        table = {row["class"]: float(row["total_mw"]) for row in rows}
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"{path} cannot be read ({error})")
    missing = [name for name in TITLES if name not in table]
    if missing:
        raise Failure(f"{path}: no class {', '.join(missing)}")
    return table


def grade_figures(entry):
    """Sign-off's totals and classes of one grade, and its lanes on the chip workload."""
    grade, report, lane_report, table, lanes = entry
    report, lane_report, table = pathlib.Path(report), pathlib.Path(lane_report), pathlib.Path(table)
    found = {"grade": grade, "total": figure(report, "power_mw"), "pads": figure(report, "pad_power_mw"),
             "macros": figure(report, "macro_power_mw"), "lane": figure(lane_report, "power_mw"),
             "classes": classes(table), "instances": []}
    lane_files = lanes.split(",")
    if len(lane_files) != LANES:
        raise Failure(f"{grade} MHz: {len(lane_files)} lane instance figures, {LANES} expected")
    for path in map(pathlib.Path, lane_files):
        found["instances"].append((path.stem, figure(path, "design_power_mw")))

    # Sign-off counts each lane with the lane's run of the same grade, so the macros hold four of them and the
    # SRAMs. A run that left the lanes out is not a figure of the chip.
    problems = found["problems"] = []
    if found["macros"] + 1e-3 < LANES * found["lane"] + found["classes"]["srams"]:
        problems.append(f"{grade} MHz: {report} counts {found['macros']:.3f} mW of macros, less than {LANES} lanes "
                        f"of {found['lane']:.3f} mW and the SRAMs' {found['classes']['srams']:.3f} mW, so its lanes "
                        "are not counted")
    total = sum(found["classes"].values())
    if abs(total - found["total"]) > 5e-3:
        problems.append(f"{grade} MHz: the classes of {table} add up to {total:.3f} mW, {report} gives "
                        f"{found['total']:.3f} mW")
    if abs(found["classes"]["pads"] - found["pads"]) > 5e-3:
        problems.append(f"{grade} MHz: the pads of {table} take {found['classes']['pads']:.3f} mW, {report} gives "
                        f"{found['pads']:.3f} mW")
    return found


def change(old, new):
    return f"{100 * (new - old) / old:+.1f}%" if old else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", nargs=5, action="append", required=True,
                        metavar=("MHZ", "REPORT", "LANE_REPORT", "CLASSES", "LANES"),
                        help="a grade, the chip's and the lane's sign-off reports at it, the class table of "
                             "flow/power_breakdown.py, and the four lane instances' power summaries, comma-separated")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    lines = []
    try:
        grades = [grade_figures(entry) for entry in args.grade]
    except Failure as error:
        lines.append(f"power by grade: FAIL, {error}")
        grades = []
    if grades:
        first = grades[0]
        names = [f"{grade['grade']} MHz" for grade in grades]
        lines.append("power over test=workload at the typical corner by speed grade, mW: sign-off's totals and "
                     "instance tables, lanes on the chip workload from the flow's report at each grade's period")
        lines.append(f"{'class':36}" + "".join(f"{name:>10}" for name in names) + f"{'change':>10}")

        def row(title, values):
            lines.append(f"{title:36}" + "".join(f"{value:10.3f}" for value in values) +
                         (f"{change(values[0], values[-1]):>10}" if len(values) > 1 else ""))

        for key, title in TITLES.items():
            if key not in ("pads", "physical"):
                row(title, [grade["classes"][key] for grade in grades])
        row("total less pads", [sum(grade["classes"].values()) - grade["classes"]["pads"] for grade in grades])
        row("pads", [grade["pads"] for grade in grades])
        row("total", [sum(grade["classes"].values()) for grade in grades])
        row("total in sign-off's report", [grade["total"] for grade in grades])
        for index, (name, _) in enumerate(first["instances"]):
            row(f"{name} on the chip workload", [grade["instances"][index][1] for grade in grades])
        row("lanes on the chip workload, sum", [sum(value for _, value in grade["instances"]) for grade in grades])
        lines.append("The classes are the instance tables' and the lanes are counted as sign-off counts them, so "
                     "the total is the classes' sum.")
        problems = [problem for grade in grades for problem in grade["problems"]]
        lines += [f"power by grade: {problem}" for problem in problems]
        if problems:
            lines.append("power by grade: FAIL")
            grades = []
        else:
            lines.append("power by grade: PASS, reported beside the 133 MHz target, which alone is judged")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if grades else 1


if __name__ == "__main__":
    sys.exit(main())
