#!/usr/bin/env python3
"""Flat timing of the chip with its lanes: one session for each mode and corner, then the verdict."""

import argparse
import os
import pathlib
import shlex
import subprocess
import sys

FORWARDED_PORTS = {"dac_clk_out", "ret_clk_out"}
# Spare cells are left out of the set-up gaps, because a spare flop's clock pin is tied low until an ECO
# uses it, so it is an unclocked register
SPARE_PREFIX = "lrx_spare"
REQUIRED = ["setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns", "setup_endpoints", "hold_endpoints"]
# Share of a lane's nets that may lack parasitics (tie cells and nets the extraction leaves out)
UNANNOTATED_SHARE = 0.05


def pairs(text):
    name, _, files = text.partition("=")
    if not name or not files:
        raise argparse.ArgumentTypeError(f"expected NAME=FILE,FILE: {text}")
    return name, files.split(",")


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}: unparsed line '{line}'")
        figures[words[0]] = float(words[1])
    missing = [key for key in REQUIRED if key not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def setup_gaps(path):
    gaps = []
    for line in path.read_text().splitlines():
        name = line.strip()
        if not name or name.startswith(("Warning", "[WARNING", "[INFO", SPARE_PREFIX)) or name in FORWARDED_PORTS:
            continue
        gaps.append(name)
    return gaps


def run_session(args, mode, sdcs, corner, libs):
    folder = args.out / mode / corner
    grade = args.grades.get(mode)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("figures.txt", "setup.txt", "annotation.txt"):
        (folder / stale).unlink(missing_ok=True)
    inputs = [args.chip_netlist, args.lane_netlist, args.chip_spef.format(corner=corner),
              args.lane_spef.format(corner=corner), *sdcs, *libs]
    missing = [name for name in inputs if not os.path.isfile(name)]
    if missing:
        return None, [f"missing input {name}" for name in missing]
    environment = dict(os.environ, LRX_OUT=str(folder), LRX_LIBS=" ".join(libs), LRX_SDC=" ".join(sdcs),
                       LRX_CHIP_NETLIST=args.chip_netlist, LRX_LANE_NETLIST=args.lane_netlist,
                       LRX_CHIP_SPEF=args.chip_spef.format(corner=corner),
                       LRX_LANE_SPEF=args.lane_spef.format(corner=corner), LRX_PROPAGATED=str(args.propagated))
    # A graded mode reads its grade's period, and any other must not need one
    environment.pop("LRX_CORE_PERIOD", None)
    if grade:
        environment["LRX_CORE_PERIOD"] = grade[1]
    command = shlex.split(args.pnr) + [str(args.script)]
    with open(folder / "session.log", "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, [f"session timed out after {args.timeout} s"]
    text = (folder / "session.log").read_text()
    if result.returncode != 0 or "flat_timing: done" not in text:
        return None, [f"session ended with {result.returncode}, see {folder}/session.log"]
    mismatches = [line for line in text.splitlines() if ".spef:" in line and "WARNING" in line]
    if mismatches:
        return None, [f"{len(mismatches)} parasitics that do not match the netlist, first: {mismatches[0]}"]
    try:
        figures = read_figures(folder / "figures.txt")
    except (OSError, ValueError) as error:
        return None, [str(error)]
    problems = []
    if grade and abs(figures.get("core_period_ns", -1.0) - float(grade[1])) > 1e-4:
        problems.append(f"core_clk period {figures.get('core_period_ns', 'not found')}, {grade[1]} ns expected")
    gaps = setup_gaps(folder / "setup.txt")
    if gaps:
        problems.append(f"timing set-up has gaps: {', '.join(gaps[:5])}")
    for key, value in figures.items():
        if key.startswith("unannotated_drivers_"):
            lane = key.removeprefix("unannotated_drivers_")
            nets = figures.get(f"nets_{lane}", 0)
            if nets == 0 or value > UNANNOTATED_SHARE * nets:
                problems.append(f"{lane}: {value:.0f} of {nets:.0f} nets without parasitics")
    for side in ("setup", "hold"):
        if figures[f"{side}_wns_ns"] < 0:
            problems.append(f"{side} WNS {figures[side + '_wns_ns']:.3f} ns")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--script", type=pathlib.Path, required=True)
    parser.add_argument("--chip-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--chip-spef", required=True, help="path with {corner}")
    parser.add_argument("--lane-spef", required=True, help="path with {corner}")
    parser.add_argument("--mode", type=pairs, action="append", required=True, help="NAME=SDC,SDC")
    parser.add_argument("--corner", type=pairs, action="append", required=True, help="NAME=LIB,LIB")
    parser.add_argument("--grade", action="append", default=[],
                        help="MODE=MHZ:PERIOD: the speed grade that a mode times, by its core clock and period")
    parser.add_argument("--propagated", type=int, choices=(0, 1), required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    args.grades = {}
    for entry in args.grade:
        mode, _, grade = entry.partition("=")
        megahertz, _, period = grade.partition(":")
        if not megahertz or not period:
            parser.error(f"expected MODE=MHZ:PERIOD: {entry}")
        args.grades[mode] = (megahertz, period)

    args.out.mkdir(parents=True, exist_ok=True)
    clocks = "propagated clocks" if args.propagated else "ideal clocks, forwarded clock outputs counted apart"
    lines = [f"flat timing of {args.chip_netlist} with {args.lane_netlist}, {clocks}",
             "grade: the speed grade that a row times; a mode of both grades runs at its own period",
             f"{'mode':8} {'grade':8} {'core_clk':>8} {'corner':18} {'setup WNS':>10} {'setup TNS':>10} "
             f"{'hold WNS':>10} {'hold TNS':>10}  verdict"]
    failed = False
    failed_modes = set()
    for mode, sdcs in args.mode:
        grade = f"{args.grades[mode][0]} MHz" if mode in args.grades else "both"
        base = mode.split("_")[0]
        for corner, libs in args.corner:
            figures, problems = run_session(args, mode, sdcs, corner, libs)
            if figures is None:
                row = f"{base:8} {grade:8} {'-':>8} {corner:18} {'-':>10} {'-':>10} {'-':>10} {'-':>10}"
            else:
                period = f"{figures['core_period_ns']:.3f}" if "core_period_ns" in figures else "-"
                row = (f"{base:8} {grade:8} {period:>8} {corner:18} {figures['setup_wns_ns']:10.3f} "
                       f"{figures['setup_tns_ns']:10.3f} {figures['hold_wns_ns']:10.3f} {figures['hold_tns_ns']:10.3f}")
                forwarded = [f"{side} {figures[side + '_forwarded_wns_ns']:.3f}" for side in ("setup", "hold")
                             if side + "_forwarded_wns_ns" in figures]
                if forwarded:
                    problems = problems + [f"forwarded outputs, not judged: {', '.join(forwarded)} ns"]
            judged = [problem for problem in problems if "not judged" not in problem]
            failed = failed or bool(judged)
            if judged:
                failed_modes.add(mode)
            lines.append(f"{row}  {'FAIL' if judged else 'pass'}{'  ' + '; '.join(problems) if problems else ''}")
    # Each grade's verdict covers its own functional mode and the modes that serve both grades
    for mode, (megahertz, period) in args.grades.items():
        covered = [name for name, _ in args.mode if name == mode or name not in args.grades]
        bad = [name for name in covered if name in failed_modes]
        verdict = f"FAIL in {', '.join(bad)}" if bad else "pass"
        lines.append(f"flat timing, {megahertz} MHz grade (core_clk {period} ns): {verdict}")
    lines.append("FLAT TIMING FAIL" if failed else "FLAT TIMING PASS")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
