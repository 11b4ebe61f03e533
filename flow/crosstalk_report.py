#!/usr/bin/env python3
"""Crosstalk glitch on reset, clock, scan enable and test mode nets, from an extraction with couplings."""

import argparse
import math
import re
import sys
from collections import defaultdict

CLASSES = ("async", "clock", "scan_en", "test_mode")


def fail(message):
    print(f"crosstalk: FAIL, {message}")
    sys.exit(1)


def read_table(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} does not start with the header {columns}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number} unparsed: {line!r}")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_spef(path):
    """Per net: total capacitance and couplings in pF, and the largest driver-to-pin wire resistance in ohms."""
    names, nets, node_net = {}, {}, {}
    scale = {"C": None, "R": None}
    section = None
    net = None
    try:
        spef = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(spef, 1):
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        key = words[0]
        if key in ("*C_UNIT", "*R_UNIT"):
            units = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
            scale[key[1]] = float(words[1]) * units[words[2]]
        elif key == "*NAME_MAP":
            section = "map"
        elif key == "*PORTS":
            section = "ports"
        elif section == "ports" and len(words) == 2 and words[1] in ("I", "O", "B"):
            pass
        elif key == "*D_NET":
            net = names.get(words[1], words[1]).replace("\\", "")
            nets[net] = {"total": float(words[2]) * scale["C"], "couplings": defaultdict(float),
                         "pending": [], "res": [], "driver": None, "loads": []}
            section = None
        elif key in ("*CONN", "*CAP", "*RES"):
            section = key
        elif key == "*END":
            section = None
        elif section == "map" and len(words) == 2 and key.startswith("*"):
            names[key] = words[1]
        elif section == "*CONN" and key in ("*I", "*P"):
            node = words[1]
            node_net[node] = net
            if words[2] == "O" or (key == "*P" and words[2] == "I"):
                nets[net]["driver"] = node
            else:
                nets[net]["loads"].append(node)
        elif section == "*CAP" and len(words) == 4:
            nets[net]["pending"].append((words[1], words[2], float(words[3]) * scale["C"]))
        elif section == "*CAP" and len(words) == 3:
            pass
        elif section == "*RES" and len(words) == 4:
            nets[net]["res"].append((words[1], words[2], float(words[3]) * scale["R"]))
        elif section is None and re.fullmatch(r"\*[A-Z_]+", key):
            pass
        else:
            fail(f"{path}:{number} unparsed: {line.strip()!r}")
    if scale["C"] is None or not nets:
        fail(f"{path} has no capacitance unit or no net")

    # A coupling joins a node of this net to one of another, each named by its net or by a pin on it
    def owner(node):
        base = node.rsplit(":", 1)[0] if ":" in node else node
        found = node_net.get(node) or names.get(base, base).replace("\\", "")
        if found not in nets:
            fail(f"coupling to unknown node {node}")
        return found

    for net, data in nets.items():
        for first, second, value in data.pop("pending"):
            pair = {owner(first), owner(second)}
            if net not in pair:
                fail(f"coupling {first} {second} listed under {net}")
            pair.discard(net)
            if pair:
                data["couplings"][pair.pop()] += value

        # Path resistance from the driver to the farthest pin
        graph = defaultdict(list)
        for a, b, ohms in data.pop("res"):
            graph[a].append((b, ohms))
            graph[b].append((a, ohms))
        reach = {data["driver"]: 0.0}
        stack = [data["driver"]]
        while stack:
            node = stack.pop()
            for other, ohms in graph[node]:
                if other not in reach:
                    reach[other] = reach[node] + ohms
                    stack.append(other)
        data["wire_ohm"] = max([reach.get(load, 0.0) for load in data["loads"]] + [0.0])
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--victims", required=True)
    parser.add_argument("--edges", required=True)
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--tag", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--targets", help="also list the nets over --target-bound, for an ECO")
    parser.add_argument("--target-bound", type=float, default=0.0)
    args = parser.parse_args()

    nets = read_spef(args.spef)
    victims = read_table(args.victims, ["net", "classes", "driver", "cell", "drive_kohm", "pin_pf", "routed"])
    edges = {row["net"].replace("\\", ""): row["edge_ns"]
             for row in read_table(args.edges, ["net", "edge_ns"])}

    # Peak glitch of a victim held by its driver, every aggressor switching at once (doc/specification.rst,
    # "Crosstalk bound"): V/VDD = sum of Rv Cc / tr (1 - exp(-tr / (Rv Ctotal))) over the aggressors
    results = []
    unrouted = []
    counts = defaultdict(int)
    for victim in victims:
        name = victim["net"].replace("\\", "")
        classes = victim["classes"].split(",")
        if not set(classes) <= set(CLASSES):
            fail(f"{name} has an unknown class {victim['classes']}")
        for cls in classes:
            counts[cls] += 1
        if name not in nets:
            if victim["routed"] == "0":
                unrouted.append(name)
                continue
            fail(f"victim {name} has no parasitics")
        data = nets[name]
        try:
            driver_kohm = float(victim["drive_kohm"])
            pin_pf = float(victim["pin_pf"])
        except ValueError:
            fail(f"victim {name} has no holding resistance or pin load: {victim}")
        hold_kohm = driver_kohm + data["wire_ohm"] / 1e3
        total = data["total"] + pin_pf
        peak = 0.0
        worst = ("-", 0.0)
        for other, coupling in data["couplings"].items():
            edge = edges.get(other)
            if edge is None:
                fail(f"aggressor {other} of {name} has no edge rate")
            if edge == "quiet" or coupling <= 0.0:
                continue
            rise = float(edge)
            if rise <= 0.0:
                part = coupling / total
            else:
                part = hold_kohm * coupling / rise * (1.0 - math.exp(-rise / (hold_kohm * total)))
            peak += part
            if part > worst[1]:
                worst = (other, part)
        results.append((peak, name, victim, hold_kohm, total, sum(data["couplings"].values()), worst))

    empty = [cls for cls in CLASSES if counts[cls] == 0]
    over = [row for row in results if row[0] > args.bound]
    results.sort(key=lambda row: row[0], reverse=True)
    with open(args.report, "w") as report:
        report.write(f"{args.tag} bound {args.bound:.2f} of VDD\n")
        for cls in CLASSES:
            worst = max([row[0] for row in results if cls in row[2]["classes"].split(",")] + [0.0])
            report.write(f"{args.tag} class {cls} nets {counts[cls]} worst {worst:.3f}\n")
        report.write(f"{args.tag} nets_over_bound {len(over)}\n")
        report.write(f"{args.tag} unrouted {len(unrouted)} (pad joints without wire): {' '.join(sorted(unrouted))}\n")
        report.write("  glitch  classes     hold_kohm  total_ff  coupling_ff  driver (cell)  net  worst aggressor\n")
        for peak, name, victim, hold, total, coupled, worst in results[:10]:
            report.write(f"  {peak:.3f}  {victim['classes']:10s}  {hold:8.3f}  {total * 1e3:8.1f}  {coupled * 1e3:8.1f}"
                         f"  {victim['driver']} ({victim['cell']})  {name}  {worst[0]} {worst[1]:.3f}\n")
    if args.targets:
        with open(args.targets, "w") as targets:
            for peak, name, victim, *_ in results:
                if peak > args.target_bound:
                    targets.write(f"{name}\t{victim['classes']}\t{victim['driver']}\t{victim['cell']}\t{peak:.3f}\n")
    print(open(args.report).read(), end="")
    if empty:
        fail(f"{args.tag}: no net found in class {', '.join(empty)}")
    if over:
        fail(f"{args.tag}: {len(over)} nets over {args.bound:.2f} of VDD, worst {results[0][0]:.3f} on {results[0][1]}")
    print(f"crosstalk: PASS {args.tag}, {len(results)} nets, worst {results[0][0]:.3f} of VDD on {results[0][1]}")


if __name__ == "__main__":
    main()
