#!/usr/bin/env python3
"""Clock insertion delay and skew at the registers on each level's port paths, at every corner."""

import argparse
import os
import pathlib
import shlex
import statistics
import subprocess
import sys


def level(text):
    fields = dict(item.split("=", 1) for item in text.split(";"))
    missing = {"name", "top", "netlists", "spef", "sdc"} - fields.keys()
    if missing:
        raise argparse.ArgumentTypeError(f"level without {', '.join(sorted(missing))}: {text}")
    fields.setdefault("lane_spef", "")
    return fields


def pairs(text):
    name, _, files = text.partition("=")
    if not name or not files:
        raise argparse.ArgumentTypeError(f"expected NAME=FILE,FILE: {text}")
    return name, files.split(",")


def measure(args, spec, corner, libs):
    """(rows of clock, pin, latency in ns, problems) of one level at one corner."""
    folder = args.out / spec["name"] / corner
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / "registers.tsv"
    table.unlink(missing_ok=True)
    netlists = spec["netlists"].split(",")
    spef = spec["spef"].format(corner=corner)
    lane_spef = spec["lane_spef"].format(corner=corner)
    inputs = [*libs, *netlists, spef, spec["sdc"]] + ([lane_spef] if lane_spef else [])
    missing = [name for name in inputs if not os.path.isfile(name)]
    if missing:
        return [], [f"missing input {name}" for name in missing]
    environment = dict(os.environ, LRX_LIBS=" ".join(libs), LRX_NETLISTS=" ".join(netlists), LRX_TOP=spec["top"],
                       LRX_SPEF=spef, LRX_LANE_SPEF=lane_spef, LRX_SDC=spec["sdc"],
                       LRX_PROPAGATED=str(args.propagated), LRX_TABLE=str(table))
    with open(folder / "session.log", "w") as log:
        try:
            result = subprocess.run(shlex.split(args.pnr) + [str(args.script)], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return [], [f"session timed out after {args.timeout} s"]
    text = (folder / "session.log").read_text()
    if result.returncode != 0 or "port_clocks: done" not in text:
        return [], [f"session ended with {result.returncode}, see {folder}/session.log"]
    mismatches = [line for line in text.splitlines() if ".spef:" in line and "WARNING" in line]
    if mismatches:
        return [], [f"{len(mismatches)} parasitics that do not match the netlist, first: {mismatches[0]}"]
    rows, problems = [], []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            return [], [f"{table}: unparsed line '{line}'"]
        clock, pin, latency = fields
        if clock == "none":
            problems.append(f"no clock reaches {pin}")
            continue
        try:
            rows.append((clock, pin, float(latency)))
        except ValueError:
            return [], [f"{table}: unparsed line '{line}'"]
    if not rows:
        problems.append("no register on a port path")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--script", type=pathlib.Path, required=True)
    parser.add_argument("--level", type=level, action="append", required=True,
                        help="name=;top=;netlists=A,B;spef=;lane_spef=;sdc= (spef paths with {corner})")
    parser.add_argument("--corner", type=pairs, action="append", required=True, help="NAME=LIB,LIB")
    parser.add_argument("--propagated", type=int, choices=(0, 1), required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    clocks = "propagated clocks" if args.propagated else "ideal clocks, so every insertion delay is zero"
    lines = [f"clock insertion delay at port registers, {clocks}",
             f"{'level':10} {'clock':12} {'corner':18} {'registers':>9} {'min ns':>8} {'mean ns':>8} "
             f"{'max ns':>8} {'skew ns':>8}"]
    failed = False
    for spec in args.level:
        for corner, libs in args.corner:
            rows, problems = measure(args, spec, corner, libs)
            by_clock = {}
            for clock, _, latency in rows:
                by_clock.setdefault(clock, []).append(latency)
            for clock, values in sorted(by_clock.items()):
                lines.append(f"{spec['name']:10} {clock:12} {corner:18} {len(values):9d} {min(values):8.3f} "
                             f"{statistics.mean(values):8.3f} {max(values):8.3f} {max(values) - min(values):8.3f}")
            for problem in problems:
                lines.append(f"{spec['name']:10} {'-':12} {corner:18} FAIL {problem}")
            failed = failed or bool(problems)
    lines.append("PORT CLOCKS FAIL" if failed else "PORT CLOCKS PASS")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
