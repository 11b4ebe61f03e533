#!/usr/bin/env python3
"""Holds a routed DEF to the signal layers: no signal wire or via above Metal5, and every port shape above
Metal5 is the pad of a bond pad cell."""

import argparse
import re
import sys

TOP_LAYERS = ("TopMetal1", "TopMetal2", "TopVia1", "TopVia2")
BOND_PAD_MASTER = "bondpad_70x70"
BOND_PAD_HALF_DBU = 35000


def sections(lines, name):
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index
        elif start is not None and line.startswith(f"END {name}"):
            return lines[start:index]
    raise SystemExit(f"FAIL no {name} section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()
    lines = open(args.def_path).read().splitlines()
    failures = []

    # Signal wiring
    nets = sections(lines, "NETS")
    wires_above = [line.strip() for line in nets if any(layer in line for layer in TOP_LAYERS)]
    for line in wires_above[:5]:
        failures.append(f"signal wiring above Metal5: {line}")
    if len(wires_above) > 5:
        failures.append(f"and {len(wires_above) - 5} more lines of signal wiring above Metal5")

    # Bond pad centres
    centres = set()
    for line in sections(lines, "COMPONENTS"):
        match = re.search(rf"- \S+ {BOND_PAD_MASTER} .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            centres.add((int(match.group(1)) + BOND_PAD_HALF_DBU, int(match.group(2)) + BOND_PAD_HALF_DBU))

    # Port shapes
    pins = sections(lines, "PINS")
    pin_name = None
    pin_layer = None
    pin_signal = False
    ports_above = 0
    for line in pins:
        text = line.strip()
        match = re.match(r"- (\S+) \+ NET", text)
        if match:
            pin_name = match.group(1)
            pin_layer = None
            pin_signal = "+ USE POWER" not in text and "+ USE GROUND" not in text
            continue
        match = re.match(r"\+ LAYER (\S+)", text)
        if match:
            pin_layer = match.group(1)
            continue
        match = re.match(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
        if match and pin_signal and pin_layer in TOP_LAYERS:
            ports_above += 1
            if (int(match.group(1)), int(match.group(2))) not in centres:
                failures.append(f"port {pin_name} on {pin_layer} is not on a bond pad")

    if not centres:
        failures.append("no bond pad found")
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print(f"SIGNAL LAYERS PASS: no signal wiring above Metal5, {ports_above} ports above it, each on one of "
          f"{len(centres)} bond pads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
