#!/usr/bin/env python3
"""Floorplan generator: die, pads, macros and regions from the pad table and the data flow."""

import argparse
import itertools
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
# macros are placed on the routing track grid, which place_macro enforces
TRACK_PITCH = 0.48
ROW_HEIGHT = 3.78
PAD_WIDTH = 80.0
PAD_DEPTH = 180.0
CORNER = 180.0
# bond pad (70 um) and seal ring space (70 um) outside the pad row, as the platform's pad ring has them
IO_OFFSET = 140.0
# room for the TopMetal1/TopMetal2 core ring between the pads and the rows
RING_SPACE = 30.0
# I/O filler on each side of a supply pad, which must not abut a signal pad
SUPPLY_GAP = 5.0

SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SRAM_CHANNEL = 80.0
SRAM_PAIR_GAP = 20.0
SRAM_HALO = 5.0
# Routing beside and across the SRAM column: two layers each way (Metal2 and Metal4 upright, Metal3 and
# Metal5 across) at the track pitch. Cell pins, local nets and the via stacks under the TopMetal1 stripes
# take more than half of the tracks where the read data turn into the playout gap, so 40% is left for
# through nets.
ROUTING_LAYERS = 2
THROUGH_SHARE = 0.4
FIFO_STORAGE = "u_path.u_converter_fifo.storage"
# Read address, tags and grants that run with the read data, and the DAC outputs down the east strip
STRIP_CONTROL_NETS = 30
DAC_OUTPUTS = 18
LANE = "lrx_lane"
LANE_HEIGHT = 460.0
# Tracks beside a lane's east edge for the nets to its core-side pins and round its corners
LANE_CHANNEL = 10.0
LANE_SIDE_PINS = ["lane_d[0]", "lane_d[1]", "lane_clk", "lane_d[2]", "lane_d[3]", "lane_d[4]"]
LANE_CORE_PINS = (["core_clk", "rst_req_n", "test_mode", "scan_en", "scan_in", "scan_out", "lane_sync",
                   "char_valid", "char_k", "char_err"]
                  + [f"char_data[{bit}]" for bit in range(8)]
                  + [f"char_count[{bit}]" for bit in range(5)])
CORE_UTILIZATION = 0.50
# cell density inside a unit's region
REGION_DENSITY = 0.60
# the framer and accept unit sit in a column between the deskew unit and the SRAMs
FRAMER_WIDTH = 60.0
LANE_UTILIZATION = 0.55
# scan flops and repair buffers still to come after synthesis
GROWTH = 1.20

SUPPLY_PADS = {"sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss", "sg13g2_IOPadVdd", "sg13g2_IOPadVss"}

# Pad order of the bond list: west and east north to south, north and south west to east
PAD_TABLE = {
    "west": ["lane0_d0", "lane0_d1", "lane0_clk", "lane0_d2", "lane0_d3", "lane0_d4", "iovdd_west0",
             "iovss_west0", "lane1_d0", "lane1_d1", "lane1_clk", "lane1_d2", "lane1_d3", "lane1_d4",
             "lane2_d0", "lane2_d1", "lane2_clk", "lane2_d2", "lane2_d3", "lane2_d4", "iovdd_west1",
             "iovss_west1", "lane3_d0", "lane3_d1", "lane3_clk", "lane3_d2", "lane3_d3", "lane3_d4"],
    "east": ["dac_d15", "dac_d14", "dac_d13", "dac_d12", "iovdd_east0", "iovss_east0", "dac_d11", "dac_d10",
             "dac_d9", "dac_d8", "dac_frame", "dac_clk_out", "dac_clk", "dac_d7", "dac_d6", "dac_d5", "dac_d4",
             "iovss_east1", "iovdd_east1", "dac_d3", "dac_d2", "dac_d1", "dac_d0"],
    "north": ["ret_d0", "ret_d1", "ret_d2", "vdd_north0", "vss_north0", "ret_clk_out", "ret_d3", "ret_d4",
              "ref_clk"],
    "south": ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "vdd_south0", "vss_south0", "core_clk", "rst_n",
              "test_mode", "scan_en"],
}

# Units by the data flow: strip (west or east of the SRAM column, or column for the bank channels),
# and the instance paths that belong to each
UNITS = [
    ("deskew", "west", ["u_deskew."]),
    ("framer", "west", ["u_path.u_framer.", "u_path.u_crc"]),
    ("accept", "west", ["u_path.u_accept."]),
    ("buffer", "column", ["u_path.u_buffer."]),
    ("playout", "gap", ["u_path.u_playout.", "u_path.u_converter_fifo."]),
    ("dac", "gap", ["u_path.u_dac_out."]),
    ("return", "both", ["u_return."]),
    ("control", "both", ["u_control."]),
]

# Balanced min-cut: clusters are the regions and the SRAM column, whose cells have no region
CLUSTERS = ["deskew", "framer", "buffer", "playout", "dac", "return", "control"]
PAD_CLUSTERS = {"west": "deskew", "east": "dac", "north": "return", "south": "control"}
# A cluster's cell area stays within 10% of the table's, so that no region is emptied or overfilled
BALANCE = 0.10
# Nets that reach more vertices than this are the core clock, a reset and the top level's tie-high and tie-low.
# The clock tree and buffering spread them whatever the regions, so they are left out of the cut.
GLOBAL_NET_UNITS = 8


def snap(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-6) * grid, 3)


def lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def lef_pins(paths, master, prefix):
    count = 0
    macro = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro == master and words[1].startswith(prefix):
                count += 1
    return count


def netlist_cells(path):
    """(master, instance name) of every cell in a flat structural netlist."""
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def area_by_unit(cells, sizes):
    areas = {name: 0.0 for name, _, _ in UNITS}
    areas["other"] = 0.0
    macros = {}
    for master, name in cells:
        if master not in sizes:
            raise SystemExit(f"floorplan: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if master == SRAM or master == LANE or master.startswith("sg13g2_IOPad") or master.startswith("bondpad"):
            macros.setdefault(master, []).append(name)
            continue
        unit = next((unit for unit, _, prefixes in UNITS if any(name.startswith(p) for p in prefixes)), "other")
        areas[unit] += width * height
    return areas, macros


def netlist_instances(path):
    """(master, instance name, nets) of every cell in a flat structural netlist."""
    header = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\($")
    pin = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
    token = re.compile(r"(?:\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|[{},])\s*")
    instances = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if current is None:
            match = header.match(line)
            if match and match.group(1) != "module":
                current = (match.group(1), match.group(2).lstrip("\\"), [])
            elif line.split()[:1] == ["assign"]:
                raise SystemExit(f"floorplan: {path}:{number}: assign statements are not read")
            continue
        if line.strip() == ");":
            instances.append(current)
            current = None
            continue
        match = pin.match(line)
        if not match:
            raise SystemExit(f"floorplan: {path}:{number}: unread connection: {line.strip()}")
        expression = match.group(2).strip()
        position = 0
        while position < len(expression):
            word = token.match(expression, position)
            if not word:
                raise SystemExit(f"floorplan: {path}:{number}: unread net: {expression[position:]}")
            if word.group(1) or word.group(2):
                current[2].append(word.group(1) or word.group(2))
            position = word.end()
    if current is not None:
        raise SystemExit(f"floorplan: {path}: {current[1]} is not closed")
    return instances


def unit_vertex(name):
    # A vertex is a module instance two levels down (u_path.u_framer, u_deskew.g_lane[0]) or a unit's own cells.
    # One level would make the path one block, and three would part counters and synchronizers from their logic.
    # The buffer's banks go one level further, since each has its own channel beside its own SRAM.
    path = name.split(".")[:-1]
    depth = 3 if path[:2] == ["u_path", "u_buffer"] else 2
    return ".".join(path[:depth]) or "top"


def unit_graph(instances, sizes):
    """Vertices with table cluster, area, cells and anchoring, and the bits between every pair."""
    table = {unit: "framer" if unit == "accept" else unit for unit, _, _ in UNITS}
    pad_sides = {pad: side for side, pads in PAD_TABLE.items() for pad in pads}
    vertices = {}
    vertex_of = {}
    for master, name, _ in instances:
        if master not in sizes:
            raise SystemExit(f"floorplan: no LEF size for {master} ({name})")
        fixed = True
        if master.startswith("sg13g2_IOPad"):
            pad = name.split(".")[-1].removeprefix("u_pad_")
            if pad not in pad_sides:
                raise SystemExit(f"floorplan: pad {pad} is not in the pad table")
            vertex, cluster = f"pad {pad}", PAD_CLUSTERS[pad_sides[pad]]
        elif master == LANE:
            vertex, cluster = f"lane {name}", "deskew"
        elif master == SRAM:
            vertex, cluster = f"sram {name}", "buffer"
        else:
            fixed = False
            vertex = unit_vertex(name)
            unit = next((unit for unit, _, prefixes in UNITS if any(name.startswith(p) for p in prefixes)), None)
            cluster = table.get(unit)
        entry = vertices.setdefault(vertex, {"cluster": cluster, "area": 0.0, "cells": [], "fixed": fixed})
        if entry["cluster"] != cluster:
            raise SystemExit(f"floorplan: {name} is in cluster {cluster} of the table, the rest of {vertex} in"
                             f" {entry['cluster']}")
        if not fixed:
            entry["area"] += sizes[master][0] * sizes[master][1]
        entry["cells"].append(name)
        vertex_of[name] = vertex

    # The top level's cells, u_path's own and the latency monitor have no region in the table, so they stay free
    free = sorted(vertex for vertex, entry in vertices.items() if entry["cluster"] is None)
    names = sorted(vertex for vertex, entry in vertices.items() if entry["cluster"] is not None)

    # Prefixes: a module instance by its path, a unit's own cells by the shortest name starts no other cell has
    for vertex in names:
        entry = vertices[vertex]
        if entry["fixed"]:
            continue
        start = vertex + "."
        rivals = {name[len(start):].split(".")[0] for name, owner in vertex_of.items()
                  if owner != vertex and name.startswith(start)}
        if not rivals:
            entry["prefixes"] = [start]
            continue
        prefixes = set()
        for cell in entry["cells"]:
            local = cell[len(start):]
            length = next((k for k in range(1, len(local) + 1)
                           if not any(rival.startswith(local[:k]) for rival in rivals)), None)
            if length is None:
                raise SystemExit(f"floorplan: no prefix tells {cell} from the rest of {vertex}")
            prefixes.add(start + local[:length])
        entry["prefixes"] = sorted(prefixes)

    # Bits: every pair of vertices on a net shares one bit
    index = {vertex: i for i, vertex in enumerate(names)}
    members = {}
    for _, name, nets in instances:
        if vertex_of[name] in index:
            for net in nets:
                members.setdefault(net, set()).add(index[vertex_of[name]])
    weights = [[0] * len(names) for _ in names]
    global_nets = []
    for net, group in members.items():
        if len(group) > GLOBAL_NET_UNITS:
            global_nets.append(net)
            continue
        for a, b in itertools.combinations(sorted(group), 2):
            weights[a][b] += 1
            weights[b][a] += 1
    return vertices, names, free, weights, sorted(global_nets)


def cut_weight(weights, assignment):
    return sum(weights[a][b] for a, b in itertools.combinations(range(len(assignment)), 2)
               if assignment[a] != assignment[b])


def kernighan_lin(weights, areas, start, fixed, limits):
    """K-way Kernighan-Lin partition from a start assignment, within the area limits of every cluster.

    Kernighan and Lin's pair exchanges, extended to K clusters by scanning every pair of clusters until a
    whole scan brings no gain ("Optimization Based Heuristics for the Graph Partitioning Problem", section 5.1).
    An exchange may also take one vertex alone, as if paired with an empty vertex, since the clusters' areas
    differ widely. Ties go to the first pair in name order, so the result is deterministic.
    """
    assignment = list(start)
    clusters = list(limits)
    loads = {c: sum(area for area, owner in zip(areas, assignment) if owner == c) for c in clusters}
    for c in clusters:
        if not limits[c][0] <= loads[c] <= limits[c][1]:
            raise SystemExit(f"floorplan: cluster {c} starts at {loads[c]:.0f}, outside {limits[c]}")
    passes = 0

    def improve(first, second):
        nonlocal passes
        gained = False
        while True:
            passes += 1
            unlocked = {v for v, owner in enumerate(assignment) if owner in (first, second) and not fixed[v]}
            difference = {}
            for v in unlocked:
                external = sum(w for w, owner in zip(weights[v], assignment) if owner == second)
                external -= sum(w for w, owner in zip(weights[v], assignment) if owner == first)
                difference[v] = external if assignment[v] == first else -external
            exchanges = []
            total = best = best_length = 0
            while True:
                choice = None
                side_first = sorted(v for v in unlocked if assignment[v] == first) + [None]
                side_second = sorted(v for v in unlocked if assignment[v] == second) + [None]
                for a in side_first:
                    for b in side_second:
                        if a is None and b is None:
                            continue
                        shift = (0.0 if a is None else areas[a]) - (0.0 if b is None else areas[b])
                        if not (limits[first][0] <= loads[first] - shift <= limits[first][1]
                                and limits[second][0] <= loads[second] + shift <= limits[second][1]):
                            continue
                        gain = (0 if a is None else difference[a]) + (0 if b is None else difference[b])
                        if a is not None and b is not None:
                            gain -= 2 * weights[a][b]
                        if choice is None or gain > choice[0]:
                            choice = (gain, a, b, shift)
                if choice is None:
                    break

                # Exchange and lock the pair, then update the gains of the unlocked vertices
                gain, a, b, shift = choice
                for v, target in ((a, second), (b, first)):
                    if v is not None:
                        assignment[v] = target
                        unlocked.discard(v)
                for v in unlocked:
                    change = 2 * ((0 if a is None else weights[v][a]) - (0 if b is None else weights[v][b]))
                    difference[v] += change if assignment[v] == first else -change
                loads[first] -= shift
                loads[second] += shift
                exchanges.append((a, b, shift))
                total += gain
                if total > best:
                    best, best_length = total, len(exchanges)

            # Keep the exchanges up to the best total gain and undo the rest
            for a, b, shift in reversed(exchanges[best_length:]):
                for v, target in ((a, first), (b, second)):
                    if v is not None:
                        assignment[v] = target
                loads[first] += shift
                loads[second] -= shift
            if best <= 0:
                return gained
            gained = True

    pairs = list(itertools.combinations(clusters, 2))
    idle = 0
    step = 0
    while idle < len(pairs):
        idle = 0 if improve(*pairs[step % len(pairs)]) else idle + 1
        step += 1
    return assignment, passes


def min_cut(instances, sizes, balance):
    """Table and min-cut assignment of the unit graph, with their report."""
    vertices, names, free, weights, global_nets = unit_graph(instances, sizes)
    areas = [vertices[v]["area"] for v in names]
    table = [vertices[v]["cluster"] for v in names]
    fixed = [vertices[v]["fixed"] for v in names]
    targets = {c: sum(area for area, owner in zip(areas, table) if owner == c) for c in CLUSTERS}
    limits = {c: (targets[c] * (1 - balance), targets[c] * (1 + balance)) for c in CLUSTERS}
    assignment, passes = kernighan_lin(weights, areas, table, fixed, limits)

    print(f"partition: {len(names)} vertices ({sum(fixed)} anchors), {sum(map(sum, weights)) // 2} bits between them,"
          f" {len(global_nets)} nets to more than {GLOBAL_NET_UNITS} vertices left out")
    print(f"partition: free of the partition: {' '.join(free)}"
          f" ({sum(vertices[v]['area'] for v in free):.0f} um2)")
    print(f"partition: cut weight {cut_weight(weights, table)} bits by the table,"
          f" {cut_weight(weights, assignment)} bits by the min-cut ({passes} passes)")
    for vertex, area, before, after in zip(names, areas, table, assignment):
        if before != after:
            print(f"partition: moved {vertex} {area:.0f} um2 from {before} to {after}")
    for cluster in CLUSTERS:
        area = sum(a for a, owner in zip(areas, assignment) if owner == cluster)
        print(f"partition: cluster {cluster} {targets[cluster]:.0f} um2 by the table, {area:.0f} um2 by the min-cut")
    return {v: (vertices[v], owner) for v, owner in zip(names, assignment)}


def table_regions(areas):
    """Area and instance prefixes of every region, from the table."""
    regions = {}
    for unit, _, prefixes in UNITS:
        region = "framer" if unit == "accept" else unit
        if region in regions:
            area, known = regions[region]
            regions[region] = (area + areas[unit], known + prefixes)
        else:
            regions[region] = (areas[unit], prefixes)
    return regions


def mincut_regions(partition, names):
    """Area and instance prefixes of every region, from the min-cut, checked against every instance name."""
    regions = {cluster: (0.0, []) for cluster in CLUSTERS}
    for entry, cluster in partition.values():
        if not entry["fixed"]:
            area, prefixes = regions[cluster]
            regions[cluster] = (area + entry["area"], prefixes + entry["prefixes"])
    empty = [cluster for cluster, (_, prefixes) in regions.items() if not prefixes]
    if empty:
        raise SystemExit(f"floorplan: the min-cut leaves no cells in {' '.join(empty)}")
    expected = {cell: cluster for entry, cluster in partition.values() if not entry["fixed"] and cluster != "buffer"
                for cell in entry["cells"]}
    for name in names:
        found = [region for region, (_, prefixes) in regions.items()
                 if region != "buffer" and any(name.startswith(prefix) for prefix in prefixes)]
        wanted = [expected[name]] if name in expected else []
        if found != wanted:
            raise SystemExit(f"floorplan: {name} matches regions {found}, the min-cut puts it in {wanted}")
    return regions


def tcl_prefix(prefix):
    """A prefix as a Tcl list element, with brackets escaped as the database holds them."""
    if "[" not in prefix and "]" not in prefix:
        return prefix
    return "{" + prefix.replace("[", "\\[").replace("]", "\\]") + "}"


def write(path, text):
    Path(path).write_text(text)
    print(f"floorplan: wrote {path}")


def lane_floorplan(args):
    sizes = lef_sizes(args.lef)
    cells = netlist_cells(args.netlist)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, _ in cells)
    core_height = snap(LANE_HEIGHT, ROW_HEIGHT)
    core_width = snap_up(cell_area * GROWTH / LANE_UTILIZATION / core_height, SITE_WIDTH)
    margin_x = 10 * SITE_WIDTH
    margin_y = ROW_HEIGHT
    die_width = round(core_width + 2 * margin_x, 3)
    die_height = round(core_height + 2 * margin_y, 3)
    print(f"floorplan: lane cells {len(cells)}, area {cell_area:.0f} um2, core {core_width} x {core_height} um,"
          f" utilization {cell_area / (core_width * core_height):.1%} at synthesis")

    write(args.out_mk, "# Generated by flow/floorplan.py from the synthesized netlist\n"
          f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
          f"export CORE_AREA = {margin_x} {margin_y} {round(margin_x + core_width, 3)} {round(margin_y + core_height, 3)}\n")

    # West pins face the lane's six pads, 80 um apart, north to south; core-side pins are centred on the east edge
    lines = ["# Generated by flow/floorplan.py: lane pins", ""]
    lines.append("# Pad side")
    top = die_height - (die_height - len(LANE_SIDE_PINS) * PAD_WIDTH) / 2
    for index, pin in enumerate(LANE_SIDE_PINS):
        y = snap(top - (index + 0.5) * PAD_WIDTH, 0.48)
        lines.append(f"place_pin -pin_name {{{pin}}} -layer Metal3 -location {{0 {y}}} -pin_size {{0.6 0.6}}"
                     " -force_to_die_boundary")
    lines.append("")
    lines.append("# Core side")
    pitch = 4.32
    start = die_height / 2 + pitch * (len(LANE_CORE_PINS) - 1) / 2
    for index, pin in enumerate(LANE_CORE_PINS):
        y = snap(start - index * pitch, 0.48)
        lines.append(f"place_pin -pin_name {{{pin}}} -layer Metal3 -location {{{die_width} {y}}} -pin_size {{0.6 0.6}}"
                     " -force_to_die_boundary")
    write(args.out_tcl, "\n".join(lines) + "\n")


def chip_floorplan(args):
    sizes = lef_sizes(args.lef)
    cells = netlist_cells(args.netlist)
    areas, macros = area_by_unit(cells, sizes)
    if args.assign == "mincut":
        instances = netlist_instances(args.netlist)
        if [(master, name) for master, name, _ in instances] != cells:
            raise SystemExit("floorplan: the netlist's cells and their connections were read differently")
        unit_regions = mincut_regions(min_cut(instances, sizes, args.balance), [name for _, name in cells])
    else:
        unit_regions = table_regions(areas)
    pad_masters = {}
    for master, name in cells:
        if master.startswith("sg13g2_IOPad"):
            pad_masters[name.split(".")[-1].removeprefix("u_pad_")] = (master, name)
    missing = [pad for side in PAD_TABLE.values() for pad in side if pad not in pad_masters]
    if missing:
        raise SystemExit(f"floorplan: pads of the table missing from the netlist: {' '.join(missing)}")
    if len(pad_masters) != sum(len(side) for side in PAD_TABLE.values()):
        extra = sorted(set(pad_masters) - {pad for side in PAD_TABLE.values() for pad in side})
        raise SystemExit(f"floorplan: pads in the netlist but not in the table: {' '.join(extra)}")

    # Die height from the west pad column
    def column_length(side):
        length = 0.0
        for pad in PAD_TABLE[side]:
            length += PAD_WIDTH
            if pad_masters[pad][0] in SUPPLY_PADS:
                length += 2 * SUPPLY_GAP
        return length

    die_height = snap_up(2 * (IO_OFFSET + CORNER) + column_length("west"), 10.0)
    core_y0 = snap_up(IO_OFFSET + PAD_DEPTH + RING_SPACE, ROW_HEIGHT)
    core_height = snap(die_height - 2 * core_y0, ROW_HEIGHT)

    # Width for the utilization target: standard cells, lanes and SRAMs over the core area
    lane_w, lane_h = sizes[LANE]
    sram_w, sram_h = sizes[SRAM]
    lanes = macros.get(LANE, [])
    srams = macros.get(SRAM, [])
    if len(lanes) != 4 or len(srams) != 8:
        raise SystemExit(f"floorplan: expected 4 lanes and 8 SRAMs, found {len(lanes)} and {len(srams)}")
    cell_area = sum(areas.values())
    macro_area = 4 * lane_w * lane_h + 8 * sram_w * sram_h
    core_width = snap_up((cell_area + macro_area) / CORE_UTILIZATION / core_height, SITE_WIDTH)
    core_x0 = snap_up(IO_OFFSET + PAD_DEPTH + RING_SPACE, SITE_WIDTH)
    die_width = snap_up(core_width + 2 * core_x0, 10.0)
    core_width = snap(die_width - 2 * core_x0, SITE_WIDTH)
    core_x1 = round(core_x0 + core_width, 3)
    core_y1 = round(core_y0 + core_height, 3)

    # The east strip is sized by its wiring. The read data of the four banks below the playout gap climb it
    # to the playout, with their control nets, and the DAC outputs run along it to their pads.
    read_bits = 4 * lef_pins(args.lef, SRAM, "A_DOUT")
    if read_bits == 0:
        raise SystemExit(f"floorplan: no read data pins on {SRAM}")
    upright_nets = read_bits + STRIP_CONTROL_NETS + DAC_OUTPUTS
    east_strip = snap_up(upright_nets * TRACK_PITCH / (ROUTING_LAYERS * THROUGH_SHARE) + SRAM_HALO, SITE_WIDTH)
    column_x = snap(core_x1 - east_strip - sram_w, SITE_WIDTH)

    # Playout gap across the column, at the DAC clock pad, holding the playout, converter FIFO and DAC
    # output registers. It sits between the lower and upper bank pairs, so that the converter FIFO stays
    # compact beside the DAC pads and the read data of each half travel half the column.
    density = REGION_DENSITY / GROWTH
    # Its height holds its units at the region density, and the nets that run across it toward the DAC
    # registers: every storage bit of the converter FIFO meets its read multiplexer there, and the read data
    # of both halves enter from the strips.
    gap_units = unit_regions["playout"][0] + unit_regions["dac"][0]
    gap_for_cells = gap_units / density / (core_x1 - column_x)
    storage_bits = sum(1 for _, name in cells if name.startswith(FIFO_STORAGE))
    if storage_bits == 0:
        raise SystemExit(f"floorplan: no {FIFO_STORAGE} registers in the netlist")
    gap_for_wires = (storage_bits + 2 * read_bits) * TRACK_PITCH / (ROUTING_LAYERS * THROUGH_SHARE)
    gap_height = snap_up(max(gap_for_cells, gap_for_wires) + 2 * SRAM_HALO, ROW_HEIGHT)
    half_height = 4 * sram_h + 2 * SRAM_CHANNEL + SRAM_PAIR_GAP
    column_height = 2 * half_height + gap_height

    summary = {
        "die": (die_width, die_height),
        "core": (core_x0, core_y0, core_x1, core_y1),
        "column_x": column_x,
        "cell_area": cell_area,
        "east_strip": east_strip,
        "upright_nets": upright_nets,
        "storage_bits": storage_bits,
        "gap_height": gap_height,
    }
    for key, value in summary.items():
        print(f"floorplan: {key} {value}")
    for unit, area in areas.items():
        print(f"floorplan: unit {unit} {area:.0f} um2")

    write(args.out_mk, "# Generated by flow/floorplan.py from the synthesized netlist\n"
          f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
          f"export CORE_AREA = {core_x0} {core_y0} {core_x1} {core_y1}\n"
          f"export LRX_SRAM_COLUMN_X = {column_x}\n")

    tcl = ["# Generated by flow/floorplan.py: pad ring, macros and regions of the chip", ""]

    # Pad ring
    tcl += [
        "# I/O sites",
        "make_fake_io_site -name IOLibSite -width 1 -height 180",
        "make_fake_io_site -name IOLibCSite -width 180 -height 180",
        f"make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset {IO_OFFSET}",
        "",
        "# Pads in bond-list order, with room for fillers beside each supply pad",
    ]
    row = {"west": "IO_WEST", "east": "IO_EAST", "north": "IO_NORTH", "south": "IO_SOUTH"}
    for side, pads in PAD_TABLE.items():
        along = die_height if side in ("west", "east") else die_width
        length = column_length(side)
        spare = along - 2 * (IO_OFFSET + CORNER) - length
        if spare < 0:
            raise SystemExit(f"floorplan: the {side} pads need {length} um, the die gives {along - 2 * (IO_OFFSET + CORNER)}")
        # the table lists west and east from north to south, and the rows count from the south
        position = IO_OFFSET + CORNER + spare / 2
        order = list(reversed(pads)) if side in ("west", "east") else pads
        for pad in order:
            master, name = pad_masters[pad]
            if master in SUPPLY_PADS:
                position += SUPPLY_GAP
            tcl.append(f"place_pad -row {row[side]} -location {round(position, 3)} {{{name}}}")
            position += PAD_WIDTH
            if master in SUPPLY_PADS:
                position += SUPPLY_GAP
    tcl += [
        "",
        "# Corners, fillers and bond pads",
        "place_corners sg13g2_Corner",
        "foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {",
        "  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000"
        " sg13g2_Filler400 sg13g2_Filler200",
        "}",
        "connect_by_abutment",
        "place_bondpad -bond bondpad_70x70 u_pads.u_pad_* -offset {5.0 -70.0}",
        "remove_io_rows",
        "",
    ]

    # Lanes flush with the core's west edge, centred on their pad groups
    tcl += ["# Lanes beside their pads", "set block [ord::get_db_block]"]
    west_pads = PAD_TABLE["west"]
    top = die_height - IO_OFFSET - CORNER - (die_height - 2 * (IO_OFFSET + CORNER) - column_length("west")) / 2
    offsets = []
    position = top
    for pad in west_pads:
        master = pad_masters[pad][0]
        if master in SUPPLY_PADS:
            position -= SUPPLY_GAP
        offsets.append((pad, position - PAD_WIDTH / 2))
        position -= PAD_WIDTH
        if master in SUPPLY_PADS:
            position -= SUPPLY_GAP
    centres = dict(offsets)
    centres_east = {}
    position = die_height - IO_OFFSET - CORNER - (die_height - 2 * (IO_OFFSET + CORNER) - column_length("east")) / 2
    for pad in PAD_TABLE["east"]:
        master = pad_masters[pad][0]
        if master in SUPPLY_PADS:
            position -= SUPPLY_GAP
        centres_east[pad] = position - PAD_WIDTH / 2
        position -= PAD_WIDTH
        if master in SUPPLY_PADS:
            position -= SUPPLY_GAP
    for lane in range(4):
        middle = (centres[f"lane{lane}_d0"] + centres[f"lane{lane}_d4"]) / 2
        y = min(max(middle - lane_h / 2, core_y0), core_y1 - lane_h)
        y = max(snap(y, TRACK_PITCH), snap_up(core_y0, TRACK_PITCH))
        tcl.append(f"place_macro_by_master {LANE} {lane} {core_x0} {y} R0")
    tcl.append("")

    # SRAM column: pairs of R0 over MX facing their channel, two pairs below the playout gap and two above
    dac_middle = centres_east["dac_clk"]
    gap_y0 = snap(dac_middle - gap_height / 2, ROW_HEIGHT)
    gap_y1 = gap_y0 + gap_height
    column_y = gap_y0 - half_height
    if column_y < core_y0 or gap_y1 + half_height > core_y1:
        raise SystemExit(f"floorplan: the SRAM column ({column_y:.1f} to {gap_y1 + half_height:.1f} um) leaves the core")
    tcl.append("# SRAM column, each pair facing its channel")
    for pair in range(4):
        y_low = column_y + pair * (2 * sram_h + SRAM_CHANNEL + SRAM_PAIR_GAP)
        if pair >= 2:
            y_low = gap_y1 + (pair - 2) * (2 * sram_h + SRAM_CHANNEL + SRAM_PAIR_GAP)
        y_high = y_low + sram_h + SRAM_CHANNEL
        tcl.append(f"place_macro_by_master {SRAM} {2 * pair} {column_x} {snap(y_low, TRACK_PITCH)} MX")
        tcl.append(f"place_macro_by_master {SRAM} {2 * pair + 1} {column_x} {snap(y_high, TRACK_PITCH)} R0")
    tcl.append("")

    # Keep-outs around every macro, so that no cell crowds its pins or its power connections
    tcl += ["# Keep-outs around the macros", f"keep_out_around_macros {SRAM_HALO}", ""]

    # Regions for units that belong beside their pads, sized from their areas with the growth still to come
    strip_x0 = core_x0 + lane_w + LANE_CHANNEL
    strip_x1 = column_x - SRAM_HALO - 5.0
    framer_width = FRAMER_WIDTH
    deskew_x1 = strip_x1 - framer_width - 5.0
    framer_height = unit_regions["framer"][0] / density / framer_width
    gap_inner_y0 = gap_y0 + SRAM_HALO
    gap_inner_y1 = gap_y1 - SRAM_HALO
    # The framer faces the playout gap, so that the write and request buses to the upper banks pass it
    # beside the gap rather than squeezing between it and an SRAM
    framer_y0 = min(max((gap_y0 + gap_y1 - framer_height) / 2, gap_inner_y0), gap_inner_y1 - framer_height)
    band_width = core_x1 - strip_x0
    return_height = unit_regions["return"][0] / density / band_width
    control_height = unit_regions["control"][0] / density / band_width

    # The deskew region stays between the control and return bands, denser than planned if it must
    deskew_low = snap_up(core_y0 + control_height, ROW_HEIGHT)
    deskew_high = snap(core_y1 - return_height, ROW_HEIGHT)
    deskew_height = snap_up(unit_regions["deskew"][0] / density / (deskew_x1 - strip_x0), ROW_HEIGHT)
    deskew_height = min(deskew_height, deskew_high - deskew_low)
    deskew_middle = (centres["lane1_d4"] + centres["lane2_d0"]) / 2
    deskew_y0 = snap(deskew_middle - deskew_height / 2, ROW_HEIGHT)
    deskew_y0 = min(max(deskew_y0, deskew_low), deskew_high - deskew_height)
    # DAC output registers at the east edge of the gap, the playout and converter FIFO west of them
    dac_width = snap_up(unit_regions["dac"][0] / density / (gap_inner_y1 - gap_inner_y0), SITE_WIDTH)
    regions = {
        "deskew": (strip_x0, deskew_y0, deskew_x1, deskew_y0 + deskew_height),
        "framer": (strip_x1 - framer_width, framer_y0, strip_x1, framer_y0 + framer_height),
        "return": (strip_x0, core_y1 - return_height, core_x1, core_y1),
        "control": (strip_x0, core_y0, core_x1, core_y0 + control_height),
        "playout": (column_x, gap_inner_y0, core_x1 - dac_width - SRAM_HALO, gap_inner_y1),
        "dac": (core_x1 - dac_width, gap_inner_y0, core_x1, gap_inner_y1),
    }
    tcl.append("# Regions by unit")
    for unit, (x0, y0, x1, y1) in regions.items():
        prefixes = " ".join(tcl_prefix(prefix) for prefix in unit_regions[unit][1])
        tcl.append(f"region_by_prefix {unit} {{{prefixes}}} {snap(x0, SITE_WIDTH)} {snap(y0, ROW_HEIGHT)}"
                   f" {snap_up(x1, SITE_WIDTH)} {snap_up(y1, ROW_HEIGHT)}")
    tcl.append("")

    header = [
        "proc place_macro_by_master {master index x y orientation} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }",
        "  }",
        "  set inst [lindex [lsort -dictionary -index 0 $found] $index 1]",
        "  if {$inst eq \"\"} { error \"floorplan: no instance $index of $master\" }",
        "  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation",
        "  $inst setPlacementStatus FIRM",
        "}",
        "",
        "proc keep_out_around_macros {halo} {",
        "  set block [ord::get_db_block]",
        "  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]",
        "  foreach inst [$block getInsts] {",
        "    if {![[$inst getMaster] isBlock]} continue",
        "    set box [$inst getBBox]",
        "    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \\",
        "      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]",
        "  }",
        "}",
        "",
        "proc region_by_prefix {unit prefixes x0 y0 x1 y1} {",
        "  set block [ord::get_db_block]",
        "  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]",
        "  set region [odb::dbRegion_create $block $unit]",
        "  $region setRegionType INCLUSIVE",
        "  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]",
        "  set group [odb::dbGroup_create $region $unit]",
        "  set count 0",
        "  foreach inst [$block getInsts] {",
        "    set name [$inst getName]",
        "    foreach prefix $prefixes {",
        "      if {[string first $prefix $name] == 0} { $group addInst $inst; incr count; break }",
        "    }",
        "  }",
        "  puts \"floorplan: region $unit holds $count cells\"",
        "  if {$count == 0} { error \"floorplan: region $unit matches no cell\" }",
        "}",
        "",
    ]
    write(args.out_tcl, "\n".join(tcl[:2] + header + tcl[2:]) + "\n")


def cell_counts(args):
    """Cells, registers and area of a synthesized level, by unit."""
    sizes = lef_sizes(args.lef)
    cells = netlist_cells(args.netlist)
    rows = {}
    for master, name in cells:
        if master not in sizes:
            raise SystemExit(f"cells: no LEF size for {master} ({name})")
        unit = next((unit for unit, _, prefixes in UNITS if any(name.startswith(p) for p in prefixes)), "other")
        if master in (SRAM, LANE) or master.startswith(("sg13g2_IOPad", "bondpad")):
            unit = "macros and pads"
        count, registers, area = rows.get(unit, (0, 0, 0.0))
        flop = master.startswith(("sg13g2_df", "sg13g2_sdf", "sg13g2_dl"))
        width, height = sizes[master]
        rows[unit] = (count + 1, registers + flop, area + width * height)
    print(f"{'unit':<16} {'cells':>7} {'registers':>9} {'area um2':>10}")
    for unit, (count, registers, area) in sorted(rows.items()):
        print(f"{unit:<16} {count:>7} {registers:>9} {area:>10.0f}")
    logic = [row for unit, row in rows.items() if unit != "macros and pads"]
    print(f"{'total logic':<16} {sum(r[0] for r in logic):>7} {sum(r[1] for r in logic):>9}"
          f" {sum(r[2] for r in logic):>10.0f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["lane", "chip", "cells", "partition"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out-mk")
    parser.add_argument("--out-tcl")
    parser.add_argument("--assign", choices=["table", "mincut"], default="table",
                        help="region assignment of the chip: the data-flow table or the balanced min-cut")
    parser.add_argument("--balance", type=float, default=BALANCE,
                        help="the min-cut's area tolerance of every cluster, as a fraction of the table's area")
    args = parser.parse_args()
    if args.level == "cells":
        cell_counts(args)
    elif args.level == "partition":
        min_cut(netlist_instances(args.netlist), lef_sizes(args.lef), args.balance)
    elif not (args.out_mk and args.out_tcl):
        parser.error("--out-mk and --out-tcl are needed for a floorplan")
    elif args.level == "lane":
        lane_floorplan(args)
    else:
        chip_floorplan(args)


if __name__ == "__main__":
    sys.exit(main())
