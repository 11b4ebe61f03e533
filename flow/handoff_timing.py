#!/usr/bin/env python3
"""Hand-off views against flat timing: worst setup and hold of each port class, per level, mode, speed grade and
corner."""

import argparse
import concurrent.futures
import os
import pathlib
import shlex
import subprocess
import sys

MODES = ("func", "shift", "capture")
CLASSES = ("lane_inputs", "dac_port", "return_port", "spi", "other_ports", "inside")
CLASS_TITLES = {"lane_inputs": "lane inputs", "dac_port": "DAC port", "return_port": "return port", "spi": "SPI",
                "other_ports": "other ports", "inside": "inside"}
SIDES = ("setup", "hold")


def graded_modes(args):
    """(mode, grade): the functional mode once for every grade, the test modes once for all ("both")."""
    return [("func", grade) for grade in args.grades] + [(mode, "both") for mode in MODES if mode != "func"]


def sessions(args, corners):
    handoff = args.handoff
    lane = handoff / "lrx_lane"
    chip = handoff / "lrx_chip"
    for corner, libs in corners:
        for mode, grade in graded_modes(args):
            # The flat constraints take the grade's period from the environment, the hand-off files hold it
            tag = f"{mode}_{grade}" if mode == "func" else mode
            sdcs = [args.root / f"constraints/lrx_chip_{mode}.sdc"]
            if mode == "func":
                sdcs.append(args.root / "constraints/lrx_chip_flat_func.sdc")
            yield (f"flat/{tag}/{corner}", {
                "LRX_KIND": "flat", "LRX_TOP": "lrx_chip", "LRX_LIBS": libs,
                "LRX_NETLISTS": [args.lane_netlist, args.chip_netlist],
                "LRX_SPEF": [pathlib.Path(args.chip_spef.format(corner=args.signoff_corner[corner]))],
                "LRX_LANE_SPEF": [pathlib.Path(args.lane_spef.format(corner=args.signoff_corner[corner]))],
                "LRX_SDC": sdcs, "LRX_CORE_PERIOD": args.grades.get(grade, "")})
            yield (f"lrx_lane/{tag}/{corner}", {
                "LRX_KIND": "netlist", "LRX_TOP": "lrx_lane", "LRX_LIBS": libs[:1],
                "LRX_NETLISTS": [lane / "lrx_lane.v"], "LRX_SPEF": [lane / f"lrx_lane_{corner}.spef"],
                "LRX_SDC": [lane / f"lrx_lane_{tag}_{corner}.sdc"]})
            view = "lrx_lane" + ("" if mode == "func" else f"_{mode}") + f"_{corner}.lib"
            yield (f"lrx_chip/{tag}/{corner}", {
                "LRX_KIND": "netlist", "LRX_TOP": "lrx_chip",
                "LRX_LIBS": libs + [lane / view, chip / "bondpad_70x70.lib"],
                "LRX_NETLISTS": [chip / "lrx_chip.v"], "LRX_SPEF": [chip / f"lrx_chip_{corner}.spef"],
                "LRX_SDC": [chip / f"lrx_chip_{tag}_{corner}.sdc"]})
        for grade in args.grades:
            yield (f"lrx_chip model/func_{grade}/{corner}", {
                "LRX_KIND": "model", "LRX_TOP": "lrx_chip",
                "LRX_LIBS": libs[:1] + [chip / f"lrx_chip_{corner}.lib"],
                "LRX_SDC": [chip / f"lrx_chip_func_{grade}_{corner}.sdc"]})


def run_session(args, name, inputs):
    folder = args.out / name.replace(" ", "_")
    folder.mkdir(parents=True, exist_ok=True)
    report = folder / "classes.txt"
    report.unlink(missing_ok=True)
    files = [path for key, value in inputs.items() if isinstance(value, list) for path in value]
    missing = [str(path) for path in files if not pathlib.Path(path).is_file()]
    if missing:
        return name, None, f"missing {', '.join(missing)}"
    environment = dict(os.environ, LRX_OUT=str(folder), LRX_REPORT=str(report))
    environment.pop("LRX_CORE_PERIOD", None)
    for key, value in inputs.items():
        if value == "":
            continue
        environment[key] = " ".join(str(item) for item in value) if isinstance(value, list) else value
    command = shlex.split(args.pnr) + [str(args.script)]
    with open(folder / "session.log", "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return name, None, f"timed out after {args.timeout} s"
    text = (folder / "session.log").read_text()
    if result.returncode != 0 or "view_timing: done" not in text or not report.is_file():
        return name, None, f"ended with {result.returncode}, see {folder}/session.log"
    slacks = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] not in SIDES:
            return name, None, f"unparsed line '{line}' in {report}"
        slacks[(fields[0], fields[1])] = float(fields[2])
    return name, slacks, None


def flat_class(level, klass, flat, side):
    """The flat figure that a view's class is held to, or None where flat timing has no such path."""
    if level == "lrx_lane":
        key = {"lane_inputs": "lane_inputs", "inside": "lane_inside", "other_ports": "lane_boundary"}[klass]
        return flat.get((side, key))
    if klass == "inside":
        values = [flat[(side, key)] for key in ("inside", "lane_inside", "lane_boundary") if (side, key) in flat]
        return min(values) if values else None
    return flat.get((side, klass))


def cell(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--script", type=pathlib.Path, required=True)
    parser.add_argument("--root", type=pathlib.Path, required=True)
    parser.add_argument("--handoff", type=pathlib.Path, required=True)
    parser.add_argument("--chip-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--lane-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chip-spef", required=True, help="with {corner} for sign-off's corner name")
    parser.add_argument("--lane-spef", required=True, help="with {corner} for sign-off's corner name")
    parser.add_argument("--corner", action="append", required=True,
                        help="CORNER=SIGNOFF_NAME=LIB,LIB,...: standard cells first")
    parser.add_argument("--grade", action="append", required=True,
                        help="GRADE=PERIOD: a speed grade by its core clock in MHz and its core period in ns")
    parser.add_argument("--run", required=True, help="the run whose build is read, named in the table")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--table", type=pathlib.Path, required=True)
    args = parser.parse_args()

    args.grades = dict(entry.split("=", 1) for entry in args.grade)
    corners = []
    args.signoff_corner = {}
    for entry in args.corner:
        corner, signoff_name, libs = entry.split("=", 2)
        args.signoff_corner[corner] = signoff_name
        corners.append((corner, [pathlib.Path(lib) for lib in libs.split(",")]))

    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = [pool.submit(run_session, args, name, inputs) for name, inputs in sessions(args, corners)]
        for job in concurrent.futures.as_completed(jobs):
            name, slacks, problem = job.result()
            if problem:
                failures.append(f"{name}: {problem}")
            else:
                results[name] = slacks

    rows = []
    worse = []
    shared = []
    for corner, _ in corners:
        for level in ("lrx_lane", "lrx_chip", "lrx_chip model"):
            for mode, grade in graded_modes(args):
                if level == "lrx_chip model" and mode != "func":
                    continue
                tag = f"{mode}_{grade}" if mode == "func" else mode
                name = f"{level}/{tag}/{corner}"
                flat_name = f"flat/{tag}/{corner}"
                if name not in results or flat_name not in results:
                    continue
                view, flat = results[name], results[flat_name]
                classes = [klass for klass in CLASSES if any((side, klass) in view for side in SIDES)]
                for klass in classes:
                    row = [level if level != "lrx_chip model" else "chip model", mode,
                           f"{grade} MHz" if grade != "both" else "both", corner, CLASS_TITLES[klass]]
                    for side in SIDES:
                        mine = view.get((side, klass))
                        theirs = flat_class(level.split()[0] if level != "lrx_chip model" else "lrx_chip",
                                            klass, flat, side)
                        gap = None if mine is None or theirs is None else mine - theirs
                        row += [cell(mine), cell(theirs), "-" if gap is None else f"{gap:+.3f}"]
                        if mine is not None and mine < 0 and (theirs is None or theirs >= 0):
                            worse.append(f"{name} {klass} {side}: view {mine:.3f}, flat {cell(theirs)}")
                        elif mine is not None and mine < 0:
                            shared.append(f"{name} {klass} {side}: view {mine:.3f}, flat {theirs:.3f}")
                    rows.append(row)

    header = ["level", "mode", "grade", "corner", "paths", "setup view", "setup flat", "gap", "hold view", "hold flat",
              "gap"]
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    build = f"run {args.run}'s build" if args.run.isdigit() else f"the build of make {args.run}"
    lines = [f".. Generated by flow/handoff_timing.py (make handoff-timing) from {build}; "
             "do not edit by hand.", "", rule, "  ".join(item.ljust(width) for item, width in zip(header, widths)),
             rule]
    lines += ["  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    args.table.write_text("\n".join(lines))
    print("\n".join(lines))

    for failure in sorted(failures):
        print(f"handoff timing: {failure}")
    for line in worse:
        print(f"handoff timing: a view violates where flat timing does not: {line}")
    # A miss that the views share with flat timing is the layout's, which sign-off and flat timing judge
    for line in shared:
        print(f"handoff timing: the view and flat timing miss alike: {line}")

    # Each grade's verdict: its functional rows and the test modes' that serve it
    for grade in args.grades:
        tags = [f"func_{grade}", "shift", "capture"]
        count = sum(1 for row in rows if row[2] in (f"{grade} MHz", "both"))
        bad = [item for item in sorted(failures) + worse if item.split("/")[1] in tags]
        print(f"handoff timing, {grade} MHz grade (core_clk {args.grades[grade]} ns): {count} rows, "
              f"{'FAIL' if bad or not count else 'pass'}")
    if failures or worse or not rows:
        print("HANDOFF TIMING FAIL")
        return 1
    print("HANDOFF TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
