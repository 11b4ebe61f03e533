#!/usr/bin/env python3
"""Bus plan of the chip from its routed DEF and slack and slew dumps of the final netlist at two corners."""

import argparse
import re
import statistics
import sys
import textwrap
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(sdf|df|dl[lh]|slgcp|lgcp|tie)")
REGISTER = re.compile(r"sg13g2_(sdf|df|dl[lh])")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
FLOW_INSERTED = re.compile(r"^(rebuffer|fanout|hold|split|wire|max_length|place|repeater|input|output)\d+$")
LANE_MACRO = "lrx_lane"
SRAM_MACRO = re.compile(r"RM_IHPSG13_")

# Each long bus: driver instance and pin, receiver instance/pin, and its stations as the specification's
# latency table numbers them. A register pair belongs to the first bus that matches it, and a bus marked
# across takes only pairs on different strips.
NOT_COUNTED = "outside the count"
BUSES = [
    {"name": "lane characters", "source": r"u_lane[0-3]$", "pin": r"char_", "sink": r"u_deskew\.",
     "path": "``u_lane0`` to ``u_lane3`` ``char_*`` to ``u_deskew``",
     "stations": "lane output register, deskew input FIFO", "edges": "before edge 0"},
    {"name": "lane status", "source": r"u_lane[0-3]$", "pin": r"", "sink": r"u_(deskew|control)\.",
     "path": "``lane_sync``, ``char_valid`` and ``char_err`` to ``u_deskew`` and ``u_control``",
     "stations": "lane output register, deskew or event register", "edges": NOT_COUNTED},
    {"name": "deskew column", "source": r"u_deskew\.u_column\.col_", "pin": r"", "sink": r"u_path\.u_framer\.",
     "path": "``u_deskew.u_column.col_*`` to ``u_path.u_framer``",
     "stations": "deskew output register, verdict register", "edges": "0 to 1"},
    {"name": "packet length", "source": r"u_deskew\.", "pin": r"", "sink": r"u_path\.u_buffer\.",
     "path": "``u_deskew`` column 1 to the fit flag in ``u_path.u_buffer``",
     "stations": "deskew output register, fit flag", "edges": f"{NOT_COUNTED} (column 1)"},
    {"name": "accept decision", "source": r"u_path\.u_(framer|accept)\.", "pin": r"", "sink": r"u_path\.u_buffer\.",
     "path": "``u_path.u_framer`` and ``u_path.u_accept`` to ``u_path.u_buffer``",
     "stations": "verdict register, decision and committed pointer", "edges": "1 to 2"},
    {"name": "fit flag", "source": r"u_path\.u_buffer\.", "pin": r"", "sink": r"u_path\.u_accept\.",
     "path": "``u_path.u_buffer.fit_packet`` to ``u_path.u_accept``",
     "stations": "fit flag, decision register", "edges": "1 to 2"},
    {"name": "write bus", "source": r"u_path\.u_buffer\.stage_", "pin": r"",
     "sink": r"u_path\.u_buffer\.bank_(wdata|address|enable|write)",
     "path": "``u_path.u_buffer.stage_*`` to the bank input registers",
     "stations": "write stage, bank input register", "edges": f"{NOT_COUNTED} (writes)"},
    {"name": "read data", "source": r"u_path\.u_buffer\.bank_read_register", "pin": r"",
     "sink": r"u_path\.u_playout\.word_data",
     "path": "``u_path.u_buffer.bank_read_register`` to ``u_path.u_playout.word_data``",
     "stations": "bank read register, read mux register", "edges": "6 to 7"},
    {"name": "committed pointer", "source": r"u_path\.u_buffer\.", "pin": r"", "sink": r"u_path\.u_playout\.",
     "path": "``u_path.u_buffer`` pointers to ``u_path.u_playout``",
     "stations": "committed pointer, read request register", "edges": "2 to 3"},
    {"name": "read grant", "source": r"u_path\.u_accept\.", "pin": r"", "sink": r"u_path\.u_playout\.",
     "path": "``u_path.u_accept`` state through the bank arbitration to the playout's request logic",
     "stations": "accept state register, read request register", "edges": "3 to 4, and 10 on a bank conflict"},
    {"name": "request bus", "source": r"u_path\.u_playout\.read_", "pin": r"",
     "sink": r"u_path\.u_buffer\.(bank_(address|enable|reading)|tag_)",
     "path": "``u_path.u_playout.read_*`` to the bank input and tag registers",
     "stations": "read request register, bank input register", "edges": "3 to 4"},
    {"name": "bank input", "source": r"u_path\.u_buffer\.bank_", "pin": r"",
     "sink": r"u_path\.u_buffer\.u_bank\d\.u_sram/",
     "path": "bank input registers to the SRAM pins", "stations": "bank input register, SRAM",
     "edges": "4 to 5"},
    {"name": "SRAM read", "source": r"u_path\.u_buffer\.u_bank\d\.u_sram$", "pin": r"A_DOUT",
     "sink": r"u_path\.u_buffer\.bank_read_register",
     "path": "SRAM outputs to the bank read registers", "stations": "SRAM, bank read register",
     "edges": "5 to 6"},
    {"name": "buffer manager across strips", "source": r"u_path\.u_buffer\.", "pin": r"",
     "sink": r"u_path\.u_buffer\.", "across": True,
     "path": "``u_path.u_buffer`` pointers, stages and reset synchronizer to its channel registers",
     "stations": "pointer or stage register, channel register", "edges": NOT_COUNTED},
    {"name": "playout to converter FIFO", "source": r"u_path\.u_playout\.", "pin": r"",
     "sink": r"u_path\.u_converter_fifo\.",
     "path": "``u_path.u_playout`` sample registers to ``u_path.u_converter_fifo``",
     "stations": "unpack register, FIFO word", "edges": "8 to 9"},
    {"name": "read pointer", "source": r"u_path\.u_playout\.", "pin": r"", "sink": r"u_path\.u_buffer\.",
     "path": "``u_path.u_playout`` read pointer to the free space in ``u_path.u_buffer``",
     "stations": "read pointer, free space register", "edges": NOT_COUNTED},
    {"name": "converter FIFO read side", "source": r"u_path\.u_converter_fifo\.(storage|rd_|u_sync_wr_gray)", "pin": r"",
     "sink": r"u_path\.u_dac_out\.",
     "path": "``u_path.u_converter_fifo`` storage, read pointer and synchronized write pointer to ``u_path.u_dac_out``",
     "stations": "FIFO word, DAC output register on ``dac_clk``", "edges": "after edge 9"},
    {"name": "converter FIFO fill", "source": r"u_path\.(u_converter_fifo|u_dac_out)\.", "pin": r"",
     "sink": r"u_path\.u_playout\.",
     "path": "``u_path.u_converter_fifo`` and ``u_path.u_dac_out`` pointers to ``u_path.u_playout``",
     "stations": "pointer synchronizer or pop pointer, playout flow control", "edges": NOT_COUNTED},
    {"name": "latency monitor", "source": r"u_", "pin": r"", "sink": r"u_path\.u_latency_monitor\.",
     "path": "taps on the packet path to ``u_path.u_latency_monitor``",
     "stations": "tapped register, monitor register", "edges": f"{NOT_COUNTED} (measures it)"},
    {"name": "answer bus", "source": r"u_path\.u_accept\.answer_", "pin": r"", "sink": r"u_return\.",
     "path": "``u_path.u_accept.answer_*`` to ``u_return``",
     "stations": "answer register, answer queue word", "edges": NOT_COUNTED},
    {"name": "link width", "source": r"u_deskew\.", "pin": r"", "sink": r"u_return\.",
     "path": "``u_deskew.link_width`` to ``u_return``",
     "stations": "width register, width crossing register", "edges": NOT_COUNTED},
    {"name": "status and events", "source": r"u_(path|deskew|return)\.", "pin": r"", "sink": r"u_control\.",
     "path": "``u_path``, ``u_deskew`` and ``u_return`` to ``u_control``",
     "stations": "event or status register, control unit register", "edges": NOT_COUNTED},
    {"name": "lane reset requests", "source": r"u_control\.", "pin": r"", "sink": r"u_lane[0-3]/",
     "path": "``u_control`` soft resets to the lanes' ``rst_req_n``",
     "stations": "control register, lane reset synchronizers", "edges": NOT_COUNTED},
    # Release 2.1's format select reaches its synchronizer, a spare flop of set 5, as a setting
    {"name": "resets and settings", "source": r"u_control\.", "pin": r"",
     "sink": r"u_(path|deskew|return)\.|lrx_spare05_flop0/D$",
     "path": "``u_control`` reset synchronizers and registers to the units",
     "stations": "synchronizer or control register, unit register", "edges": NOT_COUNTED},
]


def fail(message):
    print(f"bus_plan: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        macro = pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"dir": "INPUT", "use": "SIGNAL", "at": None}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["dir"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT" and pin["at"] is None:
                x1, y1, x2, y2 = map(float, words[1:5])
                pin["at"] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
    return macros


def place(macros, master, pin, x, y, orient):
    width, height = macros[master]["size"]
    px, py = macros[master]["pins"].get(pin, {}).get("at") or (width / 2, height / 2)
    if orient in ("S", "R180"):
        px, py = width - px, height - py
    elif orient in ("FS", "MX"):
        py = height - py
    elif orient in ("FN", "MY"):
        px = width - px
    return x + px, y + py


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells, nets, regions = {}, {}, {}
    section = None
    net = None
    layer = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "REGIONS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "REGIONS"):
            section = None
            continue
        if section == "REGIONS" and words[0] == "-":
            match = re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                regions[words[1]] = tuple(int(value) / 1000 for value in match.groups())
        elif section == "COMPONENTS" and words[0] == "-":
            if "sg13g2_fill" in words[2] or "Filler" in words[2]:
                continue
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                cells[plain(words[1])] = (words[2], int(match.group(2)) / 1000, int(match.group(3)) / 1000,
                                          match.group(4))
        elif section == "NETS":
            if words[0] == "-":
                net = {"pins": [], "layers": defaultdict(float)}
                nets[plain(words[1])] = net
            if net is None:
                continue
            for cell, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                if not re.match(r"-?\d", cell) and cell != "*":
                    net["pins"].append((plain(cell), pin))
            for part in re.split(r"\bNEW\b|\+ ROUTED", line):
                match = re.match(r"\s*(\w+) \( (\d+) (\d+) \S* ?\) \( (\*|\d+) (\*|\d+)", part)
                if match:
                    layer = match.group(1)
                    x1, y1 = int(match.group(2)), int(match.group(3))
                    x2 = x1 if match.group(4) == "*" else int(match.group(4))
                    y2 = y1 if match.group(5) == "*" else int(match.group(5))
                    net["layers"][layer] += (abs(x2 - x1) + abs(y2 - y1)) / 1000
            if line.rstrip().endswith(";"):
                net = None
    if not cells or not nets:
        fail(f"{path} holds no COMPONENTS or NETS")
    return cells, nets, regions


def read_pin_dump(path):
    """Slack and worst slew per pin, as bus_plan_slack.tcl writes them."""
    pins = {}
    try:
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: unparsed line")
            try:
                slack = None if fields[1] == "INF" else float(fields[1])
                slew = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            pins[plain(fields[0])] = (slack, slew)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not pins:
        fail(f"{path} is empty")
    return pins


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slow", required=True, help="setup slack and slew at the slow corner")
    parser.add_argument("--fast", required=True, help="hold slack at the fast corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", help="tables for the bus plan document")
    parser.add_argument("--run", help="the run whose layout and sign-off outputs are read, named in --rst")
    parser.add_argument("--grade", help="the speed grade whose constraints timed the buses, named in --rst")
    args = parser.parse_args()
    if args.rst and not args.run:
        fail("--rst needs --run, the run whose outputs these are")

    macros = read_lefs(args.lef)
    cells, nets, regions = read_def(args.def_path)
    slow = read_pin_dump(args.slow)
    fast = read_pin_dump(args.fast)

    # Connectivity
    driver_of = {}
    net_of_input = {}
    inputs_of = defaultdict(list)
    for name, net in nets.items():
        for cell, pin in net["pins"]:
            if cell not in cells:
                continue
            master = cells[cell][0]
            if master not in macros:
                fail(f"no LEF for {master}")
            direction = macros[master]["pins"].get(pin, {}).get("dir", "INPUT")
            if direction == "OUTPUT":
                driver_of[name] = (cell, pin)
            else:
                net_of_input[(cell, pin)] = name
                inputs_of[cell].append(name)

    def pin_at(cell, pin):
        master, x, y, orient = cells[cell]
        return place(macros, master, pin, x, y, orient)

    def is_stop(cell):
        master = cells[cell][0]
        return SEQUENTIAL.match(master) or not master.startswith("sg13g2_") or "IOPad" in master

    def is_macro(cell):
        master = cells[cell][0]
        return master == LANE_MACRO or SRAM_MACRO.match(master)

    # Receivers: register data pins and the macros' signal inputs
    receivers = []
    for cell, (master, *_rest) in cells.items():
        if REGISTER.match(master):
            receivers.append((cell, "D"))
        elif is_macro(cell):
            for pin, entry in macros[master]["pins"].items():
                if entry["dir"] == "INPUT" and entry["use"] == "SIGNAL" and "clk" not in pin.lower() \
                        and (cell, pin) in net_of_input:
                    receivers.append((cell, pin))
    receivers.sort()

    # Strips: the SRAM column with its channels, the playout gap across it, the west and east strips on either
    # side of its middle, the lanes, and the north and south regions
    srams = [cell for cell in cells if SRAM_MACRO.match(cells[cell][0])]
    if not srams or not regions:
        fail(f"{args.def_path} has no SRAM or no region")
    column = (min(cells[cell][1] for cell in srams), min(cells[cell][2] for cell in srams),
              max(cells[cell][1] + macros[cells[cell][0]]["size"][0] for cell in srams),
              max(cells[cell][2] + macros[cells[cell][0]]["size"][1] for cell in srams))
    column_middle = (column[0] + column[2]) / 2
    region_strip = {"return": "north", "control": "south", "deskew": "west", "framer": "west", "playout": "gap",
                    "dac": "east"}
    unknown = sorted(set(regions) - set(region_strip))
    if unknown:
        fail(f"regions without a strip: {' '.join(unknown)}")

    strips = {}

    def strip_of(cell):
        if cell not in strips:
            strips[cell] = place_strip(cell)
        return strips[cell]

    def place_strip(cell):
        master, x, y, _ = cells[cell]
        if master == LANE_MACRO:
            return "lanes"
        width, height = macros[master]["size"]
        cx, cy = x + width / 2, y + height / 2
        for name, (x1, y1, x2, y2) in regions.items():
            if x1 <= cx <= x2 and y1 <= cy <= y2:
                return region_strip[name]
        if column[0] <= cx <= column[2] and column[1] <= cy <= column[3]:
            return "column"
        return "west" if cx < column_middle else "east"

    # Every register-to-register crossing between strips, each bit with its receiver
    sys.setrecursionlimit(20000)
    cone = {}

    def sources_of(net_name):
        if net_name in cone:
            return cone[net_name]
        cone[net_name] = frozenset()
        driver = driver_of.get(net_name)
        found = set()
        if driver is not None:
            cell, pin = driver
            if is_stop(cell):
                if REGISTER.match(cells[cell][0]) or is_macro(cell):
                    found.add((cell, pin))
            else:
                for name in inputs_of[cell]:
                    found |= sources_of(name)
        cone[net_name] = frozenset(found)
        return cone[net_name]

    crossings = []
    for cell, pin in receivers:
        sink_strip = strip_of(cell)
        for source, source_pin in sources_of(net_of_input[(cell, pin)]):
            source_strip = strip_of(source)
            if source_strip != sink_strip:
                crossings.append((source, source_pin, source_strip, cell, pin, sink_strip))

    def bus_of(source, source_pin, cell, pin, across):
        for bus in BUSES:
            if (across or not bus.get("across")) and re.match(bus["source"], source) \
                    and re.match(bus["pin"], source_pin) and re.match(bus["sink"], f"{cell}/{pin}"):
                return bus["name"]
        return None

    def unit(name):
        return ".".join(name.split(".")[:2]) if name.startswith("u_path.") else name.split(".")[0]

    crossed = defaultdict(set)
    unlisted = defaultdict(list)
    for source, source_pin, source_strip, cell, pin, sink_strip in crossings:
        name = bus_of(source, source_pin, cell, pin, True)
        if name:
            crossed[name].add(f"{source_strip} to {sink_strip}")
        else:
            unlisted[(unit(source), unit(cell))].append((source_strip, sink_strip, f"{source}/{source_pin} > {cell}/{pin}"))

    rows = []
    timing_rows = []
    tsv_rows = []
    for bus in BUSES:
        sink_re = re.compile(bus["sink"])
        sinks = [(cell, pin) for cell, pin in receivers if sink_re.match(f"{cell}/{pin}")]
        lengths, repeater_counts, setup, hold = [], [], [], []
        bus_nets = set()
        for sink, sink_pin in sinks:
            # Backward walk through logic to registers and macros
            sources = []
            repeaters = set()
            seen = {}

            def reaches(net_name):
                if net_name in seen:
                    return seen[net_name]
                seen[net_name] = False
                driver = driver_of.get(net_name)
                if driver is None:
                    return False
                cell, pin = driver
                if is_stop(cell):
                    hit = (REGISTER.match(cells[cell][0]) or is_macro(cell)) and \
                        bus_of(cell, pin, sink, sink_pin, strip_of(cell) != strip_of(sink)) == bus["name"]
                    if hit:
                        sources.append(pin_at(cell, pin))
                else:
                    hit = False
                    for name in inputs_of[cell]:
                        if reaches(name):
                            hit = True
                    if hit and REPEATER.match(cells[cell][0]) and FLOW_INSERTED.match(cell):
                        repeaters.add(cell)
                if hit:
                    bus_nets.add(net_name)
                seen[net_name] = hit
                return hit

            if not reaches(net_of_input[(sink, sink_pin)]):
                continue
            x, y = pin_at(sink, sink_pin)
            lengths.append(max(abs(x - sx) + abs(y - sy) for sx, sy in sources))
            repeater_counts.append(len(repeaters))
            for dump, values in ((slow, setup), (fast, hold)):
                key = f"{sink}/{sink_pin}"
                if key not in dump:
                    fail(f"no slack for {key} in the pin dump")
                if dump[key][0] is not None:
                    values.append(dump[key][0])
        if not lengths:
            fail(f"bus '{bus['name']}' matches no net")

        layers = defaultdict(float)
        slews = []
        for name in bus_nets:
            for layer, length in nets[name]["layers"].items():
                layers[layer] += length
            for cell, pin in nets[name]["pins"]:
                if cell in cells and f"{cell}/{pin}" in slow:
                    slews.append((slow[f"{cell}/{pin}"][1], name))
        if not slews:
            fail(f"bus '{bus['name']}' has no slew in the pin dump")
        total = sum(layers.values()) or 1.0
        layer_text = ", ".join(f"{layer} {100 * length / total:.0f} %"
                               for layer, length in sorted(layers.items(), key=lambda item: -item[1])
                               if length / total >= 0.05)
        crosses = ", ".join(sorted(crossed[bus["name"]])) or "none"
        setup_text = f"{min(setup):+.3f}" if setup else "no setup check"
        hold_text = f"{min(hold):+.3f}" if hold else "no hold check"
        slew = max(slews)
        rows.append([bus["name"].capitalize(), bus["path"], crosses, str(len(lengths)),
                     f"{statistics.median(lengths):,.0f}", f"{max(lengths):,.0f}", layer_text,
                     f"{statistics.median(repeater_counts):.0f} / {max(repeater_counts)}"])
        timing_rows.append([bus["name"].capitalize(), bus["stations"], bus["edges"], setup_text, hold_text,
                            f"{slew[0]:.3f} on ``{slew[1]}``"])
        tsv_rows.append([bus["name"], crosses, str(len(lengths)), f"{statistics.median(lengths):.0f}",
                         f"{max(lengths):.0f}", layer_text, bus["stations"], bus["edges"],
                         f"{statistics.median(repeater_counts):.0f} / {max(repeater_counts)}", setup_text,
                         hold_text, f"{slew[0]:.3f}", slew[1]])

    header = ["Bus", "Crosses", "Bits", "Median um", "Max um", "Layers (share of wire)", "Stations",
              "Latency edges", "Repeaters per bit (median / max)", "Setup slack slow ns", "Hold slack fast ns",
              "Worst slew slow ns", "Net of the worst slew"]
    with open(args.out, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in tsv_rows:
            out.write("\t".join(row) + "\n")
    for row in [header] + tsv_rows:
        print(" | ".join(row))

    # Every crossing belongs to a listed bus
    if unlisted:
        for (source_unit, sink_unit), bits in sorted(unlisted.items()):
            strips = ", ".join(sorted({f"{source} to {sink}" for source, sink, _ in bits}))
            print(f"bus_plan: unlisted crossing {source_unit} to {sink_unit} ({strips}): {len(bits)} register "
                  f"pairs, e.g. {bits[0][2]}", file=sys.stderr)
        fail(f"{sum(len(bits) for bits in unlisted.values())} register pairs cross a strip boundary outside "
             "every listed bus")
    print(f"bus_plan: {len(crossings)} register pairs cross a strip boundary, each in a listed bus")

    if args.rst:
        grade = f" at the {args.grade} grade" if args.grade else ""
        text = [f".. Generated by flow/bus_plan.py (make -f flow/flow.mk bus-plan SIGNOFF_RUN={args.run}) from the",
                f"   layout and sign-off outputs of run {args.run}{grade}. Do not edit by hand.", "",
                textwrap.fill(f"In run {args.run} the SRAM column with its channels spans x {column[0]:,.0f} to "
                              f"{column[2]:,.0f} um and y {column[1]:,.0f} to {column[3]:,.0f} um, and the strip "
                              f"boundary is at x {column_middle:,.0f} um. Of the register pairs on the die, "
                              f"{len(crossings):,} lie on different strips, and every one of them belongs to a bus "
                              "of this table.", width=110), ""]
        text += rst_table(["Bus", "Driver to receiver", "Crosses", "Bits", "Median um", "Max um",
                           "Layers (share of wire)", "Repeaters per bit, median / max"], rows)
        text += ["", textwrap.fill(f"Stations and timing of the same buses in run {args.run}{grade}, with setup at the "
                                   "slow corner, hold at the fast corner and the worst slew at the slow corner:",
                                   width=110), ""]
        text += rst_table(["Bus", "Stations", "Latency edges", "Setup slack ns", "Hold slack ns",
                           "Worst slew ns"], timing_rows)

        # The counted edges with the bus of each
        edges = defaultdict(list)
        for bus, row in zip(BUSES, timing_rows):
            match = re.match(r"(\d+) to (\d+)", row[2])
            if match:
                edges[(int(match.group(1)), int(match.group(2)))].append([bus["name"]] + row[1:])
        text += ["", f"The counted edges of the latency table with their buses in run {args.run}:", ""]
        edge_rows = [[f"{first} to {second}", ", ".join(row[0] for row in found),
                      min((row[3] for row in found), key=lambda value: float(value) if value[0] in "+-" else 99)]
                     for (first, second), found in sorted(edges.items())]
        text += rst_table(["Edges", "Buses", "Worst setup slack ns"], edge_rows)
        with open(args.rst, "w") as out:
            out.write("\n".join(text) + "\n")

if __name__ == "__main__":
    main()
