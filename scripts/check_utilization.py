#!/usr/bin/env python3

import argparse
import sys


def read_report(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=REPORT",
                        help="area report of a stage, from flow/area.tcl, in flow order")
    parser.add_argument("--judge", required=True, help="the stage whose utilization is held to the target")
    parser.add_argument("--target-pct", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True, help="in points of utilization")
    parser.add_argument("--site-um", type=float, required=True, help="largest difference of core width and height")
    args = parser.parse_args()

    rows = []
    failures = 0
    for entry in args.stage:
        stage, _, path = entry.partition("=")
        try:
            figures = read_report(path)
            width = float(figures["core_width_um"])
            height = float(figures["core_height_um"])
            cells = float(figures["cell_area_um2"])
            macros = float(figures["macro_area_um2"])
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL utilization: no figures for stage {stage} in {path} ({error})")
            failures += 1
            continue
        rows.append((stage, width, height, cells, macros, 100.0 * (cells + macros) / (width * height)))

    print(f"{'stage':<10} {'core um':<18} {'cells um2':>13} {'macros um2':>12} {'utilization':>11}")
    for stage, width, height, cells, macros, utilization in rows:
        print(f"{stage:<10} {f'{width:.2f} x {height:.2f}':<18} {cells:>13,.1f} {macros:>12,.1f} {utilization:>10.2f}%")

    for stage, width, height, *_ in rows:
        if abs(width - height) > args.site_um:
            print(f"FAIL square core: stage {stage} is {width:.2f} by {height:.2f} um, more than {args.site_um:g} um apart")
            failures += 1

    judged = [row for row in rows if row[0] == args.judge]
    if not judged:
        print(f"FAIL utilization: no figures for stage {args.judge}")
        return 1
    utilization = judged[0][5]
    passed = abs(utilization - args.target_pct) <= args.tolerance_pct
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} utilization: {utilization:.2f}% at stage {args.judge}, "
          f"target {args.target_pct:g}% within {args.tolerance_pct:g} points")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
