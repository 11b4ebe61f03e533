#!/usr/bin/env python3
"""Fails unless every net with a driver and a load has a *D_NET section in the SPEF."""

import argparse
import sys


def plain(name):
    # The SPEF escapes dots and brackets, the database only brackets
    return name.replace("\\", "")


def spef_nets(path):
    names = {}
    nets = set()
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0].startswith("*") and not words[0].startswith("*D_NET") and words[0] in (
                    "*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = words[0]
                continue
            if words[0] == "*D_NET":
                section = None
                name = words[1]
                nets.add(plain(names.get(name, name)))
            elif section == "*NAME_MAP" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, help="nets with a driver and a load, one a line")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--new", default="", help="file of the ECO's changed nets, reported apart")
    args = parser.parse_args()

    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    if not wanted:
        sys.exit("check_parasitics: the net list is empty")
    extracted = spef_nets(args.spef)
    if not extracted:
        sys.exit(f"check_parasitics: no *D_NET in {args.spef}")
    missing = [name for name in wanted if plain(name) not in extracted]
    changed = set()
    if args.new:
        changed = {line.strip() for line in open(args.new) if line.strip() and not line.startswith("#")}
    changed_found = sum(1 for name in changed if plain(name) in extracted)
    print(f"check_parasitics: {len(wanted)} driven and loaded nets, {len(extracted)} in the SPEF, "
          f"{changed_found} of {len(changed)} changed nets extracted")
    if missing:
        print(f"check_parasitics: {len(missing)} nets without parasitics: {' '.join(missing[:20])}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
