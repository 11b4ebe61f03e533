#!/usr/bin/env python3
"""The chip testbench's workload on a layout's netlist, with the activity of every net written as SAIF."""

import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=pathlib.Path, required=True)
    parser.add_argument("--simulator", required=True,
                        help="the simulator's command, with the bench as top, the SAIF and its scope set, and the "
                             "cell models of --cells and --models read as libraries")
    parser.add_argument("--saif", type=pathlib.Path, required=True, help="the SAIF that the command writes")
    parser.add_argument("--chip-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--lane-netlist", type=pathlib.Path, help="the lane's netlist; its RTL when left out")
    parser.add_argument("--liberty", type=pathlib.Path, required=True, help="standard cells, for their functions")
    parser.add_argument("--cells", type=pathlib.Path, required=True, help="where the cells' models are written")
    parser.add_argument("--models", type=pathlib.Path, nargs="+", required=True,
                        help="pad, SRAM and clock gate models")
    parser.add_argument("--period-ns", type=float, help="core_clk period of the run; design.json's when left out")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    summary = args.out / "summary.txt"
    for old in (args.saif, summary):
        old.unlink(missing_ok=True)

    def finish(lines, failed):
        lines.append("WORKLOAD ACTIVITY FAIL" if failed else "WORKLOAD ACTIVITY PASS")
        summary.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1 if failed else 0

    design = json.loads((args.root / "design.json").read_text())
    lane_design = json.loads((args.root / "designs" / "lrx_lane.json").read_text())
    bench = design["bench"]
    workload = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    lane_files = [args.lane_netlist] if args.lane_netlist else [args.root / name for name in lane_design["files"]]
    inputs = [args.chip_netlist, args.liberty, *args.models, *lane_files, *(args.root / name for name in bench["files"])]
    missing = [str(name) for name in inputs if not name.is_file()]
    if missing or len(workload) != 1:
        problems = [f"missing input {name}" for name in missing] or ["design.json names no single workload run"]
        return finish(problems, True)
    lanes = f"lanes as {'netlist ' + str(args.lane_netlist) if args.lane_netlist else 'RTL'}"
    lines = [f"workload on {args.chip_netlist}, {lanes}"]

    # Cell functions from Liberty; clock gates come from the models, since the read leaves them out
    cells = args.cells
    with open(args.out / "cells.log", "w") as log:
        status = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; "
                                 f"write_verilog -noattr {cells}"], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return finish(lines + [f"cell models: exit {status}, see {args.out}/cells.log"], True)

    # The whole run, from time zero to the bench's finish, as sign-off's power check reads it
    period = args.period_ns or design["clocks"][0]["period_ns"]
    command = [*shlex.split(args.simulator), *workload[0].split(), f"+period_ns={period}",
               *map(str, [*lane_files, args.chip_netlist]),
               *(str(args.root / name) for name in bench["files"])]
    log = args.out / "workload.log"
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    cwd=args.root).returncode
        except subprocess.TimeoutExpired:
            status = f"timed out after {args.timeout} s"
    text = log.read_text(errors="replace")
    verdict = "BENCH PASS" if re.search(r"^BENCH PASS\s*$", text, re.MULTILINE) else "no BENCH PASS"
    if "BENCH FAIL" in text:
        verdict = "BENCH FAIL"
    lines.append(f"run: {' '.join(workload[0].split())} +period_ns={period}, exit {status}, {verdict}")
    failed = status != 0 or verdict != "BENCH PASS"

    # The SAIF must be whole: a duration, and the file closed by its last bracket
    if not args.saif.is_file():
        return finish(lines + [f"no SAIF written at {args.saif}"], True)
    with open(args.saif, "rb") as stream:
        head = stream.read(4096).decode(errors="replace")
        stream.seek(max(0, args.saif.stat().st_size - 64))
        tail = stream.read().decode(errors="replace")
    duration = re.search(r"\(DURATION (\d+)\)", head)
    scale = re.search(r"\(TIMESCALE (\d+) ?(ps|ns)\)", head)
    if not duration or not scale or not tail.rstrip().endswith(")"):
        return finish(lines + [f"SAIF {args.saif} has no duration or is cut off"], True)
    window_ns = int(duration.group(1)) * int(scale.group(1)) / (1000 if scale.group(2) == "ps" else 1)
    lines.append(f"SAIF {args.saif}: {window_ns:.1f} ns, {args.saif.stat().st_size / 1e6:.1f} MB")
    return finish(lines, failed)


if __name__ == "__main__":
    sys.exit(main())
