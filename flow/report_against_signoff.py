#!/usr/bin/env python3
"""The chip's final timing report against a sign-off run's timing of the same layout, class by class.

    python3 flow/report_against_signoff.py --flow build/lrx_chip/6_final.timing.txt \\
        --signoff build/signoff/lrx_chip_150 --bound 0.05

Sign-off's worst slack per class comes from the endpoints in timing/MODE/CORNER/sta.tsv, checked against the
slack items of report.json. Exit status 1 on a class over the bound, a class or a mode and corner on one side
only, a core period that differs, or a line of either input that can't be read.
"""

import argparse
import json
import math
import os
import re
import sys

CORNERS = ("slow", "fast")

PORTS = (("dac_", "dac"), ("ret_", "return"), ("spi_", "spi"))

TITLES = {
    "setup": "setup", "latch_setup": "latch setup", "hold": "hold", "recovery": "recovery", "removal": "removal",
    "dac_setup": "DAC port setup", "dac_hold": "DAC port hold", "return_setup": "return port setup",
    "return_hold": "return port hold", "spi_setup": "SPI port setup", "spi_hold": "SPI port hold",
}

# The slack items of sign-off's report that each class counts towards
ITEMS = {
    "setup": "setup", "latch_setup": "setup", "hold": "hold", "recovery": "recovery", "removal": "removal",
    "dac_setup": "output_setup", "return_setup": "output_setup", "spi_setup": "output_setup",
    "dac_hold": "output_hold", "return_hold": "output_hold", "spi_hold": "output_hold",
}

FLOW_LINE = re.compile(r"^(\w+) (slow|fast) (\w+) (-?\d+\.\d+)$")
FLOW_FIGURES = re.compile(r"^(core_clk_period|setup_wns|setup_tns|hold_wns|hold_tns|coarse_gate_setup|class_\w+)_ns$")
ITEM_VALUE = re.compile(r"^(-?[0-9.]+(?:e[-+]?[0-9]+)?) ns\b")


class Unreadable(Exception):
    pass


def endpoint_class(role, is_port, endpoint):
    if is_port:
        for prefix, interface in PORTS:
            if endpoint.startswith(prefix):
                return f"{interface}_{role.split()[-1]}"
        raise Unreadable(f"output {endpoint} belongs to no interface")
    return role.replace(" ", "_")


def read_flow(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        match = FLOW_LINE.match(line)
        if match is None or not FLOW_FIGURES.match(match.group(3)):
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        mode, corner, name, value = match.groups()
        if name.startswith("class_") and name[len("class_"):-len("_ns")] not in TITLES:
            raise Unreadable(f"{path}:{number}: unknown class in '{line}'")
        figures.setdefault((mode, corner), {})[name] = float(value)
    if not figures:
        raise Unreadable(f"{path} holds no figures")
    return figures


def read_signoff(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Unreadable(f"can't read {path}: {error}")
    period = report.get("figures", {}).get("period_core_clk_ns")
    if not isinstance(period, (int, float)):
        raise Unreadable(f"{path} has no period_core_clk_ns figure")
    items = {}
    corner_names = {}
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        parts = item.get("name", "").split("/")
        match = ITEM_VALUE.match(item.get("text", ""))
        if len(parts) != 3 or match is None:
            raise Unreadable(f"{path}: slack item '{item.get('name')}' unparsed: {item.get('text')!r}")
        kind, mode, corner_name = parts
        role = corner_name.split("_")[0]
        if role not in CORNERS:
            continue
        corner_names[(mode, role)] = corner_name
        items.setdefault((mode, role), {})[kind] = float(match.group(1))
    if not items:
        raise Unreadable(f"{path} has no slack items at the slow or fast corner")

    classes = {}
    for (mode, role), corner_name in corner_names.items():
        tsv = os.path.join(folder, "timing", mode, corner_name, "sta.tsv")
        worst = {}
        try:
            lines = open(tsv).read().splitlines()
        except OSError as error:
            raise Unreadable(f"can't read {tsv}: {error}")
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            try:
                _, side, role_name, is_port, slack, endpoint = fields[:6]
                slack = float(slack)
            except ValueError:
                raise Unreadable(f"{tsv}:{number}: unparsed slack line '{line}'")
            if side not in ("max", "min") or is_port not in ("0", "1"):
                raise Unreadable(f"{tsv}:{number}: unparsed slack line '{line}'")
            name = endpoint_class(role_name, is_port == "1", endpoint)
            if name not in TITLES:
                raise Unreadable(f"{tsv}:{number}: check '{role_name}' belongs to no class")
            worst[name] = min(slack, worst.get(name, math.inf))
        if not worst:
            raise Unreadable(f"{tsv} has no slack lines")

        # The endpoints must give the report's own worst slack of each item
        for kind, value in items[(mode, role)].items():
            counted = [worst[name] for name, item in ITEMS.items() if item == kind and name in worst]
            if kind in set(ITEMS.values()) and (not counted or abs(min(counted) - value) > 0.0005):
                raise Unreadable(f"{tsv}: the endpoints give {kind} {min(counted, default=math.nan):.4f} ns, "
                                 f"report.json {value:.4f} ns")
        classes[(mode, role)] = worst
    return period, classes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flow", required=True, help="the flow's final report, 6_final.timing.txt")
    parser.add_argument("--signoff", required=True, help="a sign-off output folder of the chip")
    parser.add_argument("--bound", type=float, required=True, help="largest difference allowed, ns")
    args = parser.parse_args()

    try:
        flow = read_flow(args.flow)
        period, signoff = read_signoff(args.signoff)
    except Unreadable as error:
        print(f"report_against_signoff: {error}", file=sys.stderr)
        return 1

    faults = []
    flow_period = flow.get(("func", "slow"), {}).get("core_clk_period_ns")
    if flow_period is None or abs(flow_period - period) > 0.0005:
        faults.append(f"core period: flow {flow_period} ns, sign-off {period} ns")

    rows = []
    for key in sorted(set(flow) | set(signoff), key=lambda key: (key[0], CORNERS.index(key[1]))):
        mode, corner = key
        if key not in flow or key not in signoff:
            faults.append(f"{mode} {corner}: in the {'sign-off' if key in flow else 'flow'} report only")
            continue
        flow_classes = {name[len("class_"):-len("_ns")]: value for name, value in flow[key].items()
                        if name.startswith("class_")}
        for name in sorted(set(flow_classes) | set(signoff[key]), key=list(TITLES).index):
            if name not in flow_classes or name not in signoff[key]:
                faults.append(f"{mode} {corner} {TITLES.get(name, name)}: "
                              f"in the {'flow' if name in flow_classes else 'sign-off'} report only")
                continue
            difference = flow_classes[name] - signoff[key][name]
            # The flow's report has three decimals
            over = abs(difference) > args.bound + 0.0005
            picoseconds = round(difference * 1000)
            rows.append((mode, corner, TITLES[name], f"{flow_classes[name]:.3f}", f"{signoff[key][name]:.3f}",
                         (f"{picoseconds:+d}" if picoseconds else "0") + (" over" if over else "")))
            if over:
                faults.append(f"{mode} {corner} {TITLES[name]}: flow {flow_classes[name]:.3f} ns, "
                              f"sign-off {signoff[key][name]:.3f} ns")

    header = ("mode", "corner", "class", "flow", "sign-off", "difference")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print(f"core_clk at {period:g} ns in func mode; worst slack in ns, and the flow's less sign-off's in ps")

    for fault in faults:
        print(f"report_against_signoff: {fault}", file=sys.stderr)
    print(f"REPORT AGAINST SIGN-OFF {'FAIL' if faults else 'PASS'} ({len(rows)} classes, bound {args.bound:g} ns)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
