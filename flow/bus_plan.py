#!/usr/bin/env python3
"""Bus plan of the chip from its routed DEF and a setup-slack dump of the final netlist."""

import argparse
import re
import statistics
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(sdf|df|dl[lh]|slgcp|lgcp|tie)")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
FLOW_INSERTED = re.compile(r"^(rebuffer|fanout|hold|split|wire|max_length|place|repeater|input|output)\d+$")

# Name, width note, driver instance and pin, receiver instance, stations on the way
BUSES = [
    ("lane characters", r"u_lane[0-3]$", r"char_", r"u_deskew\.",
     "none, lane output register to deskew input FIFO"),
    ("deskew column", r"u_deskew\.u_column\.col_", r"", r"u_path\.u_framer\.",
     "none, deskew output register (edge 0) to framer"),
    ("write bus", r"u_path\.u_buffer\.stage_", r"", r"u_path\.u_buffer\.bank_(wdata|address|enable|write)",
     "write stage, then bank input register (edge 4)"),
    ("request bus", r"u_path\.u_playout\.(read_address|read_request_tag)", r"",
     r"u_path\.u_buffer\.bank_(address|enable|reading)",
     "read request register (edge 3), then bank input register (edge 4)"),
    ("read data", r"u_path\.u_buffer\.bank_read_register", r"", r"u_path\.u_playout\.word_data",
     "bank read register (edge 6), then read mux register (edge 7)"),
    ("playout to converter FIFO", r"u_path\.u_playout\.(out_|count_)", r"",
     r"u_path\.u_converter_fifo\.storage", "unpack register (edge 8), then FIFO word (edge 9)"),
    ("converter FIFO read side", r"u_path\.u_converter_fifo\.storage", r"", r"u_path\.u_dac_out\.dac_d",
     "FIFO word, then DAC output register (dac_clk)"),
    ("accept decision", r"u_path\.u_(framer|accept)\.", r"", r"u_path\.u_buffer\.",
     "verdict register (edge 1), then committed pointer (edge 2)"),
    ("answer bus", r"u_path\.u_accept\.answer_", r"", r"u_return\.",
     "answer register, then answer queue word"),
    ("status and events", r"u_(path|deskew)\.", r"", r"u_control\.",
     "event and status registers, then status registers in the control unit"),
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
                pin = {"dir": "INPUT", "at": None}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["dir"] = words[1]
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
    cells, nets = {}, {}
    section = None
    net = None
    layer = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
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
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    cells, nets = read_def(args.def_path)
    slack = {}
    try:
        for number, line in enumerate(open(args.slack), 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{args.slack}:{number}: unparsed line")
            slack[plain(fields[0])] = None if fields[1] == "INF" else float(fields[1])
    except OSError as error:
        fail(f"cannot read {args.slack}: {error}")
    if not slack:
        fail(f"{args.slack} is empty")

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

    rows = []
    for title, source_cell, source_pin, sink_cell, stations in BUSES:
        source_cell_re, sink_re = re.compile(source_cell), re.compile(sink_cell)
        source_pin_re = re.compile(source_pin)
        sinks = sorted(cell for cell, value in cells.items()
                       if sink_re.match(cell) and SEQUENTIAL.match(value[0]) and "slgcp" not in value[0])
        lengths, repeater_counts, slacks = [], [], []
        bus_nets = set()
        for sink in sinks:
            # Backward walk through logic to registers and macros
            sources = []
            repeaters = set()
            seen = {}

            def reaches(net_name, depth):
                if net_name in seen:
                    return seen[net_name]
                seen[net_name] = False
                driver = driver_of.get(net_name)
                if driver is None or depth > 40:
                    return False
                cell, pin = driver
                if is_stop(cell):
                    hit = bool(source_cell_re.match(cell) and source_pin_re.match(pin))
                    if hit:
                        sources.append(pin_at(cell, pin))
                else:
                    hit = False
                    for name in inputs_of[cell]:
                        if reaches(name, depth + 1):
                            hit = True
                    if hit and REPEATER.match(cells[cell][0]) and FLOW_INSERTED.match(cell):
                        repeaters.add(cell)
                if hit:
                    bus_nets.add(net_name)
                seen[net_name] = hit
                return hit

            net_name = net_of_input.get((sink, "D"))
            if net_name is None or not reaches(net_name, 0):
                continue
            x, y = pin_at(sink, "D")
            lengths.append(max(abs(x - sx) + abs(y - sy) for sx, sy in sources))
            repeater_counts.append(len(repeaters))
            value = slack.get(f"{sink}/D")
            if value is not None:
                slacks.append(value)
        if not lengths:
            fail(f"bus '{title}' matches no net")
        layers = defaultdict(float)
        for name in bus_nets:
            for layer, length in nets[name]["layers"].items():
                layers[layer] += length
        total = sum(layers.values()) or 1.0
        layer_text = ", ".join(f"{layer} {100 * length / total:.0f}%"
                               for layer, length in sorted(layers.items(), key=lambda item: -item[1])
                               if length / total >= 0.05)
        rows.append([title, str(len(lengths)), f"{statistics.median(lengths):.0f}", f"{max(lengths):.0f}",
                     layer_text, stations,
                     f"{statistics.median(repeater_counts):.0f} / {max(repeater_counts)}",
                     f"{min(slacks):+.3f}" if slacks else "no setup check"])

    header = ["Bus", "Bits", "Median um", "Max um", "Layers (share of wire)", "Stations",
              "Repeaters per bit (median / max)", "Setup slack ns"]
    with open(args.out, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    for row in [header] + rows:
        print(" | ".join(row))


if __name__ == "__main__":
    main()
