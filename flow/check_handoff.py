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

# Spare cells of the chip: the sets and the cells of each (specification, "Floorplan")
SPARE_SETS = 30
SPARE_SET = {"sg13g2_sdfrbpq_1": 2, "sg13g2_mux2_1": 2, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_2": 2,
             "sg13g2_a21oi_1": 1, "sg13g2_buf_8": 2, "sg13g2_buf_16": 1, "sg13g2_tiehi": 1, "sg13g2_tielo": 1}
SPARE_TIES = {"sg13g2_tiehi", "sg13g2_tielo"}
ORIENTATIONS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
BACKSLASH = "\\"
NETLIST_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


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


def lane_view(mode, corner):
    """The lane's timing view for a chip session: the functional one of every grade, or the test mode's own."""
    return f"lrx_lane_{corner}.lib" if mode.startswith("func") else f"lrx_lane_{mode}_{corner}.lib"


def sdc_modes(args):
    """The modes with constraints of their own: functional once per grade, then the test modes."""
    return [f"func_{grade}" for grade in args.grades] + [mode for mode in args.modes if mode != "func"]


def sessions(args):
    """(name, environment) of every session: each level's netlist in every mode and corner, then the chip's model
    at every grade."""
    folder = args.handoff
    lane, chip = folder / "lrx_lane", folder / "lrx_chip"
    for corner, kit_libs in args.corner:
        for mode in sdc_modes(args):
            yield f"lrx_lane/{mode}/{corner}", {
                "LRX_LEFS": args.kit_lefs,
                "LRX_LIBS": kit_libs,
                "LRX_NETLIST": [lane / "lrx_lane.v"], "LRX_TOP": "lrx_lane",
                "LRX_SPEF": [lane / f"lrx_lane_{corner}.spef"],
                "LRX_SDC": [lane / f"lrx_lane_{mode}_{corner}.sdc"], "LRX_MODEL": "", "LRX_SPARES": ""}
            yield f"lrx_chip/{mode}/{corner}", {
                "LRX_LEFS": args.kit_lefs + [lane / "lrx_lane.lef"],
                "LRX_LIBS": kit_libs + [lane / lane_view(mode, corner), chip / "bondpad_70x70.lib"],
                "LRX_NETLIST": [chip / "lrx_chip.v"], "LRX_TOP": "lrx_chip",
                "LRX_SPEF": [chip / f"lrx_chip_{corner}.spef"],
                "LRX_SDC": [chip / f"lrx_chip_{mode}_{corner}.sdc"], "LRX_MODEL": "",
                "LRX_SPARES": str((args.out / "spare_instances.txt").resolve())}
        # The model is written from the functional constraints, which are the only ones it serves, and one model
        # serves both grades
        for grade in args.grades:
            yield f"lrx_chip model/func_{grade}/{corner}", {
                "LRX_LEFS": args.kit_lefs[:2] + [chip / "lrx_chip.lef"],
                "LRX_LIBS": kit_libs[:1] + [chip / f"lrx_chip_{corner}.lib"],
                "LRX_NETLIST": [], "LRX_TOP": "board", "LRX_SPEF": [],
                "LRX_SDC": [chip / f"lrx_chip_func_{grade}_{corner}.sdc"], "LRX_MODEL": "lrx_chip", "LRX_SPARES": ""}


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


def lef_directions(paths):
    """Signal pins of every LEF macro with their direction."""
    directions, macro, pin = {}, None, None
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                directions[macro] = {}
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][pin] = words[1]
            elif words[:1] == ["USE"] and macro and pin and words[1] in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] in (pin, macro):
                macro, pin = (None, None) if words[1] == macro else (macro, None)
    return directions


def read_netlist(path):
    """Instance name to master and pin connections, net to the instance pins on it, nets that an assign or a
    port names, and the statements that could not be read, of a flat netlist."""
    instances, loads, assigned, unparsed = {}, {}, set(), []
    for statement in path.read_text().split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in NETLIST_KEYWORDS:
            if words and words[0] == "assign":
                assigned.update(re.findall(r"\\\S+|[\w.$]+", words[1]))
            elif words and words[0] in ("input", "output", "inout"):
                assigned.add(words[1].split()[-1])
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            unparsed.append(" ".join(statement.split())[:80])
            continue
        name = match[2].removeprefix("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+\s*)?[^()]*)\)", match[3]):
            net = net.strip()
            if net.startswith("{") and net.endswith("}"):
                # A bus pin takes a concatenation, most significant bit first
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                pins.update((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
            elif net:
                pins[pin] = net
        instances[name] = (match[1], pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return instances, loads, assigned, unparsed


def read_spare_file(path):
    """Set number to its (place, instance, master, state, output nets) lines, and the lines that could not be
    read, of the chip's spare-cell file."""
    lines = path.read_text().splitlines()
    sets, problems = {}, []
    if not lines or not lines[0].startswith("# Spare cells of lrx_chip, generated by"):
        problems.append(f"{path.name}: no header line")
    for line in lines[1:]:
        if line.startswith("#"):
            continue
        words = line.split()
        try:
            number, place, name, master, x, y, orientation, state, outputs = words
            number, x, y = int(number), float(x), float(y)
            if orientation not in ORIENTATIONS or state not in ("left", "taken"):
                raise ValueError
        except ValueError:
            problems.append(f"{path.name}: unparsed line '{line}'")
            continue
        sets.setdefault(number, []).append((place, name, master, state, outputs.split(",")))
    return sets, problems


def spare_instances(folder):
    """Every instance that the chip's spare-cell file lists, whatever its state; none where the file is
    missing or unreadable, which the spare-cell check reports."""
    try:
        sets, _ = read_spare_file(folder / "lrx_chip" / "lrx_chip_spare_cells.txt")
    except OSError:
        return set()
    return {name for cells in sets.values() for _, name, _, _, _ in cells}


def check_spares(folder, lefs):
    """The chip's spare-cell file against its netlist. Every listed cell is there with its master and output
    nets, each set's built cells are complete, a left cell has every input on a tie cell of its own set and
    an output that drives nothing, a taken cell has some input on a net that no tie cell drives, and no cell
    named as a spare is left out."""
    spares, netlist = folder / "lrx_chip" / "lrx_chip_spare_cells.txt", folder / "lrx_chip" / "lrx_chip.v"
    missing = [str(path) for path in (spares, netlist) if not path.is_file()]
    if missing:
        return [f"missing {path}" for path in missing]
    sets, problems = read_spare_file(spares)

    instances, loads, assigned, unparsed = read_netlist(netlist)
    problems += [f"{netlist.name}: unparsed statement '{statement}'" for statement in unparsed]
    directions = lef_directions(lefs)
    if len(sets) != SPARE_SETS:
        problems.append(f"{spares.name}: {len(sets)} sets, {SPARE_SETS} expected")
    names = [name for cells in sets.values() for _, name, _, _, _ in cells]
    listed = set(names)
    problems += [f"{name} is listed more than once" for name in sorted(listed) if names.count(name) > 1]
    problems += [f"{name} is not in {spares.name}" for name in sorted(instances)
                 if name.startswith("lrx_spare") and name not in listed]
    tie_nets = {net for master, pins in instances.values() if master in SPARE_TIES
                for pin, net in pins.items() if directions.get(master, {}).get(pin) == "OUTPUT"}
    for number, cells in sorted(sets.items()):
        masters = {}
        for _, name, master, _, _ in cells:
            if name.startswith("lrx_spare"):
                masters[master] = masters.get(master, 0) + 1
        if masters != SPARE_SET:
            problems.append(f"set {number}: built cells {sorted(masters.items())} are not a full set")
        if len({place for place, _, _, _, _ in cells}) != 1:
            problems.append(f"set {number}: more than one place")
        found = []
        for _, name, master, state, outputs in cells:
            if name not in instances:
                problems.append(f"{name} is not in {netlist.name}")
            elif instances[name][0] != master:
                problems.append(f"{name} is a {instances[name][0]} in {netlist.name}, {master} in {spares.name}")
            elif master not in directions:
                problems.append(f"{name}: no LEF pins of {master}")
            else:
                found.append((name, state, outputs))
        ties = {instances[name][1].get(pin) for name, _, _ in found if instances[name][0] in SPARE_TIES
                for pin, direction in directions[instances[name][0]].items() if direction == "OUTPUT"} - {None}
        members = {name for name, _, _ in found}
        for name, state, outputs in found:
            master, pins = instances[name]
            inputs = [pin for pin, direction in directions[master].items() if direction == "INPUT"]
            output_pins = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
            nets = [pins[pin].removeprefix(BACKSLASH) if pin in pins else "-" for pin in output_pins]
            if nets != outputs:
                problems.append(f"{name}: output nets {','.join(nets)} in {netlist.name}, "
                                f"{','.join(outputs)} in {spares.name}")
            if state == "taken" and master in SPARE_TIES:
                if not any(other not in members for pin in output_pins for other, _ in loads.get(pins.get(pin), [])):
                    problems.append(f"{name} is taken but ties only cells of set {number}")
                continue
            if state == "taken":
                problems += [f"{name}/{pin} is open" for pin in inputs if pin not in pins]
                if all(pins.get(pin) in tie_nets for pin in inputs):
                    problems.append(f"{name} is taken but has every input on a tie cell")
                continue
            problems += [f"{name}/{pin} is not tied to a tie cell of set {number}" for pin in inputs
                         if pins.get(pin) not in ties]
            for pin in output_pins:
                net = pins.get(pin)
                if net is None:
                    continue
                others = [item for item in loads.get(net, []) if item != (name, pin)]
                if master in SPARE_TIES:
                    if any(other not in members for other, _ in others) or net in assigned:
                        problems.append(f"{name}/{pin} ties pins outside set {number}")
                elif others or net in assigned:
                    problems.append(f"{name}/{pin} drives {net}")
    return problems


def check_outputs(folder, level, lefs, spares):
    """Every output of the level's netlist whose net reaches no other pin, a port or an assign belongs to one of
    the spare cells given. Gives the problems and those spare outputs."""
    netlist = folder / level / f"{level}.v"
    if not netlist.is_file():
        return [f"missing {netlist}"], []
    instances, loads, assigned, unparsed = read_netlist(netlist)
    problems = [f"{netlist.name}: unparsed statement '{statement}'" for statement in unparsed]
    directions = lef_directions(lefs + ([folder / "lrx_lane" / "lrx_lane.lef"] if level == "lrx_chip" else []))
    dangling, unknown = [], set()
    for name, (master, pins) in sorted(instances.items()):
        if master not in directions:
            unknown.add(master)
            continue
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) != "OUTPUT" or len(loads[net]) > 1 or net in assigned or \
                    re.sub(r"\[\d+\]$", "", net) in assigned:
                continue
            if name in spares:
                dangling.append(f"{name}/{pin}")
            else:
                problems.append(f"{name}/{pin} drives {net.removeprefix(BACKSLASH)}, which reaches no other pin, "
                                f"and {name} is not a listed spare cell")
    problems += [f"{netlist.name}: no LEF pins of {master}" for master in sorted(unknown)]
    return problems, dangling


def run_session(args, name, inputs):
    folder = args.out / name.replace(" ", "_")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "figures.txt").unlink(missing_ok=True)
    files = [pathlib.Path(path) for value in inputs.values() if isinstance(value, list) for path in value]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        return None, [f"missing {path}" for path in missing]
    # A hand-off file must not need the flow's period variable
    environment = dict(os.environ, LRX_OUT=str(folder.resolve()))
    environment.pop("LRX_CORE_PERIOD", None)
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
    problems += [line.removeprefix("check handoff: ") + ", and its cell is not a listed spare"
                 for line in text.splitlines()
                 if line.startswith("check handoff: ") and line.endswith(" drives nothing")
                 and not line.startswith("check handoff: spare ")]
    if result.returncode != 0 or "check handoff: done" not in text:
        return None, problems + [f"session ended with {result.returncode}, see {folder}/session.log"]
    required = REQUIRED + ([] if inputs["LRX_MODEL"] else NETLIST_REQUIRED)
    try:
        figures = read_figures(folder / "figures.txt", required)
    except (OSError, ValueError) as error:
        return None, problems + [str(error)]
    mode = name.split("/")[1]
    if mode.startswith("func_"):
        expected = args.grades[mode.removeprefix("func_")]
        if abs(figures.get("core_period_ns", -1.0) - expected) > 1e-4:
            problems.append(f"core_clk period {figures.get('core_period_ns', 'not found')}, {expected} ns expected")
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
    parser.add_argument("--grade", action="append", required=True,
                        help="GRADE=PERIOD: a speed grade by its core clock in MHz and its core period in ns")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.modes = args.modes.split(",")
    try:
        args.grades = {grade: float(period) for grade, _, period in (entry.partition("=") for entry in args.grade)}
    except ValueError:
        print(f"HANDOFF CHECK FAIL: unparsed --grade {args.grade}")
        return 1
    try:
        args.accepted = read_accepted(args.accepted)
    except (OSError, ValueError) as error:
        print(f"HANDOFF CHECK FAIL: {error}")
        return 1
    args.corner = [(corner, [pathlib.Path(lib) for lib in libs]) for corner, libs in args.corner]
    args.kit_lefs = [pathlib.Path(lef) for lef in args.kit_lefs]

    args.out.mkdir(parents=True, exist_ok=True)
    grades = ", ".join(f"{grade} MHz at {period} ns" for grade, period in args.grades.items())
    lines = [f"hand-off views in {args.handoff}, read with plain Liberty, LEF, Verilog, SPEF and SDC",
             f"speed grades: {grades}; func_GRADE is that grade's functional mode, shift and capture serve both",
             f"{'session':32} {'core_clk':>8} {'setup WNS':>10} {'hold WNS':>10} {'port nets':>10}  verdict"]
    failed = False
    for level in ("lrx_lane", "lrx_chip"):
        problems = check_gds(args.handoff, level)
        failed = failed or bool(problems)
        row = f"{level + ' GDS':32} {'-':>8} {'-':>10} {'-':>10} {'-':>10}"
        lines.append(f"{row}  {'FAIL  ' + '; '.join(problems) if problems else 'pass'}")
    for level in ("lrx_lane", "lrx_chip"):
        problems = check_scan(args.handoff, level)
        failed = failed or bool(problems)
        shown = "; ".join(problems[:3]) + (f"; and {len(problems) - 3} more" if len(problems) > 3 else "")
        row = f"{level + ' scan chains':32} {'-':>8} {'-':>10} {'-':>10} {'-':>10}"
        lines.append(f"{row}  {'FAIL  ' + shown if problems else 'pass'}")
    problems = check_spares(args.handoff, args.kit_lefs)
    (args.out / "spare_cells.txt").write_text("".join(f"{problem}\n" for problem in problems))
    failed = failed or bool(problems)
    shown = "; ".join(problems[:3]) + (f"; and {len(problems) - 3} more" if len(problems) > 3 else "")
    row = f"{'lrx_chip spare cells':32} {'-':>8} {'-':>10} {'-':>10} {'-':>10}"
    lines.append(f"{row}  {'FAIL  ' + shown if problems else 'pass'}")

    # Only the chip has spare cells, so every lane output must reach another pin
    spares = spare_instances(args.handoff)
    (args.out / "spare_instances.txt").write_text("".join(f"{name}\n" for name in sorted(spares)))
    dangling, found = [], []
    for level in ("lrx_lane", "lrx_chip"):
        problems, spare_outputs = check_outputs(args.handoff, level, args.kit_lefs,
                                                spares if level == "lrx_chip" else set())
        dangling += spare_outputs
        found += problems
        failed = failed or bool(problems)
        shown = "; ".join(problems[:3]) + (f"; and {len(problems) - 3} more" if len(problems) > 3 else "")
        row = f"{level + ' dangling outputs':32} {'-':>8} {'-':>10} {'-':>10} {'-':>10}"
        lines.append(f"{row}  {'FAIL  ' + shown if problems else 'pass'}")
    (args.out / "dangling_outputs.txt").write_text("".join(f"{problem}\n" for problem in found))

    for name, inputs in sessions(args):
        figures, problems = run_session(args, name, inputs)
        if figures is None:
            row = f"{name:32} {'-':>8} {'-':>10} {'-':>10} {'-':>10}"
        else:
            abutted = f"{figures['abutted_port_nets']:.0f}" if "abutted_port_nets" in figures else "-"
            period = f"{figures['core_period_ns']:.3f}" if "core_period_ns" in figures else "-"
            row = (f"{name:32} {period:>8} {figures['setup_wns_ns']:10.3f} {figures['hold_wns_ns']:10.3f} "
                   f"{abutted:>10}")
        failed = failed or figures is None or bool(problems)
        shown = "; ".join(problems[:3]) + (f"; and {len(problems) - 3} more" if len(problems) > 3 else "")
        lines.append(f"{row}  {'FAIL' if figures is None or problems else 'pass'}{'  ' + shown if problems else ''}")
    lines.append("Slack is reported, not judged: sign-off judges it. Port nets: chip port nets joined by abutment, "
                 "without wires or parasitics.")
    if dangling:
        lines.append(f"Spare-cell outputs whose net reaches no other pin, which need no parasitics: "
                     f"{', '.join(sorted(dangling))}.")
    lines.append("HANDOFF CHECK FAIL" if failed else "HANDOFF CHECK PASS")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
