#!/usr/bin/env python3
"""Scan chain description after the metal-only ECO: each new flop goes in just ahead of the flop named."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="release 2.0's chain description")
    parser.add_argument("--edits", required=True, help="chain_edits.txt from the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.chains).read().splitlines()
    edits = [line.split() for line in open(args.edits) if line.strip() and not line.startswith("#")]
    for edit in edits:
        if len(edit) != 2:
            sys.exit(f"update_chains: unreadable edit {' '.join(edit)}")
        flop, ahead_of = edit
        found = [index for index, line in enumerate(lines) if line.strip() == f"pos {ahead_of}"]
        if len(found) != 1:
            sys.exit(f"update_chains: {ahead_of} found {len(found)} times in the chains")
        if any(line.strip() == f"pos {flop}" for line in lines):
            sys.exit(f"update_chains: {flop} is already in a chain")
        position = found[0]
        header = max(index for index in range(position) if lines[index].startswith("chain "))
        length = re.search(r"length ([0-9]+)", lines[header])
        if not length:
            sys.exit(f"update_chains: no length in '{lines[header]}'")
        lines[header] = lines[header].replace(length.group(0), f"length {int(length.group(1)) + 1}")
        lines.insert(position, f"  pos {flop}")

    with open(args.out, "w") as out:
        out.write(lines[0].rstrip() + ", with the flops of the metal-only ECO put in by eco/update_chains.py\n")
        out.write("\n".join(lines[1:]) + "\n")
    print(f"update_chains: {len(edits)} flops put in")


if __name__ == "__main__":
    main()
