#!/usr/bin/env python3
"""Fill windows of an ECO: where its cells and wires differ from the start, and the start's fill outside them."""

import argparse
import json
import re
import sys


def fail(message):
    print(f"fill_windows: {message}", file=sys.stderr)
    sys.exit(1)


def sections(path):
    """Statements of the COMPONENTS, NETS and FILLS sections, each as one string"""
    found = {"COMPONENTS": [], "NETS": [], "FILLS": []}
    current = None
    statement = []
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if current is None:
                word = text.split(" ", 1)[0]
                if word in found:
                    current = word
                continue
            if text == f"END {current}":
                if statement:
                    fail(f"{path}: unfinished statement in {current}")
                current = None
                continue
            statement.append(text)
            if text.endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    return found


def components(statements):
    placed = {}
    for statement in statements:
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            fail(f"unparsed component: {statement[:120]}")
        name, master, x, y, orient = match.groups()
        placed[name] = (master, int(x), int(y), orient)
    return placed


def nets(statements):
    found = {}
    for statement in statements:
        match = re.match(r"- (\S+) ", statement)
        if not match:
            fail(f"unparsed net: {statement[:120]}")
        found[match.group(1)] = statement
    return found


def segments(statement):
    """Wire pieces of a net as (layer, x0, y0, x1, y1); a via or a lone point has x0 == x1 and y0 == y1"""
    routing = statement.split("+ ROUTED", 1)
    if len(routing) < 2:
        return set()
    pieces = set()
    for path in re.split(r"\bNEW\b", routing[1]):
        layer = path.split()[0]
        x = y = None
        for px, py in re.findall(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", path):
            last = (x, y)
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            if x is None or y is None:
                fail(f"a routing point repeats a coordinate that was never given: {statement[:120]}")
            if last[0] is None:
                pieces.add((layer, x, y, x, y))
            else:
                pieces.add((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
    return pieces


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def tiles_of(box, size):
    for column in range(box[0] // size, box[2] // size + 1):
        for row in range(box[1] // size, box[3] // size + 1):
            yield column, row


def windows_of(tiles, size):
    """Marked tiles as rectangles: runs along each row of tiles, then runs of equal span joined upwards"""
    runs = []
    for row in sorted({row for _, row in tiles}):
        columns = sorted(column for column, other in tiles if other == row)
        start = previous = columns[0]
        for column in columns[1:] + [None]:
            if column is not None and column == previous + 1:
                previous = column
                continue
            runs.append([start, row, previous, row])
            if column is not None:
                start = previous = column
    windows = []
    open_runs = {}
    for run in runs:
        key = (run[0], run[2])
        above = open_runs.get(key)
        if above is not None and above[3] == run[1] - 1:
            above[3] = run[1]
        else:
            above = list(run)
            windows.append(above)
            open_runs[key] = above
    return [[box[0] * size, box[1] * size, (box[2] + 1) * size, (box[3] + 1) * size] for box in windows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start, with its fill")
    parser.add_argument("--patched", required=True, help="DEF after the ECO, before fill")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, for the cells' sizes")
    parser.add_argument("--margin", type=float, required=True, help="fill spacing kept round a window, in um")
    parser.add_argument("--layers", required=True,
                        help="comma-separated layers that the change can touch; fill on the others is kept whole")
    parser.add_argument("--rules", required=True, help="the chip's fill rules")
    parser.add_argument("--window-rules", required=True, help="the fill rules of those layers, written here")
    parser.add_argument("--tile", type=float, default=20.0, help="tile of the windows, in um")
    parser.add_argument("--windows", required=True, help="windows written here, one per line in um")
    parser.add_argument("--fills", required=True, help="the start's fill outside the windows, one per line")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        master = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
    start = sections(args.start)
    patched = sections(args.patched)
    units = 1000
    margin = int(args.margin * units)

    # Cells added, removed, moved or resized
    boxes = []
    before = components(start["COMPONENTS"])
    after = components(patched["COMPONENTS"])
    changed_cells = 0
    for name in set(before) | set(after):
        if before.get(name) == after.get(name):
            continue
        changed_cells += 1
        for placed in (before.get(name), after.get(name)):
            if placed is None:
                continue
            master, x, y, orient = placed
            if master not in sizes:
                fail(f"no size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append([x, y, x + int(width * units), y + int(height * units)])

    # Wire pieces that are new, of nets whose connections or wires changed
    old_nets = nets(start["NETS"])
    new_nets = nets(patched["NETS"])
    changed_nets = new_pieces = 0
    for name, statement in new_nets.items():
        old = old_nets.get(name)
        if old == statement:
            continue
        changed_nets += 1
        pieces = segments(statement) - (segments(old) if old else set())
        new_pieces += len(pieces)
        boxes += [list(piece[1:]) for piece in pieces]
    removed_nets = len(set(old_nets) - set(new_nets))
    if not boxes:
        fail("the patched layout does not differ from the start")

    # Tiles within the fill spacing of a change, and windows made of them
    size = int(args.tile * units)
    tiles = set()
    for box in boxes:
        tiles.update(tiles_of(grow(box, margin), size))
    windows = windows_of(tiles, size)
    with open(args.windows, "w") as out:
        for box in windows:
            out.write(" ".join(f"{value / units:.3f}" for value in box) + "\n")

    # Rules for the windows: the layers that the change can touch
    layers = args.layers.split(",")
    with open(args.rules) as source:
        rules = json.load(source)
    unknown = [layer for layer in layers if layer not in rules["layers"]]
    if unknown:
        fail(f"no fill rules for {', '.join(unknown)}")
    rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name in layers}
    with open(args.window_rules, "w") as out:
        json.dump(rules, out, indent=2)

    # The start's fill, kept on the other layers, and on these where it keeps its spacing to every window
    kept = dropped = 0
    with open(args.fills, "w") as out:
        for statement in start["FILLS"]:
            match = re.match(r"- LAYER (\S+)(?: \+ OPC)? ((?:RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ?)+);", statement)
            if not match:
                fail(f"unparsed fill: {statement[:120]}")
            layer = match.group(1)
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2)):
                box = [int(value) for value in rect]
                if layer in layers and any(tile in tiles for tile in tiles_of(grow(box, margin), size)):
                    dropped += 1
                    continue
                out.write(f"{layer} {box[0]} {box[1]} {box[2]} {box[3]}\n")
                kept += 1
    area = len(tiles) * (size / units) ** 2
    print(f"fill_windows: {changed_cells} cells and {changed_nets} nets changed ({new_pieces} new wire pieces),"
          f" {removed_nets} nets removed;"
          f" {len(windows)} windows, {area:.0f} um2; start's fill {kept} shapes kept, {dropped} dropped")


if __name__ == "__main__":
    main()
