#!/usr/bin/env python3
"""Hand-off check: each level's GDS against its abstract, then every level, mode and corner read from the
hand-off folder alone, one session each."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

MESSAGE = re.compile(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\]|^(Error|Warning):", re.M)
REQUIRED = ["setup_wns_ns", "hold_wns_ns"]
NETLIST_REQUIRED = ["unannotated_nets", "partially_annotated_nets", "abutted_port_nets"]


def pairs(text):
    name, _, files = text.partition("=")
    if not name or not files:
        raise argparse.ArgumentTypeError(f"expected NAME=FILE,FILE: {text}")
    return name, files.split(",")


def read_accepted(path):
    """Message id to (scope, reason); scope "kit" holds only where the message names no hand-off file."""
    accepted = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("any", "kit") or not fields[2].strip():
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        accepted[fields[0]] = (fields[1], fields[2])
    return accepted


def read_figures(path, required):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}: unparsed line '{line}'")
        figures[words[0]] = float(words[1])
    missing = [key for key in required if key not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def sessions(args):
    """(name, environment) of every session: each level's netlist in every mode and corner, then the chip's model."""
    folder = args.handoff
    lane, chip = folder / "lrx_lane", folder / "lrx_chip"
    for corner, kit_libs in args.corner:
        for mode in args.modes:
            yield f"lrx_lane/{mode}/{corner}", {
                "LRX_LEFS": args.kit_lefs,
                "LRX_LIBS": kit_libs,
                "LRX_NETLIST": [lane / "lrx_lane.v"], "LRX_TOP": "lrx_lane",
                "LRX_SPEF": [lane / f"lrx_lane_{corner}.spef"],
                "LRX_SDC": [lane / f"lrx_lane_{mode}_{corner}.sdc"], "LRX_MODEL": ""}
            yield f"lrx_chip/{mode}/{corner}", {
                "LRX_LEFS": args.kit_lefs + [lane / "lrx_lane.lef"],
                "LRX_LIBS": kit_libs + [lane / f"lrx_lane_{corner}.lib", chip / "bondpad_70x70.lib"],
                "LRX_NETLIST": [chip / "lrx_chip.v"], "LRX_TOP": "lrx_chip",
                "LRX_SPEF": [chip / f"lrx_chip_{corner}.spef"],
                "LRX_SDC": [chip / f"lrx_chip_{mode}_{corner}.sdc"], "LRX_MODEL": ""}
        # The model is written from the functional constraints, which are the only ones it serves
        yield f"lrx_chip model/func/{corner}", {
            "LRX_LEFS": args.kit_lefs[:2] + [chip / "lrx_chip.lef"],
            "LRX_LIBS": kit_libs[:1] + [chip / f"lrx_chip_{corner}.lib"],
            "LRX_NETLIST": [], "LRX_TOP": "board", "LRX_SPEF": [],
            "LRX_SDC": [chip / f"lrx_chip_func_{corner}.sdc"], "LRX_MODEL": "lrx_chip"}


def check_gds(folder, level):
    """The level's GDS has one top cell, named after the level, whose extent is the abstract's size."""
    try:
        import klayout.db
    except ImportError as error:
        return [f"no GDS reader: {error}"]
    gds, lef = folder / level / f"{level}.gds", folder / level / f"{level}.lef"
    missing = [str(path) for path in (gds, lef) if not path.is_file()]
    if missing:
        return [f"missing {path}" for path in missing]
    size = re.search(rf"MACRO {level}\n.*?SIZE ([\d.]+) BY ([\d.]+) ;", lef.read_text(), re.S)
    if not size:
        return [f"{lef}: no SIZE of {level}"]
    layout = klayout.db.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return [f"{gds}: top cells {tops}"]
    box = layout.top_cells()[0].dbbox()
    if (box.left, box.bottom) != (0, 0) or abs(box.width() - float(size[1])) > 1e-3 or \
            abs(box.height() - float(size[2])) > 1e-3:
        return [f"{gds}: extent {box} against the abstract's {size[1]} x {size[2]}"]
    return []


def check_scan(folder, level):
    """Every cell that the level's scan description names is in its netlist."""
    chains, netlist = folder / level / f"{level}_scan_chains.txt", folder / level / f"{level}.v"
    missing = [str(path) for path in (chains, netlist) if not path.is_file()]
    if missing:
        return [f"missing {path}" for path in missing]
    cells = {name.removeprefix("\\") for name in
             re.findall(r"^\s*\S+\s+(\\\S+|\S+)\s*\(", netlist.read_text(), re.M)}
    problems, chains_found = [], 0
    for line in chains.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#") or words == ["end"]:
            continue
        if words[0] == "chain":
            chains_found += 1
        elif words[0] in ("pos", "neg", "latch", "block") and len(words) >= 2:
            name = words[1].replace("\\", "")
            if name not in cells:
                problems.append(f"{chains.name}: {name} is not in {netlist.name}")
        else:
            problems.append(f"{chains.name}: unparsed line '{line}'")
    if chains_found == 0:
        problems.append(f"{chains.name}: no chain")
    return problems


def run_session(args, name, inputs):
    folder = args.out / name.replace(" ", "_")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "figures.txt").unlink(missing_ok=True)
    files = [pathlib.Path(path) for key, value in inputs.items() if key != "LRX_MODEL" and isinstance(value, list)
             for path in value]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        return None, [f"missing {path}" for path in missing]
    environment = dict(os.environ, LRX_OUT=str(folder.resolve()))
    for key, value in inputs.items():
        environment[key] = " ".join(str(path) for path in value) if isinstance(value, list) else value
    command = shlex.split(args.pnr) + [str(args.script)]
    with open(folder / "session.log", "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, [f"session timed out after {args.timeout} s"]
    text = (folder / "session.log").read_text()
    problems = []
    for match in MESSAGE.finditer(text):
        line = text[match.start():text.find("\n", match.start())].strip()
        scope, _ = args.accepted.get(match.group(2), (None, None))
        if scope == "any" or (scope == "kit" and str(args.handoff) not in line):
            continue
        problems.append(line)
    problems += [line.removeprefix("check handoff: ") for line in text.splitlines()
                 if line.startswith("check handoff: no parasitics")]
    if result.returncode != 0 or "check handoff: done" not in text:
        return None, problems + [f"session ended with {result.returncode}, see {folder}/session.log"]
    required = REQUIRED + ([] if inputs["LRX_MODEL"] else NETLIST_REQUIRED)
    try:
        figures = read_figures(folder / "figures.txt", required)
    except (OSError, ValueError) as error:
        return None, problems + [str(error)]
    if figures.get("unannotated_nets", 0) or figures.get("partially_annotated_nets", 0):
        problems.append(f"{figures['unannotated_nets']:.0f} nets without parasitics, "
                        f"{figures['partially_annotated_nets']:.0f} partly annotated")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--script", type=pathlib.Path, required=True)
    parser.add_argument("--handoff", type=pathlib.Path, required=True)
    parser.add_argument("--kit-lef", dest="kit_lefs", action="append", required=True,
                        help="the technology LEF first, then the standard cells', then the others")
    parser.add_argument("--corner", type=pairs, action="append", required=True,
                        help="NAME=LIB,LIB with the standard cells' Liberty first")
    parser.add_argument("--accepted", type=pathlib.Path, required=True,
                        help="tab-separated id, scope and reason of each message that may stand")
    parser.add_argument("--modes", default="func,shift,capture")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.modes = args.modes.split(",")
    try:
        args.accepted = read_accepted(args.accepted)
    except (OSError, ValueError) as error:
        print(f"HANDOFF CHECK FAIL: {error}")
        return 1
    args.corner = [(corner, [pathlib.Path(lib) for lib in libs]) for corner, libs in args.corner]
    args.kit_lefs = [pathlib.Path(lef) for lef in args.kit_lefs]

    args.out.mkdir(parents=True, exist_ok=True)
    lines = [f"hand-off views in {args.handoff}, read with plain Liberty, LEF, Verilog, SPEF and SDC",
             f"{'session':28} {'setup WNS':>10} {'hold WNS':>10} {'port nets':>10}  verdict"]
    failed = False
    for level in ("lrx_lane", "lrx_chip"):
        problems = check_gds(args.handoff, level)
        failed = failed or bool(problems)
        row = f"{level + ' GDS':28} {'-':>10} {'-':>10} {'-':>10}"
        lines.append(f"{row}  {'FAIL  ' + '; '.join(problems) if problems else 'pass'}")
    for level in ("lrx_lane", "lrx_chip"):
        problems = check_scan(args.handoff, level)
        failed = failed or bool(problems)
        shown = "; ".join(problems[:3]) + (f"; and {len(problems) - 3} more" if len(problems) > 3 else "")
        row = f"{level + ' scan chains':28} {'-':>10} {'-':>10} {'-':>10}"
        lines.append(f"{row}  {'FAIL  ' + shown if problems else 'pass'}")
    for name, inputs in sessions(args):
        figures, problems = run_session(args, name, inputs)
        if figures is None:
            row = f"{name:28} {'-':>10} {'-':>10} {'-':>10}"
        else:
            abutted = f"{figures['abutted_port_nets']:.0f}" if "abutted_port_nets" in figures else "-"
            row = f"{name:28} {figures['setup_wns_ns']:10.3f} {figures['hold_wns_ns']:10.3f} {abutted:>10}"
        failed = failed or figures is None or bool(problems)
        shown = "; ".join(problems[:3]) + (f"; and {len(problems) - 3} more" if len(problems) > 3 else "")
        lines.append(f"{row}  {'FAIL' if figures is None or problems else 'pass'}{'  ' + shown if problems else ''}")
    lines.append("Slack is reported, not judged: sign-off judges it. Port nets: chip port nets joined by abutment, "
                 "without wires or parasitics.")
    lines.append("HANDOFF CHECK FAIL" if failed else "HANDOFF CHECK PASS")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
