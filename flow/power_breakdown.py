#!/usr/bin/env python3
"""Power of a routed chip by net class, from a per-instance power table, its flat netlist and the workload's
activity."""

import argparse
import json
import pathlib
import re
import sys
from collections import defaultdict

CLASSES = (
    ("trunk", "Clock trunk and distribution"),
    ("gate_pins", "Clock gates, clock pins"),
    ("gated", "Gated branches"),
    ("sram_feed", "SRAM clock feed"),
    ("ungated_registers", "Ungated registers"),
    ("gated_registers", "Gated registers"),
    ("logic", "Logic"),
    ("srams", "SRAMs"),
    ("pads", "Pads"),
    ("lanes", "Lanes"),
    ("physical", "Fill and antenna cells"),
)

# What each class's activity counts, per core_clk cycle
ACTIVITY_PINS = {
    "trunk": "output nets", "gate_pins": "gate CLK pins", "gated": "output nets", "sram_feed": "output nets",
    "ungated_registers": "CLK pins", "gated_registers": "CLK pins", "logic": "output nets",
    "srams": "A_CLK pins", "pads": "core-side nets", "lanes": "", "physical": "",
}

# Kit cells by name
REGISTER = re.compile(r"sg13g2_(s?dfr\w*|dll\w*|dlh\w*)$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")
LOGIC = re.compile(r"sg13g2_(a\d+o\w*|o\d+a\w*|nand\w+|nor\w+|and\d\w*|or\d\w*|xor\w+|xnor\w+|mux\w+|buf_\d+|inv_\d+|"
                   r"dlygate\w+|tiehi|tielo)$")
PHYSICAL = re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp)$")
PADS = re.compile(r"(sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_70x70)$")
SRAM = re.compile(r"RM_IHPSG13_\w+$")
LANE = "lrx_lane"

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PAD_OUTPUTS = {"sg13g2_IOPadIn": "p2c", "sg13g2_IOPadOut16mA": "pad"}
REGISTER_CLOCK = {"CLK", "GATE_N", "GATE"}
FORWARDED_CLOCK_PADS = ("u_pads.u_pad_dac_clk_out", "u_pads.u_pad_ret_clk_out")
DESKEW = "u_deskew."
DESKEW_FIFOS = re.compile(r"u_deskew\.g_lane\[\d\]\.u_fifo\.")


def unit(instance):
    if DESKEW_FIFOS.match(instance):
        return "u_deskew FIFOs"
    return instance.split(".", 1)[0] if "." in instance else "top"


class Failure(Exception):
    pass


def name(token):
    token = token.strip()
    return token[1:].rstrip() if token.startswith("\\") else token


def read_table(path):
    if not path.is_file():
        raise Failure(f"missing power table {path}")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: no header 'instance cell internal_w switching_w leakage_w total_w'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line!r}")
        if len(fields) != 6:
            raise Failure(f"{path}:{number}: unparsed line: {line!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
            raise Failure(f"{path}:{number}: parts do not add up to total_w")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net}); bus pins keep their list of nets."""
    if not path.is_file():
        raise Failure(f"missing netlist {path}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    instances = {}
    modules = 0
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            modules += 1
            continue
        if keyword in ("input", "output", "inout", "wire"):
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.DOTALL)
        if not match:
            raise Failure(f"{path}: unparsed statement {number}: {statement[:120]!r}")
        cell, instance, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", body):
            depth, start = 1, pin.end()
            position = start
            while depth:
                if position >= len(body):
                    raise Failure(f"{path}: unbalanced pin {pin.group(1)} of {instance}")
                depth += {"(": 1, ")": -1}.get(body[position], 0)
                position += 1
            value = body[start:position - 1].strip()
            if value.startswith("{"):
                pins[pin.group(1)] = [name(token) for token in value.strip("{}").split(",")]
            elif value:
                pins[pin.group(1)] = name(value)
        instances[name(instance)] = (cell, pins)
    if modules != 1:
        raise Failure(f"{path}: {modules} modules, a flat netlist has one")
    return instances


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text.strip())


def read_saif(path, scope):
    """Toggle counts of the nets of SCOPE and of the pins of the cells directly under it, and the duration in
    ns."""
    if not path.is_file():
        raise Failure(f"missing activity file {path}")
    wanted = scope.split("/")
    stack, counts = [], {}
    duration = timescale = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text.startswith("(INSTANCE"):
                stack.append(unescape(text[len("(INSTANCE"):]))
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif stack and stack[-1] is None:
                match = re.match(r"\(((?:\\.|\S)+) .*\(TC (\d+)\)", text)
                if not match:
                    raise Failure(f"{path}:{number}: unparsed net line {text[:80]!r}")
                path_names = [entry for entry in stack if entry is not None]
                if len(path_names) == len(wanted) + 1 and path_names[:-1] == wanted:
                    counts[(path_names[-1], unescape(match.group(1)))] = int(match.group(2))
                elif path_names == wanted:
                    counts[unescape(match.group(1))] = int(match.group(2))
            elif text.startswith("(DURATION"):
                duration = float(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s+(\d+)\s*(ps|ns|us)\)", text)
                if not match:
                    raise Failure(f"{path}:{number}: unparsed timescale {text!r}")
                timescale = int(match.group(1)) * {"ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)]
            elif text and not text.startswith(("//", "(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME",
                                                "(DIVIDER", "(DESIGN", "(DATE", "(VENDOR", "(VERSION")):
                raise Failure(f"{path}:{number}: unparsed line {text[:80]!r}")
    if duration is None or timescale is None or stack:
        raise Failure(f"{path}: no duration or timescale, or cut off")
    if not counts:
        raise Failure(f"{path}: no nets or cell pins under scope {scope}")
    return counts, duration * timescale


def read_activity_tcl(path):
    """Sign-off's activity file: transition density per second of INSTANCE.PIN."""
    if not path.is_file():
        raise Failure(f"missing activity file {path}")
    densities = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(path.read_text().splitlines(), 1):
        # The file ends in the loop that applies the table
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line {line[:80]!r}")
        key = unescape(match.group(1))
        densities[tuple(key.rsplit(".", 1)) if "." in key else ("", key)] = float(match.group(2))
    return densities


def outputs(cell, pins):
    if cell in PAD_OUTPUTS:
        return [PAD_OUTPUTS[cell]] if PAD_OUTPUTS[cell] in pins else []
    if cell.startswith("sg13g2_"):
        return [pin for pin in pins if pin in OUTPUTS]
    return []


def clock_structure(instances):
    """Clock cells and clock pins: the backward cone of every register, gate, SRAM and lane clock pin through
    buffers, inverters and clock muxes."""
    driver = {}
    loads = defaultdict(list)
    for instance, (cell, pins) in instances.items():
        for pin in outputs(cell, pins):
            if isinstance(pins[pin], str):
                driver[pins[pin]] = instance
        for pin, net in pins.items():
            if isinstance(net, str) and pin not in outputs(cell, pins):
                loads[net].append((instance, pin))

    sinks = []
    for instance, (cell, pins) in instances.items():
        if REGISTER.match(cell):
            sinks += [(instance, pin) for pin in pins if pin in REGISTER_CLOCK]
        elif CLOCK_GATE.match(cell) or SRAM.match(cell):
            sinks += [(instance, pin) for pin in pins if pin in ("CLK", "A_CLK")]
        elif cell == LANE:
            sinks += [(instance, pin) for pin in pins if pin in ("core_clk", "lane_clk")]
        elif instance in FORWARDED_CLOCK_PADS:
            sinks.append((instance, "c2p"))

    def clock_inputs(cell):
        if BUFFER.match(cell):
            return ("A",)
        if CLOCK_MUX.match(cell):
            return ("A0", "A1")
        return ()

    clock_cells = set()
    pending = [instances[instance][1].get(pin) for instance, pin in sinks]
    seen = set()
    while pending:
        net = pending.pop()
        if not isinstance(net, str) or net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            continue
        cell, pins = instances[source]
        if clock_inputs(cell):
            clock_cells.add(source)
            pending += [pins.get(pin) for pin in clock_inputs(cell)]

    # Sink pins below each clock cell and gate, and whether a gate lies above
    below = {}

    def fanout(instance):
        if instance in below:
            return below[instance]
        cell, pins = instances[instance]
        found = set()
        below[instance] = found
        for pin in outputs(cell, pins):
            for load, load_pin in loads.get(pins[pin], ()):
                if load in clock_cells and load_pin in clock_inputs(instances[load][0]):
                    found |= fanout(load)
                elif (load, load_pin) in sink_set:
                    found.add((load, load_pin))
        return found

    sink_set = set(sinks)
    sys.setrecursionlimit(100000)
    gated = set()
    for instance, (cell, pins) in instances.items():
        if CLOCK_GATE.match(cell):
            pending = [pins.get("GCLK")]
            while pending:
                net = pending.pop()
                for load, load_pin in loads.get(net, ()):
                    if load in clock_cells and load not in gated:
                        gated.add(load)
                        pending += [instances[load][1].get(pin) for pin in outputs(*instances[load])]
                    elif (load, load_pin) in sink_set:
                        gated.add((load, load_pin))
    return clock_cells, gated, fanout


def classify(instances, table):
    clock_cells, gated, fanout = clock_structure(instances)
    left_out = [instance for instance in instances if instance not in table]
    if left_out:
        raise Failure(f"the power table leaves out {len(left_out)} instances of the netlist, first {left_out[:3]}")
    classes = {}
    for instance, (cell, *_) in table.items():
        pins = instances.get(instance, (cell, {}))[1]
        if instance not in instances and not (PHYSICAL.match(cell) or PADS.match(cell)):
            raise Failure(f"instance {instance} ({cell}) of the power table is not in the netlist")
        if PADS.match(cell):
            kind = "pads"
        elif SRAM.match(cell):
            kind = "srams"
        elif cell == LANE:
            kind = "lanes"
        elif PHYSICAL.match(cell):
            kind = "physical"
        elif CLOCK_GATE.match(cell):
            kind = "gate"
        elif REGISTER.match(cell):
            clock = [pin for pin in pins if pin in REGISTER_CLOCK]
            if len(clock) != 1:
                raise Failure(f"register {instance} ({cell}) has {len(clock)} clock pins")
            kind = "gated_registers" if (instance, clock[0]) in gated else "ungated_registers"
        elif instance in clock_cells:
            below = fanout(instance)
            if instance in gated:
                kind = "gated"
            elif below and all(SRAM.match(instances[sink][0]) for sink, _ in below):
                kind = "sram_feed"
            else:
                kind = "trunk"
        elif LOGIC.match(cell):
            kind = "logic"
        else:
            raise Failure(f"cell {cell} ({instance}) fits no class")
        classes[instance] = kind
    return classes, fanout


def activity_pins(kind, cell, pins):
    if kind == "gate":
        return ["CLK"]
    if kind in ("ungated_registers", "gated_registers"):
        return [pin for pin in pins if pin in REGISTER_CLOCK]
    if kind == "srams":
        return ["A_CLK"]
    if kind == "pads":
        return [pin for pin in ("p2c", "c2p") if pin in pins]
    if kind in ("lanes", "physical"):
        return []
    return outputs(cell, pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", type=pathlib.Path, required=True, help="per-instance power table (TSV)")
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="the flat routed netlist")
    parser.add_argument("--lane-report", type=pathlib.Path, required=True,
                        help="the lane's own sign-off report, whose power counts once for each lane instance")
    parser.add_argument("--report", type=pathlib.Path,
                        help="the chip's sign-off report or the flow's power summary, whose totals must match")
    parser.add_argument("--saif", type=pathlib.Path, help="the workload's SAIF")
    parser.add_argument("--saif-scope", default="lrx_chip_tb/dut")
    parser.add_argument("--activity-tcl", type=pathlib.Path, help="sign-off's activity file instead of a SAIF")
    parser.add_argument("--period-ns", type=float, default=7.5, help="core_clk period")
    parser.add_argument("--out", type=pathlib.Path, help="the class table as TSV")
    args = parser.parse_args()

    try:
        if bool(args.saif) == bool(args.activity_tcl):
            raise Failure("give one activity file, --saif or --activity-tcl")
        table = read_table(args.instances)
        instances = read_netlist(args.netlist)
        if not args.lane_report.is_file():
            raise Failure(f"missing lane report {args.lane_report}")
        lane_mw = json.loads(args.lane_report.read_text())["figures"]["power_mw"]
        classes, fanout = classify(instances, table)

        # Per-pin toggles per core_clk cycle
        if args.saif:
            counts, window_ns = read_saif(args.saif, args.saif_scope)
            cycles = window_ns / args.period_ns
            toggles = {key: count / cycles for key, count in counts.items() if isinstance(key, tuple)}

            # A SAIF of nets alone gives each pin its net's toggles
            for instance, (cell, pins) in instances.items():
                for pin, net in pins.items():
                    if (instance, pin) not in toggles and isinstance(net, str) and net in counts:
                        toggles[(instance, pin)] = counts[net] / cycles
            source = f"{args.saif} ({window_ns:.0f} ns, {cycles:.0f} core_clk cycles)"
        else:
            densities = read_activity_tcl(args.activity_tcl)
            toggles = {key: density * args.period_ns * 1e-9 for key, density in densities.items()}
            source = f"{args.activity_tcl}"

        power = defaultdict(lambda: [0.0, 0.0, 0.0])
        count = defaultdict(int)
        activity = defaultdict(list)
        units = defaultdict(lambda: defaultdict(float))
        trunk_cells = defaultdict(lambda: [0, 0.0, 0.0])
        quiet = defaultdict(lambda: [0, 0.0])
        deskew = 0.0
        missing = []
        for instance, (cell, internal, switching, leakage) in table.items():
            kind = classes[instance]
            pins = instances.get(instance, (cell, {}))[1]
            for pin in activity_pins(kind, cell, pins):
                if (instance, pin) in toggles:
                    activity["gate_pins" if kind == "gate" else kind].append(toggles[(instance, pin)])
                else:
                    missing.append(f"{instance}/{pin}")
            if kind == "gate":
                shares = (("gate_pins", internal, 0.0, leakage), ("gated", 0.0, switching, 0.0))
                count["gate_pins"] += 1
            else:
                shares = ((kind, internal, switching, leakage),)
                count[kind] += 1
            for share, *parts in shares:
                for index, part in enumerate(parts):
                    power[share][index] += part
            if kind == "trunk":
                trunk_cells[cell][0] += 1
                trunk_cells[cell][1] += internal + leakage
                trunk_cells[cell][2] += switching

            # Registers that would take an enable: ungated, with Q toggling in under a tenth of the cycles
            if kind == "ungated_registers" and toggles.get((instance, "Q"), 1.0) < 0.1:
                quiet[unit(instance)][0] += 1
                quiet[unit(instance)][1] += internal + switching + leakage

            # Clock power by unit: registers and gates by name, clock cells where every clock pin below
            # them lies in one unit
            if kind in ("logic", "physical", "pads", "srams", "lanes"):
                continue
            group = unit(instance)
            if kind in ("trunk", "gated", "sram_feed"):
                below = {unit(sink) for sink, _ in fanout(instance)}
                group = below.pop() if len(below) == 1 else None
            if kind in ("trunk", "gated", "sram_feed"):
                sinks = fanout(instance)
                in_deskew = bool(sinks) and all(sink.startswith(DESKEW) for sink, _ in sinks)
            else:
                in_deskew = instance.startswith(DESKEW)
            deskew += in_deskew * (internal + switching + leakage)
            if group is None:
                continue
            for share, *parts in shares:
                units[group][share] += sum(parts)
            if kind == "gate":
                units[group]["gates"] += 1
                units[group]["copies"] += "_copy" in instance
                units[group]["open"] += toggles.get((instance, "GCLK"), 0.0) / 2
        if missing:
            raise Failure(f"{len(missing)} pins without activity, first {missing[:5]}")

        table_w = sum(sum(parts) for parts in power.values())
        lanes = count["lanes"]
        total_mw = table_w * 1e3 + lanes * lane_mw
        pads_mw = sum(power["pads"]) * 1e3
        macros_mw = sum(power["srams"]) * 1e3 + sum(power["lanes"]) * 1e3 + lanes * lane_mw
        if args.report:
            if not args.report.is_file():
                raise Failure(f"missing report {args.report}")
            figures = json.loads(args.report.read_text())["figures"]
            # Sign-off's report counts the lanes; the flow's summary holds the table's own total
            checks = (("power_mw", total_mw), ("pad_power_mw", pads_mw), ("macro_power_mw", macros_mw))
            if "design_power_mw" in figures:
                checks = (("design_power_mw", table_w * 1e3), ("pad_power_mw", pads_mw))
            for key, mine in checks:
                if key not in figures:
                    raise Failure(f"{args.report} has no figure {key}")
                if abs(figures[key] - mine) > 0.005:
                    raise Failure(f"{key}: classes add up to {mine:.3f} mW, the report gives {figures[key]:.3f} mW")
    except Failure as failure:
        print(f"power_breakdown: FAIL: {failure}")
        return 1

    core_mw = total_mw - pads_mw
    lines = [f"power by class from {args.instances}", f"activity: {source}",
             "switching power is the driving cell's; lanes are the lane's own run "
             f"({lane_mw:.3f} mW) for each of {lanes} instances",
             f"{'class':<30} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} "
             f"{'of core':>7} {'toggles':>8}  counted on"]
    rows = []
    for key, title in CLASSES:
        internal, switching, leakage = (part * 1e3 for part in power[key])
        total = internal + switching + leakage
        if key == "lanes":
            total += lanes * lane_mw
        mean = sum(activity[key]) / len(activity[key]) if activity[key] else None
        share = "" if key == "pads" else f"{100 * total / core_mw:6.1f}%"
        rows.append((key, count[key], internal, switching, leakage, total, mean))
        lines.append(f"{title:<30} {count[key]:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>8.4f} {total:>8.3f} "
                     f"{share:>7} {'' if mean is None else f'{mean:8.4f}':>8}  {ACTIVITY_PINS[key]}")
    lines.append(f"{'total':<30} {sum(count.values()):>7} {'':>9} {'':>9} {'':>8} {total_mw:>8.3f}")
    lines.append(f"{'total less pads':<30} {'':>7} {'':>9} {'':>9} {'':>8} {core_mw:>8.3f}")
    if args.report:
        lines.append(f"totals match {args.report} (total, pads, macros within 0.005 mW)")

    # Clock power by unit, for the gating levers
    lines.append("clock power by unit (registers and gates by name, clock cells whose clock pins lie in one unit), mW:")
    lines.append(f"  {'unit':<16} {'gates':>6} {'copies':>6} {'open':>6} {'gate pins':>9} {'trunk':>7} {'branches':>8} "
                 f"{'gated reg':>9} {'ungated reg':>11} {'total':>7}")
    order = sorted(units, key=lambda key: -sum(value for name, value in units[key].items()
                                                if name not in ("gates", "copies", "open")))
    for key in order:
        figures = units[key]
        gates = int(figures["gates"])
        clock = [figures[name] * 1e3 for name in ("gate_pins", "trunk", "gated", "gated_registers", "ungated_registers")]
        opened = f"{figures['open'] / gates:6.3f}" if gates else ""
        lines.append(f"  {key:<16} {gates:>6} {int(figures['copies']):>6} {opened:>6} {clock[0]:>9.3f} {clock[1]:>7.3f} "
                     f"{clock[2]:>8.3f} {clock[3]:>9.3f} {clock[4]:>11.3f} {sum(clock):>7.3f}")
    deskew *= 1e3
    fifos = sum(value for name, value in units["u_deskew FIFOs"].items() if name not in ("gates", "copies", "open")) * 1e3
    if deskew:
        lines.append(f"deskew share (registers, gates and clock cells under u_deskew): {deskew:.3f} mW, "
                     f"{100 * deskew / core_mw:.1f}% of the core; its FIFOs {fifos:.3f} mW ({100 * fifos / core_mw:.1f}%)")
    lines.append("trunk by cell (cells, internal and switching mW): " + ", ".join(
        f"{cell.replace('sg13g2_', '')} {cells} {internal * 1e3:.3f} {switching * 1e3:.3f}"
        for cell, (cells, internal, switching) in sorted(trunk_cells.items(), key=lambda item: -sum(item[1][1:]))))
    lines.append(f"ungated registers with Q toggling in under 10% of cycles: {sum(value[0] for value in quiet.values())}, "
                 f"{sum(value[1] for value in quiet.values()) * 1e3:.3f} mW; by unit: " + ", ".join(
                     f"{key} {cells} {power * 1e3:.3f}" for key, (cells, power) in
                     sorted(quiet.items(), key=lambda item: -item[1][1])))

    print("\n".join(lines))

    if args.out:
        with open(args.out, "w") as stream:
            stream.write("class\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\ttoggles_per_cycle\n")
            for key, cells, internal, switching, leakage, total, mean in rows:
                stream.write(f"{key}\t{cells}\t{internal:.4f}\t{switching:.4f}\t{leakage:.5f}\t{total:.4f}\t"
                             f"{'' if mean is None else f'{mean:.5f}'}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
