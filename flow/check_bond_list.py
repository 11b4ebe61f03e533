#!/usr/bin/env python3
"""Bond list check: the lead tables of the bond list against the floorplan's pad table and the pad ring."""

import argparse
import importlib.util
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Package sides in lead order, counter-clockwise from lead 1 at the north end of the west side
SIDES = [("west", 1, 30, False), ("south", 31, 20, False), ("east", 51, 30, True), ("north", 81, 20, True)]
HEADER = ["lead", "pad", "signal", "type", "pad cell"]
TYPES = {"sg13g2_IOPadIn": "input", "sg13g2_IOPadOut16mA": "output", "sg13g2_IOPadIOVdd": "supply",
         "sg13g2_IOPadIOVss": "supply", "sg13g2_IOPadVdd": "supply", "sg13g2_IOPadVss": "supply"}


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


def table_rows(path, errors):
    """Rows of every simple table whose header is the bond list's, as (line number, columns)."""
    lines = Path(path).read_text().splitlines()
    rows = []
    index = 0
    tables = 0
    while index < len(lines):
        border = lines[index]
        if not (re.fullmatch(r"=+( +=+)*", border) and index + 2 < len(lines) and lines[index + 2] == border):
            index += 1
            continue
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]

        def columns(line):
            cells = [line[start:(spans[number + 1][0] if number + 1 < len(spans) else len(line))].strip()
                     for number, (start, _) in enumerate(spans)]
            return cells

        if columns(lines[index + 1]) != HEADER:
            index += 3
            continue
        tables += 1
        index += 3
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
        index += 1
    if tables != len(SIDES):
        errors.append(f"found {tables} bond tables, expected {len(SIDES)}")
    return rows


def check(bond_list, floorplan, pad_ring):
    errors = []
    table = pad_table(floorplan)
    cells = pad_cells(pad_ring)
    rows = table_rows(bond_list, errors)

    leads = {}
    for line, (lead, pad, signal, kind, cell) in rows:
        if not lead.isdigit():
            errors.append(f"line {line}: lead '{lead}' is not a number")
            continue
        if int(lead) in leads:
            errors.append(f"line {line}: lead {lead} appears twice")
        leads[int(lead)] = (line, pad, signal, kind, cell)
    missing = sorted(set(range(1, 101)) - set(leads))
    extra = sorted(set(leads) - set(range(1, 101)))
    if missing:
        errors.append(f"leads missing: {' '.join(map(str, missing))}")
    if extra:
        errors.append(f"leads outside 1 to 100: {' '.join(map(str, extra))}")

    bonded = 0
    for side, first, count, reverse in SIDES:
        side_rows = [(number, leads[number]) for number in range(first, first + count) if number in leads]
        used = [(number, row) for number, row in side_rows if row[1] != "NC"]
        for number, (line, pad, signal, kind, cell) in side_rows:
            if pad == "NC" and (signal or kind or cell):
                errors.append(f"line {line}: NC lead {number} carries '{signal} {kind} {cell}'")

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

        for number, (line, pad, signal, kind, cell) in used:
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
    return errors, bonded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bond-list", default=ROOT / "doc" / "bond_list.rst")
    parser.add_argument("--floorplan", default=ROOT / "flow" / "floorplan.py")
    parser.add_argument("--pad-ring", default=ROOT / "rtl" / "lrx_pad_ring.sv")
    args = parser.parse_args()
    errors, bonded = check(args.bond_list, args.floorplan, args.pad_ring)
    for error in errors:
        print(f"bond list: {error}")
    if errors:
        print(f"BOND LIST FAIL: {len(errors)} of the lines above")
        return 1
    print(f"BOND LIST PASS: {bonded} pads on 100 leads, in the floorplan's order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
