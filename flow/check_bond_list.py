#!/usr/bin/env python3
"""Bond list check: the lead tables of the bond list against the final layout, or, without a layout, against
the floorplan's pad table."""

import argparse
import importlib.util
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Package sides in lead order, counter-clockwise from lead 1 at the north end of the west side
SIDES = [("west", 1, 30, False), ("south", 31, 20, False), ("east", 51, 30, True), ("north", 81, 20, True)]
HEADER = ["lead", "pad", "signal", "type", "pad cell", "centre", "bond x", "bond y"]
PINOUT_COLUMNS = 5
TYPES = {"sg13g2_IOPadIn": "input", "sg13g2_IOPadOut16mA": "output", "sg13g2_IOPadIOVdd": "supply",
         "sg13g2_IOPadIOVss": "supply", "sg13g2_IOPadVdd": "supply", "sg13g2_IOPadVss": "supply"}
BOND_PAD = "bondpad_70x70"
PAD_PREFIX = "u_pads.u_pad_"
DIE_SENTENCE = re.compile(r"The\s+die\s+is\s+(\S+)\s+um\s+wide\s+and\s+(\S+)\s+um\s+tall")
RUN_SENTENCE = re.compile(r"(final\s+layout\s+signed\s+off\s+in\s+run\s+)(\S+?)([.,])")
# Centre along the side, in lead order: west runs down, south east, east up and north west
LEAD_DIRECTION = {"west": -1, "south": 1, "east": 1, "north": -1}


def pad_table(path):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.PAD_TABLE


def pad_cells(path):
    pattern = re.compile(r"^\s*(sg13g2_IOPad\w+)\s+u_pad_(\w+)\s*\(", re.M)
    return {name: master for master, name in pattern.findall(Path(path).read_text())}


def signal_of(pad):
    supply = re.fullmatch(r"(iovdd|iovss|vdd|vss)_\w+", pad)
    if supply:
        return supply.group(1).upper()
    bus = re.fullmatch(r"(lane\d_d|dac_d|ret_d)(\d+)", pad)
    if bus:
        return f"{bus.group(1)}[{bus.group(2)}]"
    return pad


def micron(text):
    return float(text) if re.fullmatch(r"-?\d+(\.\d+)?", text) else None


# Bond list tables

def table_blocks(lines, errors):
    """Every simple table whose header is the bond list's, as (first line, last line, [(line, columns)])."""
    blocks = []
    index = 0
    while index < len(lines):
        border = lines[index]
        if not (re.fullmatch(r"=+( +=+)*", border) and index + 2 < len(lines) and lines[index + 2] == border):
            index += 1
            continue
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]

        def columns(line):
            return [line[start:(spans[number + 1][0] if number + 1 < len(spans) else len(line))].strip()
                    for number, (start, _) in enumerate(spans)]

        if columns(lines[index + 1])[:PINOUT_COLUMNS] != HEADER[:PINOUT_COLUMNS]:
            index += 3
            continue
        if columns(lines[index + 1]) != HEADER:
            errors.append(f"line {index + 2}: bond table header is {columns(lines[index + 1])}, expected {HEADER}")
        first = index
        index += 3
        rows = []
        while index < len(lines) and lines[index] != border:
            line = lines[index]
            if line.strip():
                if line[:spans[0][1]].strip() == "":
                    errors.append(f"line {index + 1}: continuation line in a bond table: {line.strip()}")
                else:
                    rows.append((index + 1, columns(line)))
            index += 1
        if index == len(lines):
            errors.append(f"line {index}: bond table without its closing border")
        blocks.append((first, index, rows))
        index += 1
    if len(blocks) != len(SIDES):
        errors.append(f"found {len(blocks)} bond tables, expected {len(SIDES)}")
    return blocks


def read_leads(lines, errors):
    leads = {}
    for _, _, rows in table_blocks(lines, errors):
        for line, cells in rows:
            cells = cells + [""] * (len(HEADER) - len(cells))
            lead = cells[0]
            if not lead.isdigit():
                errors.append(f"line {line}: lead '{lead}' is not a number")
                continue
            if int(lead) in leads:
                errors.append(f"line {line}: lead {lead} appears twice")
            leads[int(lead)] = [line] + cells[1:]
    missing = sorted(set(range(1, 101)) - set(leads))
    extra = sorted(set(leads) - set(range(1, 101)))
    if missing:
        errors.append(f"leads missing: {' '.join(map(str, missing))}")
    if extra:
        errors.append(f"leads outside 1 to 100: {' '.join(map(str, extra))}")
    return leads


def used_leads(leads, side):
    _, first, count, _ = next(entry for entry in SIDES if entry[0] == side)
    return [(number, leads[number]) for number in range(first, first + count)
            if number in leads and leads[number][1] != "NC"]


def check_pinout(leads, table, cells, errors):
    """Lead order, NC leads, signals and pad cells against the floorplan's pad table and the pad ring."""
    bonded = 0
    for side, first, count, reverse in SIDES:
        side_rows = [(number, leads[number]) for number in range(first, first + count) if number in leads]
        used = used_leads(leads, side)
        for number, (line, pad, *rest) in side_rows:
            if pad == "NC" and any(rest):
                errors.append(f"line {line}: NC lead {number} carries '{' '.join(filter(None, rest))}'")

        # Pad order: the floorplan lists west and east north to south, north and south west to east
        expected = list(reversed(table[side])) if reverse else list(table[side])
        found = [row[1] for _, row in used]
        if found != expected:
            for position, (want, have) in enumerate(zip(expected, found)):
                if want != have:
                    errors.append(f"{side}: pad {position + 1} in lead order is {have}, the floorplan has {want}")
                    break
            if len(found) != len(expected):
                errors.append(f"{side}: {len(found)} pads, the floorplan has {len(expected)}")

        # Unused leads at both ends, split evenly
        if used:
            low, high = used[0][0], used[-1][0]
            inner_nc = [number for number, row in side_rows if row[1] == "NC" and low < number < high]
            if inner_nc:
                errors.append(f"{side}: NC leads between bonded pads: {' '.join(map(str, inner_nc))}")
            before, after = low - first, first + count - 1 - high
            if abs(before - after) > 1:
                errors.append(f"{side}: {before} NC leads at the first end and {after} at the other")

        for number, (line, pad, signal, kind, cell, *_) in used:
            bonded += 1
            if signal != signal_of(pad):
                errors.append(f"line {line}: lead {number} pad {pad} has signal '{signal}', expected '{signal_of(pad)}'")
            if pad not in cells:
                errors.append(f"line {line}: pad {pad} is not in the pad ring")
                continue
            if cell != cells[pad]:
                errors.append(f"line {line}: pad {pad} has cell '{cell}', the pad ring has {cells[pad]}")
            if kind != TYPES.get(cells[pad], "?"):
                errors.append(f"line {line}: pad {pad} has type '{kind}', expected '{TYPES.get(cells[pad], '?')}'")

    pads_in_table = sum(len(side) for side in table.values())
    if bonded != pads_in_table or len(cells) != pads_in_table:
        errors.append(f"{bonded} bonded pads, {pads_in_table} in the floorplan, {len(cells)} in the pad ring")
    return bonded


def check_positions_filled(leads, errors):
    """Centre and bond pad columns: numbers, in lead order along each side."""
    for side, *_ in SIDES:
        previous = None
        for number, (line, pad, _, _, _, centre, bond_x, bond_y) in used_leads(leads, side):
            values = [micron(centre), micron(bond_x), micron(bond_y)]
            if None in values:
                errors.append(f"line {line}: lead {number} pad {pad} has no centre or bond pad position")
                continue
            if previous is not None and (values[0] - previous) * LEAD_DIRECTION[side] <= 0:
                errors.append(f"line {line}: lead {number} pad {pad} at {centre} is out of lead order on the {side} side")
            previous = values[0]


# Layout

def lef_macros(paths):
    """Size and class of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def def_sections(text, names):
    found = {}
    for name in names:
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        found[name] = match.group(1) if match else None
    return found


def read_layout(def_path, macros, errors):
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    sections = def_sections(text, ["COMPONENTS", "NETS", "SPECIALNETS"])
    for name, body in sections.items():
        if body is None:
            errors.append(f"{def_path}: no {name} section")
    if not units or not die:
        errors.append(f"{def_path}: no units or die area")
    if not units or not die or None in sections.values():
        return None
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    # Pad and bond pad cells
    pads = {}
    bond_pads = {}
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                           re.S)
    for statement in sections["COMPONENTS"].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        match = placement.match(statement)
        if not match:
            if words[2] in macros and (macros[words[2]]["class"].startswith("PAD") or words[2] == BOND_PAD):
                errors.append(f"layout: pad or bond pad {words[1]} is not placed")
            continue
        name, master, x, y, orient = match.groups()
        kind = macros.get(master)
        if kind is None or not (kind["class"].startswith("PAD") or master == BOND_PAD):
            continue
        if kind["class"] == "PAD SPACER":
            continue
        width, height = kind["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
        (bond_pads if master == BOND_PAD else pads)[name] = {"master": master, "box": box}

    # Nets on each pad's and bond pad's pins
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    nets = {}
    for section in ("NETS", "SPECIALNETS"):
        for statement in sections[section].split(";"):
            if PAD_PREFIX not in statement:
                continue
            head = re.match(r"^\s*-\s+(\S+)(.*?)(?=\s\+\s|$)", statement, re.S)
            if not head:
                continue
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            net = {"name": head.group(1), "use": use.group(1) if use else "SIGNAL",
                   "pins": set(connection.findall(head.group(2)))}
            for instance, pin in net["pins"]:
                nets[(instance, pin)] = net
    return {"die": die_box, "pads": pads, "bond_pads": bond_pads, "nets": nets}


def side_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def along(side, point):
    return point[1] if side in ("west", "east") else point[0]


def outward(side, box, bond_box):
    """True when the bond pad lies beyond the pad cell on the die-edge side and within its span."""
    if side == "west":
        outside = bond_box[2] <= box[0] + 0.001
    elif side == "east":
        outside = bond_box[0] >= box[2] - 0.001
    elif side == "south":
        outside = bond_box[3] <= box[1] + 0.001
    else:
        outside = bond_box[1] >= box[3] - 0.001
    low, high = (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])
    middle = along(side, centre(bond_box))
    return outside and low < middle < high


def layout_positions(layout, errors):
    """Side, centre along the side and bond pad centre of every pad in the layout, by pad name."""
    die = layout["die"]
    positions = {}
    claimed = {}
    for instance, pad in sorted(layout["pads"].items()):
        if not instance.startswith(PAD_PREFIX):
            errors.append(f"layout: pad cell {instance} ({pad['master']}) is outside the pad ring")
            continue
        name = instance[len(PAD_PREFIX):]
        side = side_of(pad["box"], die)
        bonds = [bond for bond, entry in layout["bond_pads"].items() if outward(side, pad["box"], entry["box"])
                 and side_of(entry["box"], die) == side]
        if len(bonds) != 1:
            errors.append(f"layout: pad {name} has {len(bonds)} bond pads beside it")
            continue
        claimed.setdefault(bonds[0], []).append(name)
        positions[name] = {"instance": instance, "master": pad["master"], "side": side,
                           "centre": along(side, centre(pad["box"])),
                           "bond": centre(layout["bond_pads"][bonds[0]]["box"]), "bond_instance": bonds[0]}
    for bond in sorted(set(layout["bond_pads"]) - set(claimed)):
        errors.append(f"layout: bond pad {bond} belongs to no pad")
    return positions


def check_layout(leads, layout, errors):
    positions = layout_positions(layout, errors)
    die = layout["die"]
    in_doc = set()
    supply_nets = {}
    for side, *_ in SIDES:
        for number, (line, pad, signal, kind, cell, centre_text, bond_x, bond_y) in used_leads(leads, side):
            in_doc.add(pad)
            entry = positions.get(pad)
            if entry is None:
                errors.append(f"line {line}: pad {pad} is not in the layout's pad ring")
                continue
            if entry["master"] != cell:
                errors.append(f"line {line}: pad {pad} is {cell}, the layout has {entry['master']}")
            if entry["side"] != side:
                errors.append(f"line {line}: pad {pad} is on the {entry['side']} side of the layout, not the {side}")
            for label, text, value in (("centre", centre_text, entry["centre"]), ("bond x", bond_x, entry["bond"][0]),
                                       ("bond y", bond_y, entry["bond"][1])):
                if micron(text) is None or abs(micron(text) - value) > 0.0005:
                    errors.append(f"line {line}: pad {pad} {label} is '{text}', the layout has {value:.3f}")

            # Bond pad wiring: a signal's bond pad, pad cell and chip port share one net
            bond_net = layout["nets"].get((entry["bond_instance"], "pad"))
            if bond_net is None:
                errors.append(f"line {line}: bond pad of {pad} is on no net")
                continue
            if kind == "supply":
                expected_use = "GROUND" if signal.endswith("SS") else "POWER"
                if bond_net["use"] != expected_use:
                    errors.append(f"line {line}: bond pad of {pad} is on {bond_net['name']} ({bond_net['use']})")
                supply_nets.setdefault(signal, set()).add(bond_net["name"])
            else:
                if (entry["instance"], "pad") not in bond_net["pins"] or ("PIN", signal) not in bond_net["pins"]:
                    errors.append(f"line {line}: bond pad of {pad} is on net {bond_net['name']}, which does not join "
                                  f"{entry['instance']}/pad and port {signal}")
    for supply, names in sorted(supply_nets.items()):
        if len(names) != 1:
            errors.append(f"layout: the {supply} bond pads are on {len(names)} nets: {' '.join(sorted(names))}")
    if len({name for names in supply_nets.values() for name in names}) != len(supply_nets):
        errors.append("layout: two supplies share a bond pad net")
    for pad in sorted(set(positions) - in_doc):
        errors.append(f"layout: pad {pad} is not in the bond list")
    return positions, (die[2] - die[0], die[3] - die[1])


def check_die(text, size, errors):
    match = DIE_SENTENCE.search(text)
    if not match:
        errors.append("the bond list does not give the die size ('The die is W um wide and H um tall')")
        return
    for label, written, value in (("width", match.group(1), size[0]), ("height", match.group(2), size[1])):
        if micron(written) is None or abs(micron(written) - value) > 0.0005:
            errors.append(f"die {label} is {written} um in the bond list, {value:.3f} um in the layout")


# Regeneration of the position columns and die size from the layout

def format_table(rows):
    widths = [max(len(HEADER[column]), *(len(row[column]) for row in rows)) + 2 for column in range(len(HEADER))]
    border = "  ".join("=" * (width - 2) for width in widths).rstrip()

    def line(cells):
        return "  ".join(cell.ljust(width - 2) for cell, width in zip(cells, widths)).rstrip()

    return [border, line(HEADER), border] + [line(row) for row in rows] + [border]


def update(path, leads, positions, size, run):
    lines = Path(path).read_text().splitlines()
    errors = []
    blocks = table_blocks(lines, errors)
    for first, last, rows in reversed(blocks):
        new_rows = []
        for _, cells in rows:
            cells = (cells + [""] * len(HEADER))[:PINOUT_COLUMNS]
            entry = positions.get(cells[1])
            if entry:
                cells += [f"{entry['centre']:.1f}", f"{entry['bond'][0]:.1f}", f"{entry['bond'][1]:.1f}"]
            else:
                cells += ["", "", ""]
            new_rows.append(cells)
        lines[first:last + 1] = format_table(new_rows)
    text = "\n".join(lines) + "\n"
    text, count = DIE_SENTENCE.subn(f"The die is {size[0]:.1f} um wide and {size[1]:.1f} um tall", text)
    text, runs = RUN_SENTENCE.subn(lambda match: match.group(1) + run + match.group(3), text)
    if count != 1 or runs != 1:
        raise SystemExit("bond list: the die size or run sentence was not found exactly once; nothing written")
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--layout", metavar="DEF", help="final layout to hold the bond list to")
    mode.add_argument("--floorplan-only", action="store_true", help="pinout against the pad table, no layout")
    parser.add_argument("--lef", nargs="+", help="LEF files of the pad cells and bond pad (layout mode)")
    parser.add_argument("--update", metavar="RUN", help="rewrite the centre, bond pad and die size from the layout "
                        "as made by run RUN, then check")
    parser.add_argument("--bond-list", default=ROOT / "doc" / "bond_list.rst")
    parser.add_argument("--floorplan", default=ROOT / "flow" / "floorplan.py")
    parser.add_argument("--pad-ring", default=ROOT / "rtl" / "lrx_pad_ring.sv")
    args = parser.parse_args()

    if args.layout:
        print(f"bond list: layout mode, against {args.layout}")
    else:
        print("bond list: floorplan mode, against the floorplan's pad table and the pad ring; pad centres, bond pad "
              "centres and the die size are not checked")
    if args.update and not args.layout:
        parser.error("--update needs --layout")

    errors = []
    leads = read_leads(Path(args.bond_list).read_text().splitlines(), errors)
    bonded = check_pinout(leads, pad_table(args.floorplan), pad_cells(args.pad_ring), errors)

    if args.layout:
        lefs = args.lef
        if not lefs and os.environ.get("FLOW_HOME"):
            platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef"
            lefs = [platform / "sg13g2_io.lef", platform / f"{BOND_PAD}.lef"]
        missing = [str(path) for path in [args.layout] + list(lefs or []) if not Path(path).is_file()]
        if not lefs or missing:
            errors.append(f"layout mode cannot run: missing {' '.join(missing) or 'LEF files (give --lef or FLOW_HOME)'}")
        else:
            layout = read_layout(args.layout, lef_macros(lefs), errors)
            if layout is not None:
                if args.update and errors:
                    print("bond list: nothing rewritten, because of the errors below")
                elif args.update:
                    positions, size = check_layout(leads, layout, [])
                    update(args.bond_list, leads, positions, size, args.update)
                    print(f"bond list: centres, bond pads and die size rewritten from run {args.update}")
                    leads = read_leads(Path(args.bond_list).read_text().splitlines(), errors)
                _, size = check_layout(leads, layout, errors)
                check_die(Path(args.bond_list).read_text(), size, errors)
    check_positions_filled(leads, errors)

    for error in errors:
        print(f"bond list: {error}")
    mode_name = "layout" if args.layout else "floorplan"
    if errors:
        print(f"BOND LIST FAIL ({mode_name} mode): {len(errors)} of the lines above")
        return 1
    what = "with pad and bond pad centres as laid out" if args.layout else "in the floorplan's order"
    print(f"BOND LIST PASS ({mode_name} mode): {bonded} pads on 100 leads, {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
