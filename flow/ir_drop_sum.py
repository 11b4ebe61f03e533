#!/usr/bin/env python3
"""Static IR drop per rail of the chip and its lane added up, from each level's sign-off report."""

import argparse
import json
import pathlib
import re
import sys

# The specification's limit per rail across the hierarchy, in percent of the supply
LIMIT_PCT = 3.0


def drops(path):
    """{net: percent} from the ir check of one sign-off report."""
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: no ir check was run")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("error") or not match:
            raise ValueError(f"{path}: {name} has no drop: {item.get('text')!r}")
        found[name.removeprefix("drop/")] = float(match.group(1))
    if not found:
        raise ValueError(f"{path}: the ir check ({check.get('status')}) gives no drop per net")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip", type=pathlib.Path, required=True, help="the chip's report.json")
    parser.add_argument("--lane", type=pathlib.Path, required=True, help="the lane's report.json")
    parser.add_argument("--grade", required=True, help="the speed grade whose sign-offs are read, in MHz")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    lines = [f"static IR drop per rail at the {args.grade} MHz grade, {args.chip} with {args.lane}",
             f"{'rail':8} {'chip %':>8} {'lane %':>8} {'sum %':>8} {'limit %':>8}  verdict"]
    failed = False
    try:
        chip, lane = drops(args.chip), drops(args.lane)
    except (OSError, ValueError) as error:
        chip, lane = {}, {}
        lines.append(f"FAIL {error}")
        failed = True
    for net in sorted(lane.keys() - chip.keys()):
        lines.append(f"{net:8} FAIL the lane's rail is not a rail of the chip")
        failed = True
    for net in sorted(chip):
        # A chip rail that no lane draws from, such as the pad ring's, carries the chip's drop alone
        total = chip[net] + lane.get(net, 0.0)
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        failed = failed or verdict == "FAIL"
        lane_text = f"{lane[net]:8.3f}" if net in lane else f"{'-':>8}"
        lines.append(f"{net:8} {chip[net]:8.3f} {lane_text} {total:8.3f} {LIMIT_PCT:8.1f}  {verdict}")
    lines.append(f"IR DROP SUM {'FAIL' if failed else 'PASS'} at {args.grade} MHz")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
