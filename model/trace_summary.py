#!/usr/bin/env python3
"""Print a verifier's result and its counterexample as one line per step."""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: trace_summary.py VERIFIER_LOG")
    lines = open(sys.argv[1]).read().splitlines()

    status = [line.strip() for line in lines if re.search(r"error\(s\) found|No error found", line)]
    explored = [line.strip() for line in lines if re.search(r"states, .* rules fired", line)]
    if not status or not explored:
        sys.exit(f"{sys.argv[1]}: no verifier result in the log")
    print(status[-1], "|", explored[-1])

    steps = []
    for line in lines:
        text = line.strip()
        if re.match(r"(Assertion failed|liveness property|invariant .* failed|Error:)", text, re.IGNORECASE) or "failed:" in text:
            print(text)
        if text.startswith("Rule ") or text.startswith("Startstate"):
            steps.append([re.sub(r"^Rule \"?|\"? fired\.$|\" fired\.$", "", text).replace('"', ""), []])
        elif steps and ":" in text and "Undefined" not in text and not text.startswith("="):
            name, _, value = text.partition(":")
            if name != "Status" and re.match(r"^[A-Za-z_][\w\[\]\.]*$", name):
                steps[-1][1].append(f"{name}={value}")

    for number, (rule, changes) in enumerate(steps):
        print(f"{number:3d} {rule}: {' '.join(changes)}")


if __name__ == "__main__":
    main()
