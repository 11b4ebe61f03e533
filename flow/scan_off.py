#!/usr/bin/env python3
"""Copy of a placed netlist with the scan stitching taken off, for comparison with the RTL in functional mode."""

import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def connect(body, pin, value):
    changed, count = re.subn(rf"\.{pin}\((?:\\\S+ |[^()]*?)\)", f".{pin}({value})", body)
    if count != 1:
        raise ValueError(f"pin {pin} found {count} times")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    edits = {"port": 0, "lane": 0, "mux": 0}

    def edit(match):
        indent, master, name, body = match.groups()
        plain = name.lstrip("\\")
        if master == "lrx_lane":
            body = connect(body, "scan_in", "1'b0")
            edits["lane"] += 1
        elif plain.startswith("u_scan.out_mux_"):
            # Functional mode holds test_mode low, so the pad takes the functional data
            body = connect(body, "S", "1'b0")
            edits["mux"] += 1
        elif plain == "u_scan.out_buffer":
            body = connect(body, "X", "")
            edits["port"] += 1
        else:
            return match.group(0)
        return f"{indent}{master} {name} ({body});"

    text = STATEMENT.sub(edit, text)
    if edits["port"]:
        # The RTL drives the partition's scan output low
        text, count = re.subn(r"^(\s*)endmodule", r"\1assign scan_out = 1'b0;\n\1endmodule",
                              text, count=1, flags=re.M)
    if not (edits["port"] == 1 or (edits["lane"] == 4 and edits["mux"] == 16)):
        print(f"scan_off: no stitching found to take off ({edits})", file=sys.stderr)
        return 1
    Path(args.output).write_text(text)
    print(f"scan_off: {edits}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
