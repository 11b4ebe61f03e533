#!/usr/bin/env python3
"""Core utilization of a placed or routed DEF: cells and macros inside the core, fill cells left out."""

import argparse
import re
import sys
from pathlib import Path

FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_Filler", "sg13g2_Corner", "sg13g2_IOPad", "bondpad_")


def lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--core", required=True, help="x0 y0 x1 y1 in um")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = Path(args.def_path).read_text()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        print(f"FAIL no COMPONENTS section in {args.def_path}")
        return 1
    masters = re.findall(r"^\s*- \S+ (\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        print(f"FAIL read {len(masters)} components, the DEF declares {match.group(1)}")
        return 1
    unknown = sorted({m for m in masters if m not in sizes})
    if unknown:
        print(f"FAIL no LEF size for {' '.join(unknown[:5])}")
        return 1

    x0, y0, x1, y1 = (float(value) for value in args.core.split())
    core = (x1 - x0) * (y1 - y0)
    used = sum(sizes[m] for m in masters if not m.startswith(FILL_PREFIXES))
    print(f"UTILIZATION {100 * used / core:.1f}% of the {core:.0f} um2 core ({used:.0f} um2 of cells and macros, "
          f"fill cells left out)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
