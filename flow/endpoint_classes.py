#!/usr/bin/env python3
"""Endpoints of the routed chip by class and unit at two core periods, and the SRAM clock feed's lead."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys

SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
LANE_MASTER = "lrx_lane"
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
LATCH = re.compile(r"^sg13g2_dl\w*_\d+$")
FLOP = re.compile(r"^sg13g2_s?df\w*_\d+$")
SRAM_PIN_CLASSES = {"A_ADDR": "SRAM address", "A_DIN": "SRAM write data", "A_MEN": "SRAM enables",
                    "A_WEN": "SRAM enables", "A_REN": "SRAM enables"}
BANKS = 8
CORE_CLOCK = "core_clk"
READ_REGISTERS = 32
# Slack at the faster grade below which an endpoint is counted as a near miss
NEAR = 0.5

CLASS_ORDER = ["register to register", "SRAM read", "SRAM address", "SRAM write data", "SRAM enables",
               "clock gate enables", "into the lanes", "from the lanes", "clock crossings", "input ports",
               "output ports", "max-delay bounds", "lockup latches", "clock gating checks", "recovery and removal"]


class Unparsed(Exception):
    pass


def session(args, period, corner, libs):
    folder = args.out / f"{period}" / corner
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / "endpoints.tsv"
    table.unlink(missing_ok=True)
    spef = args.spef.format(corner=corner)
    inputs = [args.odb, spef, *args.sdc, *libs, str(args.script)]
    missing = [name for name in inputs if not os.path.isfile(name)]
    if missing:
        raise Unparsed(f"missing input {', '.join(missing)}")
    environment = dict(os.environ, LRX_LIBS=" ".join(libs), LRX_ODB=args.odb, LRX_SPEF=spef,
                       LRX_SDC=" ".join(args.sdc), LRX_CORE_PERIOD=period, LRX_OUT=str(folder),
                       LRX_TABLE=str(table))
    command = shlex.split(args.pnr) + [str(args.script)]
    with open(folder / "session.log", "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout, cwd=args.root)
    if result.returncode != 0 or "endpoint_classes: done" not in (folder / "session.log").read_text():
        raise Unparsed(f"session {period} {corner} ended with {result.returncode}, see {folder}/session.log")
    return table


def number(text, line):
    try:
        return float(text)
    except ValueError:
        raise Unparsed(f"not a number '{text}' in: {line}") from None


def read_table(path, period):
    if not path.is_file():
        raise Unparsed(f"missing table {path}")
    ends = []
    worst = {}
    arrivals = {}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise Unparsed(f"{path}: table does not end with 'done'")
    for line in lines[:-1]:
        fields = line.split("\t")
        kind = fields[0]
        if kind == "period" and len(fields) == 2:
            if abs(number(fields[1], line) - float(period)) > 1e-6:
                raise Unparsed(f"{path}: period {fields[1]}, {period} expected")
        elif kind == "end" and len(fields) == 10:
            side, role, slack, endpoint, end_master, startpoint, start_master, launch, capture = fields[1:]
            if side not in ("max", "min"):
                raise Unparsed(f"{path}: unknown side in: {line}")
            ends.append({"side": side, "role": role, "slack": number(slack, line), "endpoint": endpoint,
                         "end_master": end_master, "startpoint": startpoint, "start_master": start_master,
                         "launch": launch, "capture": capture})
        elif kind == "worst" and len(fields) == 3:
            worst[fields[1]] = number(fields[2], line)
        elif kind == "arrival" and len(fields) == 5:
            bank = int(number(fields[1], line))
            arrivals.setdefault(bank, []).append((fields[2], number(fields[3], line), number(fields[4], line)))
        else:
            raise Unparsed(f"{path}: unparsed line: {line}")
    for side in ("max", "min"):
        slacks = [end["slack"] for end in ends if end["side"] == side]
        if side not in worst or not slacks:
            raise Unparsed(f"{path}: no {side} endpoints or no worst {side} slack")
        if abs(min(slacks) - worst[side]) > 1e-5:
            raise Unparsed(f"{path}: worst {side} endpoint {min(slacks):.6f} differs from the timer's {worst[side]:.6f}")
    # An endpoint that two clocks capture has a path in each group; its worst one stands for it
    worst_ends = {}
    for end in ends:
        key = (end["side"], end["endpoint"])
        if key not in worst_ends or end["slack"] < worst_ends[key]["slack"]:
            worst_ends[key] = end
    ends = list(worst_ends.values())
    if sorted(arrivals) != list(range(BANKS)):
        raise Unparsed(f"{path}: arrivals for banks {sorted(arrivals)}, {BANKS} expected")
    return ends, arrivals


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(pin, master):
    if master == "port":
        return "ports"
    parts = instance(pin).split(".")
    if parts[0] == "u_path" and len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    if parts[0].startswith("u_") and (len(parts) > 1 or master == LANE_MASTER):
        return parts[0]
    return "top"


def classify(end):
    role = end["role"]
    if role in ("recovery", "removal"):
        return "recovery and removal"
    if "gat" in role:
        return "clock gating checks"
    if end["capture"] == "none":
        return "max-delay bounds"
    if end["end_master"] == "port":
        return "output ports"
    if end["start_master"] == "port":
        return "input ports"
    if end["end_master"] == SRAM_MASTER:
        pin = re.sub(r"\[\d+\]$", "", end["endpoint"].rsplit("/", 1)[-1])
        if pin not in SRAM_PIN_CLASSES:
            raise Unparsed(f"unknown SRAM pin {end['endpoint']}")
        return SRAM_PIN_CLASSES[pin]
    if end["start_master"] == SRAM_MASTER:
        return "SRAM read"
    if end["end_master"] == LANE_MASTER:
        return "into the lanes"
    if end["start_master"] == LANE_MASTER:
        return "from the lanes"
    if end["launch"] != end["capture"]:
        return "clock crossings"
    if CLOCK_GATE.match(end["end_master"]):
        return "clock gate enables"
    if role == "latch setup" or LATCH.match(end["end_master"]):
        return "lockup latches"
    if FLOP.match(end["end_master"]):
        return "register to register"
    raise Unparsed(f"unclassified endpoint {end['endpoint']} ({end['end_master']}, {role}) from {end['startpoint']}")


def group(ends):
    groups = {}
    for end in ends:
        key = (end["side"], classify(end), unit(end["endpoint"], end["end_master"]))
        groups.setdefault(key, []).append((end["slack"], CORE_CLOCK in (end["launch"], end["capture"])))
    return groups


def cell(slacks, limit=0.0):
    if not slacks:
        return "", ""
    return str(sum(1 for slack, _ in slacks if slack < limit)), f"{min(slack for slack, _ in slacks):.3f}"


# Only paths that start or end on the core clock move with its period
def core_candidates(slacks, limit):
    return str(sum(1 for slack, core in slacks if core and slack < limit))


def short(corner):
    return corner.split("_")[0]


def group_table(results, periods, corner, side):
    slow_period, fast_period = periods[0], periods[-1]
    margin = float(slow_period) - float(fast_period)
    header = ["class", "unit", "endpoints"]
    for period in periods:
        header += [f"fail {period}", f"worst {period}"]
    candidates = side == "max" and len(periods) > 1
    if candidates:
        header += [f"core < {margin:.3f} at {slow_period}", f"< {NEAR:.1f} at {fast_period}"]
    keys = set()
    for period in periods:
        keys |= {key for key in results[period, corner] if key[0] == side}
    rows = []
    for key in sorted(keys, key=lambda key: (CLASS_ORDER.index(key[1]), key[2])):
        row = [key[1], key[2], str(len(results[slow_period, corner].get(key, [])))]
        for period in periods:
            row += cell(results[period, corner].get(key, []))
        if candidates:
            row.append(core_candidates(results[slow_period, corner].get(key, []), margin))
            row.append(cell(results[fast_period, corner].get(key, []), NEAR)[0])
        rows.append(row)
    return header, rows


def class_table(results, periods, corner):
    slow_period, fast_period = periods[0], periods[-1]
    margin = float(slow_period) - float(fast_period)
    header = ["class", "endpoints"]
    for period in periods:
        header += [f"fail {period}", f"worst {period}"]
    header.append(f"worst unit at {fast_period}")
    if len(periods) > 1:
        header += [f"core < {margin:.3f} at {slow_period}", f"< {NEAR:.1f} at {fast_period}"]
    rows = []
    for name in CLASS_ORDER:
        units = {key[2]: slacks for key, slacks in results[fast_period, corner].items() if key[:2] == ("max", name)}
        if not units:
            continue
        merged = {period: [slack for key, slacks in results[period, corner].items() if key[:2] == ("max", name)
                           for slack in slacks] for period in periods}
        row = [name, str(len(merged[slow_period]))]
        for period in periods:
            row += cell(merged[period])
        row.append(min(units, key=lambda unit: min(units[unit])[0]))
        if len(periods) > 1:
            row += [core_candidates(merged[slow_period], margin), cell(merged[fast_period], NEAR)[0]]
        rows.append(row)
    return header, rows


def lead_table(arrivals, reads, periods, corners):
    header = ["bank"]
    for corner in corners:
        header += [f"A_CLK {short(corner)}", f"registers {short(corner)}", f"lead {short(corner)}"]
    header += [f"read {short(corners[0])} {period}" for period in periods]
    rows = []
    for bank in range(BANKS):
        row = [str(bank)]
        for corner in corners:
            pins = arrivals[corner][bank]
            macro = [late for name, late, _ in pins if name.endswith("/A_CLK")]
            registers = [late for name, late, _ in pins if not name.endswith("/A_CLK")]
            if len(macro) != 1 or len(registers) != READ_REGISTERS:
                raise Unparsed(f"bank {bank} at {corner}: {len(macro)} macro clock pins, {len(registers)} registers")
            mean = sum(registers) / len(registers)
            row += [f"{macro[0]:.3f}", f"{mean:.3f}", f"{mean - macro[0]:.3f}"]
        for period in periods:
            slacks = reads[period, corners[0]].get(bank, [])
            if not slacks:
                raise Unparsed(f"bank {bank}: no read paths at {corners[0]} {period}")
            row.append(f"{min(slacks):.3f}")
        rows.append(row)
    return header, rows


def rst(header, rows):
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def pairs(text):
    name, _, files = text.partition("=")
    if not name or not files:
        raise argparse.ArgumentTypeError(f"expected NAME=FILE,FILE: {text}")
    return name, files.split(",")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", default="openroad -no_splash -no_init -threads 1 -exit",
                        help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--script", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent / "endpoint_classes.tcl")
    parser.add_argument("--root", default=".", help="folder the sessions run in")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True, help="path with {corner}")
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--corner", type=pairs, action="append", required=True, help="NAME=LIB,LIB, slow first")
    parser.add_argument("--period", action="append", required=True, help="core period in ns, longest first")
    parser.add_argument("--tables", type=pathlib.Path, help="read the tables of an earlier run from this folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    periods = sorted(args.period, key=float, reverse=True)
    corners = [name for name, _ in args.corner]
    tables = {}
    try:
        if args.tables:
            for period in periods:
                for corner in corners:
                    tables[period, corner] = args.tables / period / corner / "endpoints.tsv"
        else:
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                futures = {(period, corner): pool.submit(session, args, period, corner, libs)
                           for period in periods for corner, libs in args.corner}
                for key, future in futures.items():
                    tables[key] = future.result()
        results = {}
        arrivals = {}
        reads = {}
        for (period, corner), path in tables.items():
            ends, bank_arrivals = read_table(path, period)
            results[period, corner] = group(ends)
            arrivals[corner] = bank_arrivals
            reads[period, corner] = {}
            for end in ends:
                match = re.match(r"u_path\.u_buffer\.u_bank(\d)\.u_sram/A_DOUT", end["startpoint"])
                if end["side"] == "max" and match:
                    reads[period, corner].setdefault(int(match.group(1)), []).append(end["slack"])
        lines = [f"endpoints of {args.odb} on {args.spef}, core period {' and '.join(periods)} ns"]
        for corner in corners:
            lines += ["", f"by class, setup, recovery and bounds, {short(corner)} corner",
                      rst(*class_table(results, periods, corner))]
        for corner in corners:
            for side, name in (("max", "setup, recovery and bounds"), ("min", "hold and removal")):
                lines += ["", f"{name}, {short(corner)} corner", rst(*group_table(results, periods, corner, side))]
        lines += ["", "SRAM clock pin against its read registers' mean, as built, and the worst read (ns)",
                  rst(*lead_table(arrivals, reads, periods, corners))]
    except (Unparsed, OSError, subprocess.TimeoutExpired) as error:
        print(f"endpoint_classes: FAIL: {error}", file=sys.stderr)
        return 1
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
