#!/usr/bin/env python3
"""Two Liberty views of one block compared word by word, numbers within a tolerance."""

import argparse
import pathlib
import re
import sys

WORD = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?|[A-Za-z_][\w.\[\]/]*|\S")


def words(path):
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for word in WORD.findall(line):
            yield number, word


def number(word):
    try:
        return float(word)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=pathlib.Path)
    parser.add_argument("second", type=pathlib.Path)
    parser.add_argument("--tolerance", type=float, default=1e-4, help="largest difference of a number")
    args = parser.parse_args()

    for path in (args.first, args.second):
        if not path.is_file():
            print(f"compare_views: FAIL, missing {path}")
            return 1

    largest = 0.0
    first, second = list(words(args.first)), list(words(args.second))
    if len(first) != len(second):
        print(f"compare_views: FAIL, {len(first)} words in {args.first.name}, {len(second)} in {args.second}")
        return 1
    for (line, one), (_, other) in zip(first, second):
        if one == other:
            continue
        values = number(one), number(other)
        if None in values:
            print(f"compare_views: FAIL, line {line}: '{one}' against '{other}'")
            return 1
        largest = max(largest, abs(values[0] - values[1]))
        if largest > args.tolerance:
            print(f"compare_views: FAIL, line {line}: {one} against {other}, over {args.tolerance}")
            return 1
    print(f"compare_views: {args.first.name} and {args.second} agree, largest difference {largest:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
