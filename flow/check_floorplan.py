#!/usr/bin/env python3
"""Holds a placed level to its floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import floorplan  # noqa: E402

# Targets
REGION_UTILIZATION_MAX = 0.75
CORE_UTILIZATION_MAX = {"lrx_lane": 0.70, "lrx_chip": 0.65}
ROUTING_LAYERS = {"lrx_lane": ("Metal2", "Metal4"), "lrx_chip": ("Metal2", "Metal5")}
SUPPLY_PIN_LAYER = {"lrx_lane": "TopMetal1"}
SIGNAL_PIN_LAYER = {"lrx_lane": "Metal3"}


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "regions": {}, "groups": {}, "nets": {}}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        design["components"][words[1].replace("\\", "")] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    for item in statements(text, "PINS"):
        words = item.split()
        layers = re.findall(r"LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
        design["pins"][words[1].replace("\\", "")] = {
            "layers": layers,
            "use": (re.search(r"USE (\S+)", item) or [None, "SIGNAL"])[1],
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
        }
    for item in statements(text, "REGIONS"):
        words = item.split()
        boxes = re.findall(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)
        design["regions"][words[1]] = [[float(v) / units for v in box] for box in boxes]
    for item in statements(text, "GROUPS"):
        words = item.split()
        region = re.search(r"\+ REGION (\S+)", item)
        members = [w.replace("\\", "") for w in words[2:] if not w.startswith("+")]
        if region:
            members = members[:members.index(region.group(1))] if region.group(1) in members else members
        design["groups"][words[1]] = {"region": region.group(1) if region else None, "members": members}
    for item in statements(text, "NETS"):
        words = item.split()
        design["nets"][words[1].replace("\\", "")] = re.findall(r"\( (\S+) (\S+) \)", item)
    return design


def read_make_vars(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1


# Spare cells are left out of the scan checks, because a spare flop's inputs are tied off until an ECO uses
# it, so it joins no chain
SPARE_PREFIX = "lrx_spare"

# Scan chains: count, balance, and each link in the layout as the chain file gives it
CHAIN_COUNT = {"lrx_lane": 1, "lrx_chip": 16}
CHAIN_SPREAD_MAX = 0.05
OUTPUT_PINS = {"Q", "X", "Y", "p2c", "scan_out", "L_HI", "L_LO"}


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] == "#" or words[0] == "end":
            continue
        if words[0] == "chain":
            chains.append({"in": words[words.index("in") + 1], "out": words[words.index("out") + 1],
                           "length": int(words[words.index("length") + 1]), "elements": []})
        else:
            chains[-1]["elements"].append((words[0], words[1].replace("\\", "")))
    return chains


def check_chains(report, level, design, scan_flops, chains_file):
    chains = read_chains(chains_file)
    report.check(len(chains) == CHAIN_COUNT[level], f"{len(chains)} scan chains ({CHAIN_COUNT[level]} planned)")
    lengths = [c["length"] for c in chains]
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check(spread <= CHAIN_SPREAD_MAX, f"chains of {min(lengths)} to {max(lengths)} flops"
                                                 f" (spread {spread:.1%}, at most {CHAIN_SPREAD_MAX:.0%})")
    stitched = [name for c in chains for kind, name in c["elements"] if kind in ("pos", "neg")]
    report.check(sorted(stitched) == sorted(scan_flops),
                 f"every scan flop in exactly one chain ({len(stitched)} stitched, {len(scan_flops)} scan flops)")

    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance.replace("\\", ""), pin)] = net
    sources = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            instance = instance.replace("\\", "")
            if instance == "PIN":
                if pin.startswith("scan_in"):
                    sources[net] = ("PIN", pin)
            elif pin in OUTPUT_PINS:
                sources[net] = (instance, pin)

    # Back from a net through buffers, delay cells and inverter pairs to the cell that drives the data
    def source(net):
        inversions = 0
        while net in sources:
            instance, pin = sources[net]
            master = components.get(instance, {}).get("master", "")
            if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = pin_net.get((instance, "A"))
            elif master.startswith("sg13g2_inv_"):
                inversions += 1
                net = pin_net.get((instance, "A"))
            else:
                return instance, pin, inversions
        return None, None, inversions

    breaks = []
    for index, chain in enumerate(chains):
        if level == "lrx_lane":
            expected = ("PIN", chain["in"])
        else:
            name, bit = chain["in"].rstrip("]").split("[")
            gate = f"u_scan.in_gate_{index}"
            if source(pin_net.get((gate, "A")))[:2] != (f"u_pads.u_pad_{name}{bit}", "p2c") or \
                    source(pin_net.get((gate, "B")))[0] != "u_pads.u_pad_test_mode":
                breaks.append(f"chain {index}: input not taken from {chain['in']} through a test-mode gate")
            expected = (gate, "X")
        for kind, name in chain["elements"]:
            data_pin = {"pos": "SCD", "neg": "SCD", "latch": "D", "block": "scan_in"}[kind]
            instance, pin, inversions = source(pin_net.get((name, data_pin)))
            if (instance, pin) != expected or inversions % 2:
                breaks.append(f"chain {index} at {name}")
            expected = (name, "scan_out" if kind == "block" else "Q")
        if level == "lrx_lane":
            instance, pin, inversions = source(next((n for n, c in design["nets"].items() if ("PIN", "scan_out") in c), None))
        else:
            name, bit = chain["out"].rstrip("]").split("[")
            mux = source(pin_net.get((f"u_pads.u_pad_{name}{bit}", "c2p")))[0]
            if mux is None or not components.get(mux, {}).get("master", "").startswith("sg13g2_mux2"):
                breaks.append(f"chain {index}: no test-mode mux at {chain['out']}")
                continue
            if source(pin_net.get((mux, "S")))[0] != "u_pads.u_pad_test_mode":
                breaks.append(f"chain {index}: {mux} not selected by test_mode")
            instance, pin, inversions = source(pin_net.get((mux, "A1")))
        if (instance, pin) != expected or inversions % 2:
            breaks.append(f"chain {index} at its output {chain['out']}")
    report.check(not breaks, f"every chain link in place {' '.join(breaks[:5])}")

    # Synchronizers: a first stage is never last, and hands its bit to its own last stage
    hazards = []
    for index, chain in enumerate(chains):
        elements = chain["elements"]
        for position, (kind, name) in enumerate(elements):
            if "stage_first" not in name:
                continue
            following = elements[position + 1][1] if position + 1 < len(elements) else ""
            if following != name.replace("stage_first", "stage_last"):
                hazards.append(name)
        falling = [position for position, (kind, _) in enumerate(elements) if kind == "neg"]
        for position in falling:
            if position == 0 or elements[position - 1][0] not in ("pos", "neg"):
                hazards.append(f"chain {index}: falling-edge {elements[position][1]} not after a flop")
    report.check(not hazards, f"synchronizer first stages followed by their last stage, falling-edge flops after"
                              f" rising-edge ones {' '.join(hazards[:3])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["lrx_lane", "lrx_chip"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--chains", required=True, help="scan chain order written at stitching")
    parser.add_argument("--legal", action="store_true", help="cells are legalized, so keep-outs must be clear")
    args = parser.parse_args()

    report = Report()
    design = read_def(args.def_file)
    sizes = floorplan.lef_sizes(args.lef)
    config = read_make_vars(args.config)
    plan = read_make_vars(args.floorplan)
    components = design["components"]
    missing = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    report.check(not missing, f"every master has a LEF size {' '.join(missing)}")
    if missing:
        return 1

    # Checks of the placed database
    checks = {}
    for line in Path(args.checks).read_text().splitlines():
        words = line.split(maxsplit=1)
        if words[0] == "fail":
            report.check(False, f"placed database: {words[1]}")
        elif len(words) == 2:
            checks[words[0]] = words[1]
    for key in ("cells", "setup_wns_ns", "scan_flops", "plain_flops"):
        report.check(key in checks, f"placed database reports {key}")

    # Core and its utilization
    core = [float(v) for v in plan["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {n: c for n, c in components.items()
              if c["master"] in (floorplan.SRAM, floorplan.LANE)}
    cells = {n: c for n, c in components.items()
             if n not in macros and not c["master"].startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner",
                                                                 "bondpad"))}
    unplaced = [n for n, c in cells.items() if c["x"] is None]
    report.check(not unplaced, f"every cell placed ({len(unplaced)} unplaced)")
    if unplaced:
        return 1
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values())
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    utilization = (cell_area + macro_area) / core_area
    report.check(utilization <= CORE_UTILIZATION_MAX[args.level],
                 f"core utilization {utilization:.1%} (at most {CORE_UTILIZATION_MAX[args.level]:.0%})")

    # Regions: members inside, utilization within target
    for name, group in design["groups"].items():
        boxes = design["regions"].get(group["region"], [])
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        members = [components[m] for m in group["members"] if m in components]
        member_area = sum(sizes[m["master"]][0] * sizes[m["master"]][1] for m in members)
        outside = [m for m in members
                   if not any(b[0] <= m["x"] <= b[2] and b[1] <= m["y"] <= b[3] for b in boxes)]
        report.check(area > 0 and len(members) > 0, f"region {name} has {len(members)} cells")
        report.check(not outside, f"region {name}: {len(outside)} members outside")
        if area > 0:
            report.check(member_area / area <= REGION_UTILIZATION_MAX,
                         f"region {name} utilization {member_area / area:.1%}"
                         f" (at most {REGION_UTILIZATION_MAX:.0%})")

    # Macros: inside the core, apart, orientation, keep-outs free of cells
    boxes = {n: footprint(c, sizes) for n, c in macros.items()}
    for name, box in boxes.items():
        inside = core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3
        report.check(inside, f"macro {name} inside the core")
        report.check(macros[name]["status"] in ("FIXED", "FIRM"), f"macro {name} fixed ({macros[name]['status']})")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b]) > 0]
    report.check(not clashes, f"macros apart {clashes[:3]}")
    if args.level == "lrx_chip":
        srams = sorted((c["y"], n) for n, c in macros.items() if c["master"] == floorplan.SRAM)
        column_x = float(plan["LRX_SRAM_COLUMN_X"])
        astray = [n for _, n in srams if abs(macros[n]["x"] - column_x) > 0.5]
        report.check(len(srams) == 8 and not astray, f"8 SRAMs in one column at x = {column_x} um {' '.join(astray)}")
        for index, (_, name) in enumerate(srams):
            wanted = "FS" if index % 2 == 0 else "N"
            report.check(macros[name]["orient"] == wanted,
                         f"SRAM {name} orientation {macros[name]['orient']} (pins toward its channel: {wanted})")
        lanes = [n for n, c in macros.items() if c["master"] == floorplan.LANE]
        for name in lanes:
            report.check(abs(boxes[name][0] - core[0]) < 1.0, f"lane {name} on the core's west edge")
        halo = floorplan.SRAM_HALO
        intruders = 0
        for name, box in boxes.items():
            grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            for cell in cells.values():
                width, height = sizes[cell["master"]]
                if overlap(grown, (cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)) > 0:
                    intruders += 1
        if args.legal:
            report.check(intruders == 0, f"keep-outs around macros free of cells ({intruders} inside)")
        else:
            print(f"info  {intruders} cells inside keep-outs before legalization, held after it")

    # Pins and pads on their sides
    die = design["die"]
    if args.level == "lrx_lane":
        wrong_side = []
        wrong_layer = []
        for pin, data in design["pins"].items():
            if data["use"] in ("POWER", "GROUND"):
                report.check(set(data["layers"]) == {SUPPLY_PIN_LAYER[args.level]},
                             f"supply pin {pin} on {SUPPLY_PIN_LAYER[args.level]} ({' '.join(set(data['layers']))})")
                continue
            x_wanted = die[0] if pin in floorplan.LANE_SIDE_PINS else die[2]
            if data["x"] is None or abs(data["x"] - x_wanted) > 1.0:
                wrong_side.append(pin)
            if data["layers"] != [SIGNAL_PIN_LAYER[args.level]]:
                wrong_layer.append(pin)
        report.check(not wrong_side, f"pad-side pins on the west edge, the rest on the east {' '.join(wrong_side)}")
        report.check(not wrong_layer, f"signal pins on {SIGNAL_PIN_LAYER[args.level]} {' '.join(wrong_layer)}")
        side_pins = [design["pins"][p]["y"] for p in floorplan.LANE_SIDE_PINS]
        report.check(side_pins == sorted(side_pins, reverse=True), "lane pad-side pins in pad order, north to south")
    else:
        pads = {n.split(".")[-1].removeprefix("u_pad_"): c for n, c in components.items()
                if c["master"].startswith("sg13g2_IOPad")}
        for side, order in floorplan.PAD_TABLE.items():
            placed = [pads.get(p) for p in order]
            report.check(all(placed), f"{side} pads all placed")
            if not all(placed):
                continue
            if side in ("west", "east"):
                x_ok = all((p["x"] < die[2] / 2) == (side == "west") for p in placed)
                along = [p["y"] for p in placed]
                in_order = along == sorted(along, reverse=True)
            else:
                x_ok = all((p["y"] > die[3] / 2) == (side == "north") for p in placed)
                along = [p["x"] for p in placed]
                in_order = along == sorted(along)
            report.check(x_ok and in_order, f"{side} pads on their side in bond-list order")

    # Scan: no plain flop, every scan enable on the scan enable net
    report.check(checks.get("plain_flops") == "0", f"no plain flops ({checks.get('plain_flops')})")
    scan_flops = {n for n, c in cells.items() if c["master"].startswith("sg13g2_sdf") and not n.startswith(SPARE_PREFIX)}
    report.check(len(scan_flops) > 0 and str(len(scan_flops)) == checks.get("scan_flops"),
                 f"{len(scan_flops)} scan flops")
    enables = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin == "SCE" and instance.replace("\\", "") in scan_flops:
                enables[net] = enables.get(net, 0) + 1
    driven = sum(enables.values())
    report.check(driven == len(scan_flops), f"scan enables connected ({driven} of {len(scan_flops)},"
                                             f" on {len(enables)} nets)")
    gates = sum(1 for c in cells.values() if c["master"] == "sg13g2_slgcp_1")
    report.check(gates > 0 and str(gates) == checks.get("clock_gates"), f"{gates} clock gates")
    report.check(checks.get("scan_enable_roots") == "1" and checks.get("clock_gates_shut") == "0",
                 f"one scan enable reaches every scan flop and opens every clock gate"
                 f" ({checks.get('scan_enable_roots')} sources, {checks.get('clock_gates_shut')} gates apart)")
    check_chains(report, args.level, design, scan_flops, args.chains)

    # Routing layers
    low, high = ROUTING_LAYERS[args.level]
    report.check(config.get("MIN_ROUTING_LAYER") == low and config.get("MAX_ROUTING_LAYER") == high,
                 f"routing layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}"
                 f" ({low} to {high})")

    print(f"check_floorplan: {args.level}: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
