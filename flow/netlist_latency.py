#!/usr/bin/env python3
"""The chip testbench's workload on the chip's netlist, with the lanes as RTL or netlist, at each speed grade's core
period: latency in core cycles for the shortest packet, the longest packet and the bank conflict candidates."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

LATENCY_BOUND = 12
CASES = ("shortest", "longest", "bank_conflict")


def run(command, log, timeout, cwd=None):
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=pathlib.Path, required=True)
    parser.add_argument("--chip-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--lane-netlist", type=pathlib.Path, help="the lane's netlist; its RTL when left out")
    parser.add_argument("--liberty", type=pathlib.Path, required=True, help="standard cells, for their functions")
    parser.add_argument("--models", type=pathlib.Path, nargs="+", required=True,
                        help="pad, SRAM and clock gate models")
    parser.add_argument("--period-ns", type=float, nargs="+", required=True,
                        help="core_clk periods, one workload run each (the speed grades')")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    summary = args.out / "summary.txt"
    summary.unlink(missing_ok=True)

    def finish(lines, failed):
        lines.append("NETLIST LATENCY FAIL" if failed else "NETLIST LATENCY PASS")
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
    cells = args.out / "cells.v"
    status = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"],
                 args.out / "cells.log", 600)
    if status != 0:
        return finish(lines + [f"cell models: {status}, see {args.out}/cells.log"], True)

    # Verilator's build, as the testbench runs in it for sign-off. The cells' asynchronous clears act on an
    # edge, and the bench holds rst_n low from the start, so the first value of every signal must count as
    # an edge; without that, registers behind clock gates kept their random start through reset.
    model = args.out / "model"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--x-assign", "unique",
               "--x-initial", "unique", "--x-initial-edge", "--Mdir", str(model), "-o", "bench", "--top-module", bench["top"],
               *map(str, [cells, *args.models, *lane_files, args.chip_netlist]),
               *(str(args.root / name) for name in bench["files"])]
    status = run(command, args.out / "build.log", args.build_timeout)
    if status != 0:
        return finish(lines + [f"build: {status}, see {args.out}/build.log"], True)

    # One workload run per core period, each judged alone
    failed = False
    for period in args.period_ns:
        plusargs = workload[0].split() + [f"+period_ns={period:g}", "+verilator+rand+reset+2", "+verilator+seed+1"]
        log = args.out / f"workload_{period:g}.log"
        status = run([str(model / "bench"), *plusargs], log, args.timeout, cwd=args.root)
        text = log.read_text(errors="replace")
        figures = re.findall(r"^FIGURE latency_cycles (\d+)\s*$", text, re.MULTILINE)
        verdict = "BENCH PASS" if re.search(r"^BENCH PASS\s*$", text, re.MULTILINE) else "no BENCH PASS"
        if "BENCH FAIL" in text:
            verdict = "BENCH FAIL"
        lines.append(f"run at {period:g} ns: {' '.join(plusargs)}, exit {status}, {verdict}")
        if len(figures) != 1:
            lines.append(f"{period:g} ns: {len(figures)} latency figures printed, see {log}")
            failed = True
            continue
        latency = int(figures[0])
        lines.append(f"{period:g} ns: latency_cycles {latency} (bound {LATENCY_BOUND})")
        failed = failed or latency > LATENCY_BOUND or status != 0 or verdict != "BENCH PASS"

        # One line per case, each against the bound
        for case in CASES:
            found = re.findall(rf"^latency case {case}: (\d+) core cycles(.*)$", text, re.MULTILINE)
            if len(found) != 1:
                lines.append(f"{period:g} ns: {case}: {len(found)} results printed, see {log}")
                failed = True
                continue
            cycles = int(found[0][0])
            judged = "over the bound" if cycles > LATENCY_BOUND else "within the bound"
            lines.append(f"{period:g} ns: {case}: {cycles} core cycles{found[0][1]} ({judged} of {LATENCY_BOUND})")
            failed = failed or cycles > LATENCY_BOUND
    return finish(lines, failed)


if __name__ == "__main__":
    sys.exit(main())
