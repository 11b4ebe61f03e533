#!/usr/bin/env python3
"""Clock insertion delay, skew, levels and buffers of the routed chip, one session a corner."""

import argparse
import os
import pathlib
import re
import shlex
import statistics
import subprocess
import sys


def pairs(text):
    name, _, files = text.partition("=")
    if not name or not files:
        raise argparse.ArgumentTypeError(f"expected NAME=FILE,FILE: {text}")
    return name, files.split(",")


# SRAM banks: each macro's clock pin and the registers that take its read data
BANK_CLOCK_PIN = re.compile(r"u_bank(\d+)\.u_sram/A_CLK$")
BANK_READ_REGISTER = re.compile(r"\.bank_read_register\[(\d+)\]\[\d+\]")


def run_session(args, corner, libs):
    """(lines of the session's table, problems) at one corner."""
    folder = args.out / corner
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / "clock_tree.tsv"
    table.unlink(missing_ok=True)
    chip_spef = args.chip_spef.format(corner=corner)
    lane_spef = args.lane_spef.format(corner=corner)
    inputs = [args.chip_netlist, args.lane_netlist, chip_spef, lane_spef, args.sdc, *libs]
    missing = [name for name in inputs if not os.path.isfile(name)]
    if missing:
        return [], [f"missing input {name}" for name in missing]
    environment = dict(os.environ, LRX_OUT=str(folder), LRX_LIBS=" ".join(libs), LRX_SDC=args.sdc,
                       LRX_CHIP_NETLIST=args.chip_netlist, LRX_LANE_NETLIST=args.lane_netlist,
                       LRX_CHIP_SPEF=chip_spef, LRX_LANE_SPEF=lane_spef, LRX_CLOCKS=" ".join(args.clock),
                       LRX_TABLE=str(table))
    with open(folder / "session.log", "w") as log:
        try:
            result = subprocess.run(shlex.split(args.pnr) + [str(args.script)], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return [], [f"session timed out after {args.timeout} s"]
    text = (folder / "session.log").read_text()
    if result.returncode != 0 or "clock_report: done" not in text or not table.is_file():
        return [], [f"session ended with {result.returncode}, see {folder}/session.log"]
    mismatches = [line for line in text.splitlines() if ".spef:" in line and "WARNING" in line]
    if mismatches:
        return [], [f"{len(mismatches)} parasitics that do not match the netlist, first: {mismatches[0]}"]
    return table.read_text().splitlines(), []


def summarize(lines, clocks, macro_cells):
    """Rows of figures by clock, and problems. Macro clock pins are counted apart from the registers."""
    registers = {clock: [] for clock in clocks}
    macros = {clock: [] for clock in clocks}
    names = {clock: [] for clock in clocks}
    cells = {clock: {} for clock in clocks}
    lane_pins = {}
    problems = []
    for line in lines:
        fields = line.split("\t")
        try:
            if fields[0] == "register" and len(fields) == 7:
                sinks = macros if fields[6] in macro_cells else registers
                sinks[fields[1]].append((float(fields[3]), int(fields[4]), fields[5]))
                names[fields[1]].append((fields[2], float(fields[3])))
            elif fields[0] == "cell" and len(fields) == 5:
                kind = "buffer" if fields[3] in ("buffer", "inverter") else "gate"
                key = (kind, "top" if fields[4] == "top" else "lanes")
                cells[fields[1]][key] = cells[fields[1]].get(key, 0) + 1
            elif fields[0] == "lane_pin" and len(fields) == 4:
                if not fields[1]:
                    problems.append(f"no clock reaches {fields[2]}")
                    continue
                lane_pins.setdefault(fields[1], []).append(float(fields[3]))
            elif fields[0] == "unannotated" and len(fields) == 3:
                problems.append(f"clock net of {fields[2]} ({fields[1]}) has no parasitics")
            else:
                raise ValueError
        except (KeyError, ValueError):
            return [], [f"unparsed line '{line}'"]
    rows = []
    for clock in clocks:
        found = registers[clock]
        if not found:
            problems.append(f"{clock} reaches no register")
            continue
        arrivals = [arrival for arrival, _, _ in found]
        levels = [level for _, level, _ in found]
        count = cells[clock]
        by_partition = {}
        for arrival, _, where in found:
            by_partition.setdefault("top" if where == "top" else "lanes", []).append(arrival)
        rows.append({
            "clock": clock, "registers": len(found), "min": min(arrivals), "mean": statistics.mean(arrivals),
            "max": max(arrivals), "skew": max(arrivals) - min(arrivals), "levels_min": min(levels),
            "levels_max": max(levels), "buffers_top": count.get(("buffer", "top"), 0),
            "buffers_lanes": count.get(("buffer", "lanes"), 0),
            "gates": count.get(("gate", "top"), 0) + count.get(("gate", "lanes"), 0),
            "lane_pins": lane_pins.get(clock, []),
            "means": {where: statistics.mean(values) for where, values in sorted(by_partition.items())},
            "macros": [arrival for arrival, _, _ in macros[clock]],
            "banks": bank_leads(names[clock], problems),
        })
    return rows, problems


def bank_leads(pins, problems):
    """Each SRAM bank's clock pin against the mean of its read registers' clock pins: (bank, pin, mean, lead)."""
    macro_pins = {}
    read_registers = {}
    for name, arrival in pins:
        macro = BANK_CLOCK_PIN.search(name)
        if macro:
            macro_pins[int(macro.group(1))] = arrival
            continue
        register = BANK_READ_REGISTER.search(name)
        if register:
            read_registers.setdefault(int(register.group(1)), []).append(arrival)
    leads = []
    for bank in sorted(set(macro_pins) | set(read_registers)):
        if bank not in macro_pins or bank not in read_registers:
            problems.append(f"bank {bank} has {'no clock pin' if bank not in macro_pins else 'no read registers'}")
            continue
        mean = statistics.mean(read_registers[bank])
        leads.append((bank, macro_pins[bank], mean, mean - macro_pins[bank]))
    return leads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--script", type=pathlib.Path, required=True)
    parser.add_argument("--chip-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--chip-spef", required=True, help="path with {corner}")
    parser.add_argument("--lane-spef", required=True, help="path with {corner}")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--macro-cell", action="append", default=[],
                        help="cell whose clock pins are no registers")
    parser.add_argument("--corner", type=pairs, action="append", required=True, help="NAME=LIB,LIB")
    parser.add_argument("--propagated", type=int, choices=(0, 1), required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    lines = ["clock trees from the clock pads to the register clock pins, rising edge, without derates",
             f"{'clock':10} {'corner':16} {'registers':>9} {'min ns':>7} {'mean ns':>7} {'max ns':>7} "
             f"{'skew ns':>7} {'levels':>7} {'buffers':>7} {'in lanes':>8} {'gates':>5}  lane pins ns"]
    failed = False
    if not args.propagated:
        lines.append("FAIL the data has ideal clocks, so there is no tree to report")
        failed = True
    for corner, libs in args.corner if not failed else []:
        session, problems = run_session(args, corner, libs)
        rows, more = summarize(session, args.clock, set(args.macro_cell)) if session else ([], [])
        for row in rows:
            pins = " ".join(f"{value:.3f}" for value in row["lane_pins"])
            lines.append(f"{row['clock']:10} {corner:16} {row['registers']:9d} {row['min']:7.3f} "
                         f"{row['mean']:7.3f} {row['max']:7.3f} {row['skew']:7.3f} "
                         f"{row['levels_min']:3d}-{row['levels_max']:<3d} {row['buffers_top']:7d} "
                         f"{row['buffers_lanes']:8d} {row['gates']:5d}  {pins}")
            if len(row["means"]) > 1:
                lines.append(f"{'':10} {'':16} mean {row['means']['lanes']:.3f} ns in the lanes, "
                             f"{row['means']['top']:.3f} ns at the top")
            if row["macros"]:
                lines.append(f"{'':10} {'':16} {len(row['macros'])} macro clock pins at "
                             f"{min(row['macros']):.3f} to {max(row['macros']):.3f} ns")
            for bank, pin, mean, lead in row["banks"]:
                lines.append(f"{'':10} {'':16} SRAM bank {bank}: clock pin {pin:.3f} ns, read registers' mean "
                             f"{mean:.3f} ns, lead {lead:.3f} ns")
        for problem in problems + more:
            lines.append(f"{'-':10} {corner:16} FAIL {problem}")
        failed = failed or bool(problems or more)
    lines.append("CLOCK TREE FAIL" if failed else "CLOCK TREE PASS")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
