#!/usr/bin/env python3
"""Metal fill rules for the chip: the platform's rules with smaller shapes and the kit's spacing on Metal2 to Metal5."""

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
    with open(args.chip_rules, "w") as handle:
        json.dump(rules, handle, indent=2)


if __name__ == "__main__":
    main()
