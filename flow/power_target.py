#!/usr/bin/env python3
"""Holds sign-off's power figure of the chip to the release's power target, less the pads."""

import argparse
import json
import sys
from pathlib import Path


def figure(report, name):
    figures = report.get("figures")
    if not isinstance(figures, dict) or not isinstance(figures.get(name), (int, float)):
        raise SystemExit(f"power_target: FAIL, no figure {name} in the report")
    return float(figures[name])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the chip's sign-off report.json")
    parser.add_argument("--lane-report", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--core-max-mw", type=float, required=True)
    parser.add_argument("--pad-mw", type=float, required=True)
    parser.add_argument("--pad-tolerance", type=float, required=True, help="fraction of --pad-mw")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reports = []
    for path in (args.report, args.lane_report):
        try:
            reports.append(json.loads(Path(path).read_text()))
        except (OSError, ValueError) as error:
            raise SystemExit(f"power_target: FAIL, {path} cannot be read ({error})")
    chip, lane = reports

    total = figure(chip, "power_mw")
    pads = figure(chip, "pad_power_mw")
    lane_mw = figure(lane, "power_mw")
    core = total - pads
    pad_change = (pads - args.pad_mw) / args.pad_mw

    lines = [
        f"total {total:.3f} mW, pads {pads:.3f} mW, core less pads {core:.3f} mW (target at most {args.core_max_mw:.2f})",
        f"pads {100 * pad_change:+.2f}% against {args.pad_mw:.2f} mW (allowed {100 * args.pad_tolerance:.1f}%)",
        f"lane {lane_mw:.3f} mW in its own run, counted four times in the chip's total",
    ]
    failures = []
    if core > args.core_max_mw:
        failures.append(f"core less pads {core:.3f} mW over {args.core_max_mw:.2f} mW")
    if abs(pad_change) > args.pad_tolerance:
        failures.append(f"pads {100 * pad_change:+.2f}% off {args.pad_mw:.2f} mW")
    verdict = "power_target: " + ("PASS" if not failures else "FAIL, " + "; ".join(failures))
    lines.append(verdict)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
