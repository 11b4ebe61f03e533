#!/usr/bin/env python3
"""Metal fill rules for the chip: the platform's rules with smaller shapes and the kit's spacing on Metal2 to Metal5,
and no TopMetal fill."""

import argparse
import json

# The platform's single 5 x 2 um shape left Metal2 and Metal3 at 21.6 to 24.6% in 800 um windows over the
# cell area, under the kit's 25%. Shapes down to 1 um and the kit's 0.42 um filler spacing, with some
# margin, fill the gaps between routes as well.
SHAPES = [5.0, 3.0, 2.0, 1.0]
SPACING = 0.6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("platform_rules")
    parser.add_argument("chip_rules")
    args = parser.parse_args()

    with open(args.platform_rules) as handle:
        rules = json.load(handle)
    for name in ("Metal2", "Metal3", "Metal4", "Metal5"):
        fill = rules["layers"][name]["non-opc"]
        long_side = max(fill["width"] + fill["height"])
        along_x = fill["width"][0] == long_side
        fill["width"] = SHAPES if along_x else [min(size, 2.0) for size in SHAPES]
        fill["height"] = [min(size, 2.0) for size in SHAPES] if along_x else SHAPES
        fill["space_to_fill"] = SPACING
        fill["space_to_non_fill"] = SPACING
    # The kit's fill script fills TopMetal1 and TopMetal2 over the whole die after this, and its shapes met
    # this fill's at the core's east edge 2 to 3 um apart, under the kit's 3 um filler spacing (TM2Fil.b,
    # 204 markers on run 51's 1,690 um die), so the TopMetal layers are left to it alone.
    for name in ("TopMetal1", "TopMetal2"):
        del rules["layers"][name]
    with open(args.chip_rules, "w") as handle:
        json.dump(rules, handle, indent=2)


if __name__ == "__main__":
    main()
