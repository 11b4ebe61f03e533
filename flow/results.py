#!/usr/bin/env python3
"""Results tables for chip integration from the sign-off reports of both levels and the own checks."""

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

LEVELS = ["lrx_lane", "lrx_chip"]
CLASSES = ["reg to reg", "input", "output", "crossing bound", "reset release"]
CHECKS = {"setup": "setup.rpt", "hold": "hold.rpt"}
EXCERPT = re.compile(r"^\s+(?:-?[\d.]+\s+){1,2}(?:[\^v] )?(data arrival time|data required time|slack \(\w+\)|"
                     r"(input|output) external delay|max_delay|min_delay)\s*$")
# The specification's static drop per rail across both levels
IR_LIMIT_PCT = 3.0


class Missing(Exception):
    pass


def load_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")
    for check in ("slack", "ir", "power", "bench"):
        if check not in report.get("checks", {}):
            raise Missing(f"{path}: no {check} check")
        if report["checks"][check]["status"] not in ("pass", "fail", "open"):
            raise Missing(f"{path}: the {check} check did not run ({report['checks'][check]['status']})")
    return report


def figure(report, name, where):
    entry = report.get("figures", {}).get(name)
    if entry is None:
        for check in report.get("checks", {}).values():
            if name in check.get("figures", {}):
                entry = check["figures"][name]
                break
    if entry is None:
        raise Missing(f"{where}: no figure {name}")
    return entry["value"] if isinstance(entry, dict) else entry


def item(report, check, name, where):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry
    raise Missing(f"{where}: the {check} check has no item {name}")


def modes_and_corners(report, where):
    found = []
    for name in report["checks"]["slack"]["figures"]:
        match = re.fullmatch(r"setup_slack_(\w+?)_((?:slow|typ|fast)_\w+)_ns", name)
        if match:
            found.append((match.group(1), match.group(2)))
    if not found:
        raise Missing(f"{where}: no setup slack per mode and corner")
    order = {"slow": 0, "typ": 1, "fast": 2}
    return sorted(found, key=lambda pair: (pair[0] != "func", pair[0], order[pair[1].split("_")[0]]))


def read_paths(path):
    """Every path of a path report: group, start, end, their types, slack and the excerpt lines."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Missing(f"{path}: {error}")
    paths = []
    current = None
    for number, line in enumerate(lines):
        if line.startswith("Startpoint: "):
            current = {"lines": [], "group": None, "slack": None, "seen": set()}
            paths.append(current)
        if current is None:
            continue
        for key in ("Startpoint", "Endpoint"):
            if line.startswith(f"{key}: "):
                rest = line[len(key) + 2:]
                name, _, kind = rest.partition(" ")
                if not kind and number + 1 < len(lines) and lines[number + 1].lstrip().startswith("("):
                    kind = lines[number + 1].strip()
                current[key.lower()] = name
                current[key.lower() + "_kind"] = kind
                current["lines"].append(f"{key}: {name} {kind}".rstrip())
        if line.startswith("Path Group: "):
            current["group"] = line[len("Path Group: "):].strip()
            current["lines"].append(line.strip())
        match = EXCERPT.match(line)
        if match and match.group(1) not in current["seen"]:
            current["seen"].add(match.group(1))
            current["lines"].append(line.rstrip())
            match = re.match(r"^\s+(-?[\d.]+)\s+slack \((\w+)\)", line)
            if match:
                current["slack"] = float(match.group(1))
    if not paths:
        raise Missing(f"{path}: no path")
    for entry in paths:
        if entry["slack"] is None or entry["group"] is None or "endpoint" not in entry:
            raise Missing(f"{path}: unparsed path from {entry.get('startpoint')}")
    return paths


def class_of(path):
    if path["group"] == "asynchronous":
        return "reset release"
    if path["group"] == "path delay":
        return "crossing bound"
    if "input port" in path["startpoint_kind"]:
        return "input"
    if "output port" in path["endpoint_kind"]:
        return "output"
    return "reg to reg"


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def paragraph(text):
    return textwrap.fill(text, width=110).splitlines() + [""]


def timing_section(run, reports, signoff, names):
    text = ["Timing", "~~~~~~", ""]
    text += paragraph(f"Worst setup and hold slack in ns of every mode and corner, as the sign-off of run {run} "
                      "reports it for each level (extracted parasitics, propagated clocks, 5 % derates).")
    rows = []
    worst = {}
    for level in LEVELS:
        report = reports[level]
        where = f"{level}/report.json"
        for mode, corner in modes_and_corners(report, where):
            setup = figure(report, f"setup_slack_{mode}_{corner}_ns", where)
            hold = figure(report, f"hold_slack_{mode}_{corner}_ns", where)
            rows.append([f"``{level}``", mode, corner, f"{setup:+.3f}", f"{hold:+.3f}"])

            # Worst path of each class from the path reports of this mode and corner
            for check, file_name in CHECKS.items():
                paths = read_paths(signoff / names[level] / "timing" / mode / corner / file_name)
                figure_value = setup if check == "setup" else hold
                timed = [path["slack"] for path in paths]
                if not timed or abs(min(timed) - figure_value) > 0.0005:
                    raise Missing(f"{level} {mode} {corner}: the worst {check} path in {file_name} "
                                  f"({min(timed) if timed else 'none'}) is not the report's {figure_value}")
                for path in paths:
                    key = (level, class_of(path), check)
                    if key not in worst or path["slack"] < worst[key][0]["slack"]:
                        worst[key] = (path, mode, corner)
    text += rst_table(["Level", "Mode", "Corner", "Setup", "Hold"], rows)

    text += ["Worst path of each class", "~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    text += paragraph(f"The worst path of each class over every mode and corner of run {run}, taken from the "
                      "sign-off's path reports, which list the five worst paths of each path group. Crossing "
                      "bounds are the paths under a maximum delay between clock domains, and reset release "
                      "the recovery and removal checks. A class marked as not reported has no path among "
                      "those five in any group.")
    rows = []
    excerpts = []
    for level in LEVELS:
        for name in CLASSES:
            for check in CHECKS:
                if (level, name, check) not in worst:
                    rows.append([f"``{level}``", name, check, "", "", "not reported", ""])
                    continue
                path, mode, corner = worst[(level, name, check)]
                rows.append([f"``{level}``", name, check, mode, corner, f"{path['slack']:+.3f}",
                             f"``{path['startpoint']}`` to ``{path['endpoint']}``"])
                excerpts += [f"{level}, {name}, {check}, {mode} {corner}::", ""]
                excerpts += [f"    {line}" for line in path["lines"]] + [""]
    text += rst_table(["Level", "Class", "Check", "Mode", "Corner", "Slack ns", "Path"], rows)
    text += paragraph(f"Lines of the sign-off's path reports of run {run} for each of these paths:")
    text += excerpts
    return text


def ir_section(run, reports):
    text = ["Static IR drop", "~~~~~~~~~~~~~~", ""]
    drops = {}
    limits = {}
    for level in LEVELS:
        where = f"{level}/report.json"
        for entry in reports[level]["checks"]["ir"]["items"]:
            if not entry["name"].startswith("drop/"):
                continue
            match = re.match(r"\s*([\d.eE+-]+) % \(at most ([\d.]+)\), ([\d.]+) mV", entry["text"])
            if not match:
                raise Missing(f"{where}: unparsed ir item {entry['name']}: {entry['text']!r}")
            rail = entry["name"][len("drop/"):]
            drops[(level, rail)] = (float(match.group(1)), float(match.group(3)))
            limits[level] = float(match.group(2))
        if level not in limits:
            raise Missing(f"{where}: the ir check gives no drop per rail")
    rails = sorted({rail for _, rail in drops})
    text += paragraph(f"Worst static drop of each core rail in run {run}, in percent of the supply, at each level "
                      f"with its share of the limit, and the two added against the specification's "
                      f"{IR_LIMIT_PCT:g} %.")
    rows = []
    for rail in rails:
        lane = drops.get(("lrx_lane", rail))
        chip = drops.get(("lrx_chip", rail))
        if chip is None:
            raise Missing(f"lrx_chip/report.json: no drop on rail {rail}")
        total = chip[0] + (lane[0] if lane else 0.0)
        rows.append([rail, f"{lane[0]:.3f} ({lane[1]:.2f} mV)" if lane else "not drawn",
                     f"{chip[0]:.3f} ({chip[1]:.2f} mV)", f"{total:.3f}",
                     "met" if total <= IR_LIMIT_PCT else "missed"])
    text += rst_table(["Rail", f"Lane % (limit {limits['lrx_lane']:g})", f"Chip % (limit {limits['lrx_chip']:g})",
                       "Sum %", f"Against {IR_LIMIT_PCT:g} %"], rows)
    return text


def power_section(run, reports):
    text = ["Power", "~~~~~", ""]
    parts = [("power_mw", "Total"), ("internal_power_mw", "Internal"), ("switching_power_mw", "Switching"),
             ("leakage_power_mw", "Leakage"), ("clock_power_mw", "Clock network"),
             ("sequential_power_mw", "Registers"), ("combinational_power_mw", "Logic"),
             ("macro_power_mw", "Macros"), ("pad_power_mw", "Pads")]
    runs = []
    for level in LEVELS:
        entry = item(reports[level], "power", "total", f"{level}/report.json")
        match = re.search(r"on the run (.+?), mode (\S+), corner (\S+)$", entry["text"])
        if not match:
            raise Missing(f"{level}/report.json: unparsed power total: {entry['text']!r}")
        runs.append(f"``{level}`` on ``{match.group(1)}`` in mode {match.group(2)} at {match.group(3)}")
    text += paragraph(f"Average power in mW over the sustained workload, from the sign-off of run {run}: "
                      f"{'; '.join(runs)}.")
    rows = []
    for key, label in parts:
        rows.append([label] + [f"{figure(reports[level], key, f'{level}/report.json'):.3f}" for level in LEVELS])
    workload = [figure(reports[level], "workload_ns", f"{level}/report.json") for level in LEVELS]
    rows.append(["Workload length, us"] + [f"{value / 1000:,.1f}" for value in workload])
    text += rst_table(["Part", "``lrx_lane``", "``lrx_chip``"], rows)
    notes = [note for level in LEVELS for note in reports[level]["checks"]["power"]["notes"]]
    if notes:
        text += paragraph("The sign-off notes on power: " + "; ".join(dict.fromkeys(notes)) + ".")
    return text


def latency_section(run, own_run, reports, own_checks):
    text = ["Latency and throughput", "~~~~~~~~~~~~~~~~~~~~~~", ""]
    chip = reports["lrx_chip"]
    where = "lrx_chip/report.json"
    rows = []
    for name, label in (("bench_latency_cycles", "Latency, core cycles"), ("bench_msps", "Sustained rate, MSPS")):
        goal = item(chip, "goals", name, where)
        bound = re.search(r"\((at (?:most|least) [\d.]+)\)", goal["text"])
        if not bound:
            raise Missing(f"{where}: unparsed goal {name}: {goal['text']!r}")
        low = figure(chip, name.replace("bench_", "bench_min_"), where)
        high = figure(chip, name.replace("bench_", "bench_max_"), where)
        measured = f"{low:g}" if low == high else f"{low:g} to {high:g}"
        rows.append([f"{label}, testbench (sign-off bench of run {run})", measured,
                     f"{bound.group(1)}, {'met' if goal['status'] == 'pass' else 'missed'}"])
    summary = own_checks / "latency" / "summary.txt" if own_checks else None
    if summary and summary.is_file():
        content = summary.read_text()
        matches = re.findall(r"^([\d.]+) ns: latency_cycles (\d+) \(bound (\d+)\)", content, re.M)
        verdict = re.search(r"^NETLIST LATENCY (PASS|FAIL)", content, re.M)
        if not matches or not verdict:
            raise Missing(f"{summary}: unparsed")
        for period, cycles, bound in matches:
            rows.append([f"Latency, core cycles, final netlist at {period} ns (own check of run {own_run})", cycles,
                         f"at most {bound}, {'met' if verdict.group(1) == 'PASS' else 'missed'}"])
    else:
        rows.append([f"Latency, core cycles, final netlist (own check of run {own_run})", "not in this build",
                     f"{summary or 'no own checks folder'} is missing"])
    text += paragraph("Latency from a packet's last column at the deskew output to its first sample in the "
                      "converter FIFO, with the queue empty, and the sustained sample rate.")
    text += rst_table(["Figure", "Measured", "Bound"], rows)
    return text


def flat_section(run, own_checks):
    summary = own_checks / "flat_timing" / "summary.txt" if own_checks else None
    text = ["Flat timing across the hierarchy", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    if not (summary and summary.is_file()):
        return text + paragraph(f"The own check's flat timing was not in the build of run {run} "
                                f"({summary or 'no own checks folder'} is missing).")
    rows = []
    verdict = None
    grades = []
    row = re.compile(r"(\w+) +(\d+ MHz|both) +(\S+) +(\S+) +(\S+) +(\S+) +(\S+) +(\S+) +(pass|FAIL)\b")
    for line in summary.read_text().splitlines()[3:]:
        match = row.match(line)
        if match:
            words = match.groups()
            try:
                rows.append([*words[:4], *(f"{float(value):+.3f}" for value in words[4:8]), words[8]])
            except ValueError:
                raise Missing(f"{summary}: unparsed line {line!r}")
        elif line.startswith("flat timing, "):
            grades.append(line.removeprefix("flat timing, "))
        elif line.startswith("FLAT TIMING "):
            verdict = line.split()[-1]
        elif line.strip():
            raise Missing(f"{summary}: unparsed line {line!r}")
    if not rows or verdict is None:
        raise Missing(f"{summary}: no verdict or no rows")
    text += paragraph(f"The chip with its four lanes timed flat by the own check of run {run}, in ns "
                      f"(verdict {verdict}; {'; '.join(grades)}). Shift and capture serve both grades:")
    text += rst_table(["Mode", "Grade", "core_clk", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS",
                       "Verdict"], rows)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="folder holding LEVEL/report.json")
    parser.add_argument("--own-checks", type=Path, help="folder of the own checks' outputs")
    parser.add_argument("--run", required=True, help="the run whose sign-off reports these are")
    parser.add_argument("--own-run", help="the run that made the own checks' outputs, if not the same")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--command", help="the make command that writes the tables, named in their header")
    parser.add_argument("--config", action="append", default=[], metavar="LEVEL=NAME",
                        help="the sign-off configuration whose report stands for LEVEL, such as lrx_chip=lrx_chip-eco")
    args = parser.parse_args()
    names = {level: level for level in LEVELS}
    names.update(item.split("=", 1) for item in args.config)

    try:
        reports = {level: load_report(args.signoff / names[level]) for level in LEVELS}
        verdicts = ", ".join(f"``{level}``" + (f" (configuration ``{names[level]}``)" if names[level] != level else "")
                             + f" {reports[level]['verdict']}" for level in LEVELS)
        command = args.command or (f"make -f eco/eco.mk eco-results SIGNOFF_RUN={args.run}" if args.config
                                   else f"make -f flow/flow.mk results SIGNOFF_RUN={args.run}")
        text = [f".. Generated by flow/results.py ({command}) from",
                f"   the sign-off reports of run {args.run} and the own checks of run {args.own_run or args.run}. "
                "Do not edit by hand.", ""]
        text += paragraph(f"The sign-off reports of run {args.run} give these verdicts: {verdicts}.")
        text += timing_section(args.run, reports, args.signoff, names)
        text += ir_section(args.run, reports)
        text += power_section(args.run, reports)
        own_run = args.own_run or args.run
        text += latency_section(args.run, own_run, reports, args.own_checks)
        text += flat_section(own_run, args.own_checks)
    except Missing as error:
        print(f"RESULTS FAIL: {error}")
        return 1
    args.out.write_text("\n".join(text).rstrip("\n") + "\n")
    print(f"RESULTS written to {args.out} from run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
