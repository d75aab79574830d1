#!/usr/bin/env python3
"""Worst setup and hold slack of each mode and corner from a sign-off run's endpoint lists.

Reads timing/MODE/CORNER/sta.tsv of the run and prints an RST table, register
paths, latch paths, asynchronous checks and port paths apart. A path is a port
path when it starts at an input port or ends at an output port.
"""

import argparse
import math
import pathlib
import sys

GROUPS = ("register", "latch", "reset", "input port", "output port")


def group(check, endpoint, startpoint):
    if "/" not in startpoint:
        return "input port"
    if "/" not in endpoint:
        return "output port"
    if check.startswith("latch"):
        return "latch"
    if check in ("recovery", "removal"):
        return "reset"
    return "register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of the sign-off run")
    parser.add_argument("--modes", default="func,bist,scan_shift,scan_capture")
    parser.add_argument("--corners", default="slow_1p08V_125C,fast_1p32V_m40C")
    args = parser.parse_args()

    rows = []
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            path = pathlib.Path(args.run) / "timing" / mode / corner / "sta.tsv"
            if not path.exists():
                print(f"no endpoint list {path}", file=sys.stderr)
                return 1
            worst = {(kind, name): (math.inf, "") for kind in ("max", "min") for name in GROUPS}
            read = 0
            for line in path.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) != 7:
                    print(f"{path}: line not understood: {line}", file=sys.stderr)
                    return 1
                _, kind, check, _, slack, endpoint, startpoint = fields
                key = (kind, group(check, endpoint, startpoint))
                if float(slack) < worst[key][0]:
                    worst[key] = (float(slack), endpoint)
                read += 1
            if read == 0:
                print(f"{path}: no endpoint slack", file=sys.stderr)
                return 1
            rows.append((mode, corner.split("_")[0], worst))

    def cell(value):
        return "none" if value == math.inf else f"{value:+.3f}"

    for kind, title in (("max", "Setup"), ("min", "Hold")):
        header = ["Mode", "Corner"] + list(GROUPS)
        table = [header] + [[mode, corner] + [cell(worst[kind, name][0]) for name in GROUPS]
                            for mode, corner, worst in rows]
        widths = [max(len(row[column]) for row in table) for column in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        print(f"{title} slack in ns\n")
        print(rule)
        print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for row in table[1:]:
            print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
