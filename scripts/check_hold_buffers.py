#!/usr/bin/env python3

import argparse
import sys


def read_report(path):
    figures = {}
    masters = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] == "hold_master":
            masters[words[1]] = int(words[2])
        elif len(words) == 2:
            figures[words[0]] = words[1]
    return figures, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="area report of the stage, from flow/area.tcl")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        figures, masters = read_report(args.report)
        stage = figures["stage"]
        cell_area = float(figures["cell_area_um2"])
        hold_count = int(figures["hold_buffers"])
        hold_area = float(figures["hold_buffer_area_um2"])
        other_count = int(figures["other_delay_cells"])
        other_area = float(figures["other_delay_cell_area_um2"])
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL hold buffers: no figures in {args.report} ({error})")
        return 1
    if cell_area <= 0:
        print(f"FAIL hold buffers: {args.report} gives no cell area")
        return 1

    # Hold repair also turns buffers that stand already into delay cells, under
    # their own names, so every delay cell counts against the budget.
    area = hold_area + other_area
    share = 100.0 * area / cell_area
    kinds = ", ".join(f"{name} {count:,}" for name, count in sorted(masters.items()))
    print(f"stage {stage}: {hold_count:,} hold buffers of {hold_area:,.1f} um2 ({kinds or 'none'})")
    print(f"stage {stage}: {other_count:,} delay cells under other names, {other_area:,.1f} um2")
    print(f"stage {stage}: cell area {cell_area:,.1f} um2 without fill, decap, pads and macros")
    passed = share < args.limit_pct
    print(f"{'PASS' if passed else 'FAIL'} hold buffers: {share:.2f}% of cell area, limit under {args.limit_pct:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
