#!/usr/bin/env python3
"""Copy a SPEF without the nets of the chip's ports, at a corner's capacitance scale, for the flow's final report."""

# Each port net joins its bond pad to a pad cell by abutment. The flow's extraction counts the pad cell's
# pad pin shapes as wire (about 1.5 pF a net), on top of the pin capacitance in the pad's Liberty, which
# slows the board's driver and every pad about eightfold. Sign-off's extraction gives these nets no
# parasitics, so the report drops them too.
# The flow's extraction rules are nominal, while sign-off's slow and fast corners take maximum and minimum
# capacitance. The copy scales its capacitance unit to the corner, which brings the core's paths within a
# few ps of sign-off's.

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--capacitance-scale", type=float, default=1.0)
    args = parser.parse_args()

    dropped = 0
    kept = 0
    scaled = False
    with open(args.spef) as source, open(args.out, "w") as out:
        block = None
        for line in source:
            if block is None:
                if line.startswith("*C_UNIT"):
                    fields = line.split()
                    if len(fields) != 3 or fields[2] != "PF":
                        print(f"spef_without_ports: unparsed unit line '{line.strip()}'", file=sys.stderr)
                        return 1
                    line = f"*C_UNIT {float(fields[1]) * args.capacitance_scale:g} PF\n"
                    scaled = True
                if line.startswith("*D_NET"):
                    block = [line]
                else:
                    out.write(line)
                continue
            block.append(line)
            if line.startswith("*END"):
                if any(entry.startswith("*P ") for entry in block):
                    dropped += 1
                else:
                    out.writelines(block)
                    kept += 1
                block = None
        if block is not None:
            print(f"spef_without_ports: {args.spef} ends inside a net", file=sys.stderr)
            return 1
    if not scaled:
        print(f"spef_without_ports: no capacitance unit in {args.spef}", file=sys.stderr)
        return 1
    if not dropped or not kept:
        print(f"spef_without_ports: {dropped} port nets and {kept} other nets in {args.spef}", file=sys.stderr)
        return 1
    print(f"spef_without_ports: {dropped} port nets left out, {kept} nets kept, capacitance times {args.capacitance_scale:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
