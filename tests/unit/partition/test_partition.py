#!/usr/bin/env python3
"""Balanced min-cut of the floorplan generator on a hand-made graph with a known best cut."""

import itertools
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "flow"))
import floorplan  # noqa: E402


def read_case(path):
    limits, names, areas, start, fixed, edges, expected = {}, [], [], [], [], [], {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cluster":
            limits[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "anchor":
            names.append(words[1])
            areas.append(0.0)
            start.append(words[2])
            fixed.append(True)
        elif words[0] == "vertex":
            names.append(words[1])
            areas.append(float(words[2]))
            start.append(words[3])
            fixed.append(False)
        elif words[0] == "edge":
            edges.append((words[1], words[2], int(words[3])))
        elif words[0] in ("start_cut", "best_cut"):
            expected[words[0]] = int(words[1])
        else:
            raise SystemExit(f"FAIL test_partition: unread line in {path}: {line}")
    index = {name: i for i, name in enumerate(names)}
    weights = [[0] * len(names) for _ in names]
    for a, b, weight in edges:
        weights[index[a]][index[b]] += weight
        weights[index[b]][index[a]] += weight
    return limits, names, areas, start, fixed, weights, expected


def balanced(assignment, areas, limits):
    return all(low <= sum(a for a, c in zip(areas, assignment) if c == cluster) <= high
               for cluster, (low, high) in limits.items())


def check(case):
    limits, names, areas, start, fixed, weights, expected = read_case(case)
    failures = []

    # Start and exhaustive best over every balanced assignment of the free vertices
    start_cut = floorplan.cut_weight(weights, start)
    if start_cut != expected["start_cut"]:
        failures.append(f"start cut {start_cut}, expected {expected['start_cut']}")
    free = [i for i, anchored in enumerate(fixed) if not anchored]
    best = None
    for choice in itertools.product(list(limits), repeat=len(free)):
        assignment = list(start)
        for vertex, cluster in zip(free, choice):
            assignment[vertex] = cluster
        if balanced(assignment, areas, limits):
            cut = floorplan.cut_weight(weights, assignment)
            best = cut if best is None else min(best, cut)
    if best != expected["best_cut"]:
        failures.append(f"exhaustive best cut {best}, expected {expected['best_cut']}")

    # Kernighan-Lin reaches the best cut, keeps the anchors and the balance, and repeats itself
    result, passes = floorplan.kernighan_lin(weights, areas, start, fixed, limits)
    cut = floorplan.cut_weight(weights, result)
    print(f"test_partition: {Path(case).name}: start cut {start_cut}, min-cut {cut} after {passes} passes,"
          f" exhaustive best {best}")
    print("test_partition: " + " ".join(f"{name}:{cluster}" for name, cluster in zip(names, result)))
    if cut != expected["best_cut"]:
        failures.append(f"min-cut {cut}, expected {expected['best_cut']}")
    if any(result[i] != start[i] for i, anchored in enumerate(fixed) if anchored):
        failures.append("an anchor moved")
    if not balanced(result, areas, limits):
        failures.append("a cluster left its area limits")
    if floorplan.kernighan_lin(weights, areas, start, fixed, limits)[0] != result:
        failures.append("a second run gave another assignment")

    for failure in failures:
        print(f"FAIL test_partition: {Path(case).name}: {failure}")
    return not failures


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: test_partition.py CASE...")
    results = [check(case) for case in sys.argv[1:]]
    if not all(results):
        return 1
    print("PASS test_partition")
    return 0


if __name__ == "__main__":
    sys.exit(main())
