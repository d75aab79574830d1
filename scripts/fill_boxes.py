#!/usr/bin/env python3
"""Writes the metal fill of the GDS's fill cell as one box a line, for the fill-aware extraction."""
import argparse
import pathlib
import sys

import klayout.db as db

FILL_DATATYPE = 22
FILL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for index, number in enumerate(FILL_LAYERS.values()):
        layer_map.map(db.LayerInfo(number, FILL_DATATYPE), index)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout.read(str(arguments.gds), options)
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"FAIL fill boxes: {arguments.gds} has a database unit of {layout.dbu} um, not 0.001 um")
    cell = layout.cell(f"{arguments.top}_FILL")
    if cell is None:
        sys.exit(f"FAIL fill boxes: {arguments.gds} holds no fill cell {arguments.top}_FILL")

    # one box a line, in nanometres
    counts = {}
    with open(arguments.out, "w") as stream:
        for name, number in FILL_LAYERS.items():
            index = layout.find_layer(db.LayerInfo(number, FILL_DATATYPE))
            counts[name] = 0
            if index is None:
                continue
            shapes = db.RecursiveShapeIterator(layout, cell, index)
            while not shapes.at_end():
                shape = shapes.shape()
                if not shape.is_box():
                    sys.exit(f"FAIL fill boxes: fill shape on {name} that is not a rectangle: {shape}")
                box = shape.box.transformed(shapes.trans())
                stream.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                counts[name] += 1
                shapes.next()
    if not any(counts.values()):
        sys.exit(f"FAIL fill boxes: the fill cell {arguments.top}_FILL holds no metal fill")
    print("fill boxes: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
