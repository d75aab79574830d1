#!/usr/bin/env python3
"""Draws the global router's congestion report over the die outline as a PNG (ImageMagick)."""
import argparse
import re
import subprocess
import tempfile


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--die-um", type=float, required=True)
    parser.add_argument("--core-margin-um", type=float, required=True)
    parser.add_argument("--size", type=int, default=360)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    spots = []
    congestion = None
    with open(args.report) as report:
        for line in report:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                congestion = int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and congestion is not None:
                spots.append((congestion, *map(float, found.groups())))
    if not spots:
        raise SystemExit(f"no congestion spots read from {args.report}")

    scale = args.size / args.die_um

    def pixel(x, y):
        return x * scale, args.size - y * scale

    worst = max(spot[0] for spot in spots)
    lines = [f"viewbox 0 0 {args.size} {args.size}", "fill white", f"rectangle 0,0 {args.size},{args.size}"]
    low = args.core_margin_um
    high = args.die_um - args.core_margin_um
    x0, y0 = pixel(low, high)
    x1, y1 = pixel(high, low)
    lines += ["fill none", "stroke gray", f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}", "stroke none"]

    # one gcell is under a pixel, so each spot gets at least two
    for value, left, bottom, right, top in sorted(spots):
        share = value / worst
        red = 255
        green = int(200 * (1 - share))
        x0, y0 = pixel(left, top)
        x1, y1 = pixel(right, bottom)
        lines.append(f"fill rgb({red},{green},0)")
        lines.append(f"rectangle {x0:.1f},{y0:.1f} {max(x1, x0 + 2):.1f},{max(y1, y0 + 2):.1f}")

    with tempfile.NamedTemporaryFile("w", suffix=".mvg") as drawing:
        drawing.write("\n".join(lines) + "\n")
        drawing.flush()
        subprocess.run(["convert", "-size", f"{args.size}x{args.size}", f"mvg:{drawing.name}",
                        "-colors", "16", f"PNG8:{args.output}"], check=True)
    print(f"{len(spots)} spots, worst {worst} tracks over capacity, written to {args.output}")


if __name__ == "__main__":
    main()
