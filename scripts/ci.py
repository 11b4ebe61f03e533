#!/usr/bin/env python3
"""Runs the landing checks in order and prints one line per check and a closing count."""

import subprocess
import sys
import time
from pathlib import Path

STEPS = [
    ("lane function", ["signoff", "run", "signoff/lrx_lane.toml", "--only", "lock,design,bench",
                       "--out", "build/ci/lrx_lane"]),
    ("chip function", ["signoff", "run", "signoff/lrx_chip.toml", "--only", "lock,design,bench",
                       "--out", "build/ci/lrx_chip"]),
    ("lane function at 150 MHz", ["signoff", "run", "signoff/lrx_lane_150.toml", "--only", "lock,design,bench",
                                  "--out", "build/ci/lrx_lane_150"]),
    ("chip function at 150 MHz", ["signoff", "run", "signoff/lrx_chip_150.toml", "--only", "lock,design,bench",
                                  "--out", "build/ci/lrx_chip_150"]),
    ("lane mutants and coverage", ["signoff", "run", "signoff/lrx_lane.toml", "--only", "mutants,coverage",
                                   "--out", "build/ci/lrx_lane_mutants"]),
    ("chip mutants and coverage", ["signoff", "run", "signoff/lrx_chip.toml", "--only", "mutants,coverage",
                                   "--out", "build/ci/lrx_chip_mutants"]),
    ("unit benches", ["make", "unit"]),
    ("flow to global placement", ["make", "-f", "flow/flow.mk", "ci-flow"]),
    ("chip signal layers", ["python3", "flow/check_signal_layers.py", "--def", "build/lrx_chip/3_3_place_gp.def"]),
    ("bond list", ["python3", "flow/check_bond_list.py", "--floorplan-only"]),
]


def run_step(name, command, log_folder):
    log_path = log_folder / (name.replace(" ", "_") + ".log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    tail = log_path.read_text(errors="replace").splitlines()[-12:]
    verdict = "PASS" if result.returncode == 0 else "FAIL"
    print(f"{verdict} {name} ({seconds:.0f} s, exit {result.returncode})")
    if result.returncode != 0:
        for line in tail:
            print("    " + line)
    sys.stdout.flush()
    return result.returncode == 0


def main():
    selected = sys.argv[1:]
    log_folder = Path("build/ci")
    log_folder.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    for name, command in STEPS:
        if selected and name not in selected:
            continue
        if run_step(name, command, log_folder):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
