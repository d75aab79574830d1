import argparse
import re
import sys

import klayout.db as db


def read_def(path):
    die = None
    masters = set()
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / unit for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    return die, masters


parser = argparse.ArgumentParser(description="reads the chip's GDS back and holds it to the routed DEF")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may hold no shapes")
parser.add_argument("--cells", nargs="*", default=[], help="cells that the top must hold besides the DEF's masters")
parser.add_argument("--report", required=True)
args = parser.parse_args()

die, masters = read_def(args.def_file)
layout = db.Layout()
layout.read(args.gds)
faults = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    faults.append(f"top cells {tops}, expected {args.top} alone")
top = layout.cell(args.top)
if top is None:
    faults.append(f"no cell {args.top}")
    box = None
else:
    box = top.dbbox()
    size = (box.width(), box.height())
    die_size = (die[2] - die[0], die[3] - die[1])
    if any(abs(a - b) > 1e-3 for a, b in zip(size, die_size)):
        faults.append(f"top cell {size[0]:.3f} by {size[1]:.3f} um, the die {die_size[0]:.3f} by {die_size[1]:.3f} um")

    below = {layout.cell(index).name for index in top.called_cells()}
    for name in sorted(masters | set(args.cells)):
        if name not in below:
            faults.append(f"cell {name} is not under the top cell")

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
unexpected = [name for name in empty if not (allowed and allowed.fullmatch(name))]
for name in unexpected:
    faults.append(f"cell {name} holds no shapes")

result = (f"top {tops} of {layout.cells()} cells, "
          + (f"{box.width():.3f} by {box.height():.3f} um, " if box else "")
          + f"{len(masters)} masters of the DEF, {len(empty)} empty cells ({len(empty) - len(unexpected)} allowed)")
print(result)
with open(args.report, "w") as handle:
    handle.write(result + "\n")
    for fault in faults:
        handle.write(f"FAIL {fault}\n")
for fault in faults:
    print(f"FAIL {fault}")
sys.exit(1 if faults else 0)
