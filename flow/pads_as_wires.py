#!/usr/bin/env python3
"""Copy of a netlist with every signal pad as a plain wire and supply pads left out."""

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_IOPad\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,|$)", re.S)


def as_wire(match):
    pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3).strip())}
    if "p2c" in pins and "pad" in pins:
        return f"  assign {pins['p2c']} = {pins['pad']} ;"
    if "c2p" in pins and "pad" in pins:
        return f"  assign {pins['pad']} = {pins['c2p']} ;"
    if not pins:
        return ""
    raise SystemExit(f"pads_as_wires: no rule for {match.group(1)} {match.group(2)} with pins {sorted(pins)}")


def main():
    source, target = sys.argv[1:3]
    text, count = INSTANCE.subn(as_wire, Path(source).read_text())
    if count == 0:
        raise SystemExit(f"pads_as_wires: no pad in {source}")
    Path(target).write_text(text)
    print(f"pads_as_wires: {count} pads in {source}")


if __name__ == "__main__":
    main()
