#!/usr/bin/env python3
"""Copy a SPEF at a corner's capacitance scale, for the flow's final report."""

# The extraction rules are nominal, while sign-off's slow and fast corners take maximum and minimum
# capacitance, so the copy scales its capacitance unit to the corner.

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--capacitance-scale", type=float, required=True)
    args = parser.parse_args()

    nets = 0
    scaled = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if scaled or len(fields) != 3 or fields[2] != "PF":
                    print(f"spef_corner: unparsed unit line '{line.strip()}'", file=sys.stderr)
                    return 1
                line = f"*C_UNIT {float(fields[1]) * args.capacitance_scale:g} PF\n"
                scaled = True
            elif line.startswith("*D_NET"):
                nets += 1
            out.write(line)
    if not scaled or not nets:
        print(f"spef_corner: {args.spef} has {'no capacitance unit' if not scaled else 'no nets'}", file=sys.stderr)
        return 1
    print(f"spef_corner: {nets} nets, capacitance times {args.capacitance_scale:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
