#!/usr/bin/env python3
"""Adds dummy fill to the chip's GDS by the IHP SG13G2 fill rules."""
import argparse
import bisect
import multiprocessing
import sys
import time

import klayout.db as db

ROW_HEIGHT_UM = 3.78
MACRO_AREA_UM2 = 50000.0
TILE_UM = 100.0
WINDOW_UM = 800.0
WINDOW_STEP_UM = 400.0
GRID_NM = 5
SEAL_KEEP_UM = 5.0
FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23

ACTIV = (1, 0)
ACTIV_MASK = (1, 20)
GATPOLY = (5, 0)
CONT = (6, 0)
NSD_BLOCK = (7, 21)
PASSIV = (9, 0)
PSD = (14, 0)
TRANS = (26, 0)
SALBLOCK = (28, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
EDGESEAL = (39, 0)
PWELL_BLOCK = (46, 21)
NO_METAL_FILL = (160, 0)
OUTLINE = (189, 4)
CUTS = {(19, 0), (29, 0), (49, 0), (66, 0), (125, 0), (133, 0)}
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}

# kit density limits in percent: global least and most, 800 um window least and most
LIMITS = {
    "Activ": (35, 55, 25, 65),
    "GatPoly": (15, None, None, None),
    "Metal1": (35, 60, 25, 75),
    "Metal2": (35, 60, 25, 75),
    "Metal3": (35, 60, 25, 75),
    "Metal4": (35, 60, 25, 75),
    "Metal5": (35, 60, 25, 75),
    "TopMetal1": (25, 70, None, None),
    "TopMetal2": (25, 70, None, None),
}


def pattern(shapes, step, space):
    return {"shapes": shapes, "step": step, "space": space}


def box_pattern(width, height, space):
    return pattern([(None, 0, 0, width, height)], (width + space, height + space), space)


# Activ and GatPoly share a checkerboard of 4.5 um squares, so each takes about
# a quarter of the free room and no fill transistor can form.
DEVICE_PATTERNS = [
    pattern([("activ", 0, 0, 4.5, 4.5), ("activ", 6, 6, 10.5, 10.5),
             ("gatpoly", 6, 0, 10.5, 4.5), ("gatpoly", 0, 6, 4.5, 10.5)], (12, 12), 1.5),
    pattern([("activ", 0, 0, 4.5, 4.5), ("gatpoly", 6, 0, 10.5, 4.5)], (12, 6), 1.5),
    pattern([("activ", 0, 0, 4.5, 4.5), ("gatpoly", 0, 6, 4.5, 10.5)], (6, 12), 1.5),
    pattern([("activ", 0, 0, 4.5, 4.5)], (6, 6), 1.5),
]
STAGE_PATTERNS = [
    [box_pattern(5, 5, 1.2), box_pattern(5, 2, 1.2), box_pattern(2, 5, 1.2)],
    [box_pattern(2, 2, 0.5), box_pattern(1, 3, 0.5), box_pattern(3, 1, 0.5)],
    [box_pattern(1, 2, 0.45), box_pattern(2, 1, 0.45), box_pattern(1, 1, 0.45)],
]
TOP_METAL_PATTERNS = [box_pattern(6, 6, 4), box_pattern(5, 5, 3.5)]

# Fill keep-out around the wires of timing-critical nets: no fill within
# 2 um of such a wire on its own layer, within 0.75 um of its outline on the
# layers next above and below it (more than the 0.54 um between two of Metal1
# to Metal5), and within 0.5 um on the layers two above and two below, which
# the removed fill between no longer shields. The fill then adds no plate and
# little fringe to the nets whose setup slack is small.
KEEPOUT_UM = {0: 2.0, 1: 0.75, 2: 0.5}
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
WIRE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


# Metal fill comes in stages. The first keeps 1 um from drawn metal and runs
# everywhere; the closer ones run only in tiles still under the target, to add
# as little coupling to signal wires as the density allows.
# Hard cells (pads, SRAMs) are kept out by their outline, at the first stage's
# distance, since the script reads none of their shapes: the top metals' 3 um
# fill-to-metal rule then holds against a pad cell's own TopMetal1 and TopMetal2.
def metal_job(name, stages, outside_cells=False, target=0.33):
    layer = METALS[name]
    keep = [((layer, NO_FILL_DATATYPE), 1.0), (NO_METAL_FILL, 1.0), (PASSIV, 5.0),
            (TRANS, 4.9 if layer > 100 else 1.0)]
    return {"name": name, "fill": {None: (layer, FILL_DATATYPE)}, "density": {name: [(layer, 0)]},
            "drawn": [(layer, 0), (layer, 2), (layer, 29)], "keep": keep, "outside_cells": outside_cells,
            "cell_keep": stages[0][0], "stages": stages, "target": target}


METAL_STAGES = [(1.0, STAGE_PATTERNS[0]), (0.5, STAGE_PATTERNS[1]), (0.45, STAGE_PATTERNS[2])]

JOBS = [
    {"name": "Activ", "fill": {"activ": (1, FILL_DATATYPE), "gatpoly": (5, FILL_DATATYPE)},
     "density": {"Activ": [ACTIV, ACTIV_MASK], "GatPoly": [GATPOLY]},
     "drawn": [ACTIV, GATPOLY, CONT, PSD, NSD_BLOCK, SALBLOCK, NWELL, NBULAY, TRANS,
               (1, NO_FILL_DATATYPE), (5, NO_FILL_DATATYPE)],
     "keep": [(PWELL_BLOCK, 1.5)], "outside_cells": True, "cell_keep": 2.0,
     "stages": [(1.1, DEVICE_PATTERNS)], "target": 1.0},
    metal_job("Metal1", METAL_STAGES[:1], outside_cells=True),
    # Metal2's closer stages run up to 40%: the keep-outs take most room from
    # it in the logic windows, where it is the thinnest layer
    metal_job("Metal2", METAL_STAGES, target=0.40),
    metal_job("Metal3", METAL_STAGES),
    metal_job("Metal4", METAL_STAGES),
    metal_job("Metal5", METAL_STAGES),
    metal_job("TopMetal1", [(3.5, TOP_METAL_PATTERNS)]),
    metal_job("TopMetal2", [(3.5, TOP_METAL_PATTERNS)]),
]

# read once in the parent; the forked workers share it
layout = None
top = None
kinds = {}
keepout = None
keepout_cell = None


def um(value):
    return int(round(value / layout.dbu))


def layer_index(spec):
    return layout.find_layer(*spec)


def classify():
    routing = {(layer, 0) for layer in METALS.values()} | CUTS
    boundary = layer_index(OUTLINE)
    for cell_index in sorted({inst.cell_index for inst in top.each_inst()}):
        cell = layout.cell(cell_index)
        drawn = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                drawn.add((info.layer, info.datatype))
        if drawn <= routing:
            kinds[cell_index] = ("via", drawn)
        elif EDGESEAL in drawn:
            kinds[cell_index] = ("seal", drawn)
        elif boundary is not None and cell.bbox_per_layer(boundary).height() == um(ROW_HEIGHT_UM):
            kinds[cell_index] = ("standard", drawn)
        else:
            kinds[cell_index] = ("hard", drawn)


# Hard cells too big to flatten tile by tile (the SRAMs) enter the density
# figures as their merged area, spread evenly over their outline.
def macros():
    return [index for index, (kind, _) in kinds.items()
            if kind == "hard" and layout.cell(index).bbox().area() * layout.dbu ** 2 > MACRO_AREA_UM2]


def fill_area():
    seal = db.Region()
    index = layer_index(EDGESEAL)
    if index is not None:
        seal.insert(top.begin_shapes_rec(index))
    inner = seal.holes()
    if inner.is_empty():
        return db.Region(top.bbox().enlarged(-um(10.0)))
    return inner.sized(-um(SEAL_KEEP_UM))


def windows():
    # the kit's deck adds a last row and column flush with the die edge
    die = top.bbox()
    size = um(WINDOW_UM)
    starts = list(range(die.left, die.right - size + 1, um(WINDOW_STEP_UM)))
    if starts[-1] + size < die.right:
        starts.append(die.right - size)
    return [db.Box(x, y, x + size, y + size) for x in starts for y in starts]


def tile_edges():
    # every window edge is a tile edge, so each window is a sum of tiles
    die = top.bbox()
    cuts = sorted({die.left, die.right} | {w.left for w in windows()} | {w.right for w in windows()})
    edges = []
    for low, high in zip(cuts, cuts[1:]):
        count = max(1, -(-(high - low) // um(TILE_UM)))
        edges += [low + (high - low) * k // count for k in range(count)]
    return edges + [die.right]


def shapes_in(specs, box, skip):
    region = db.Region()
    for spec in specs:
        index = layer_index(spec)
        if index is None:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index, box)
        shapes.unselect_cells(skip)
        region.insert(shapes)
    return region


def place(free, patterns, grid):
    scratch = db.Layout()
    placed = {}
    for item in patterns:
        if free.is_empty():
            break
        shapes = [(key, db.Box(*(round(v * grid) for v in corners))) for key, *corners in item["shapes"]]
        footprint = db.Box()
        for _, shape in shapes:
            footprint += shape
        cell = scratch.create_cell("pattern")
        cell.shapes(scratch.layer(0, 0)).insert(footprint)
        target = scratch.create_cell("target")
        space = round(item["space"] * grid)
        target.fill_region_multi(free, cell.cell_index(), footprint,
                                 db.Vector(round(item["step"][0] * grid), 0),
                                 db.Vector(0, round(item["step"][1] * grid)),
                                 db.Vector(space, space), None, db.Box())
        used = db.Region()
        for inst in target.each_inst():
            array = inst.cell_inst
            for i in range(max(array.na, 1)):
                for j in range(max(array.nb, 1)):
                    origin = array.trans.disp + array.a * i + array.b * j
                    used.insert(footprint.moved(origin))
                    for key, shape in shapes:
                        placed.setdefault(key, []).append(shape.moved(origin))
        free = free - used.sized(space)
        target.delete()
        cell.delete()
    return placed


# The kit's least space between two fill shapes of one layer (MnFil.b,
# TMnFil.b). Shapes of different patterns, of the passes of one pattern and
# of neighbouring tiles can come closer than their pattern's own space, so each
# layer's fill is thinned to it, the shapes placed first kept.
FILL_SPACE_UM = {"TopMetal1": 3.0, "TopMetal2": 3.0}
METAL_FILL_SPACE_UM = 0.42


def thin(boxes, limit):
    bucket = 8 * limit + 1
    kept = []
    buckets = {}
    dropped = 0
    for box in boxes:
        near = set()
        for bx in range((box.left - limit) // bucket, (box.right + limit) // bucket + 1):
            for by in range((box.bottom - limit) // bucket, (box.top + limit) // bucket + 1):
                near.update(buckets.get((bx, by), ()))
        clash = False
        for index in near:
            other = kept[index]
            dx = max(0, other.left - box.right, box.left - other.right)
            dy = max(0, other.bottom - box.top, box.bottom - other.top)
            if dx * dx + dy * dy < limit * limit:
                clash = True
                break
        if clash:
            dropped += 1
            continue
        kept.append(box)
        for bx in range(box.left // bucket, box.right // bucket + 1):
            for by in range(box.bottom // bucket, box.top // bucket + 1):
                buckets.setdefault((bx, by), []).append(len(kept) - 1)
    return kept, dropped


def plain(name):
    return name.replace("\\", "")


# wires of the listed nets from the routed DEF, and the keep-out that they
# give on each metal layer
def read_keepouts(def_path, tech_lef, net_files):
    global keepout, keepout_cell
    names = set()
    for path in net_files:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words and not words[0].startswith("#"):
                    names.add(plain(words[0]))
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [str(tech_lef)]
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = 1
    config.produce_routing = True
    config.produce_special_routing = False
    config.produce_via_geometry = False
    for option in ("pins", "lef_pins", "cell_outlines", "placement_blockages", "regions", "obstructions",
                   "blockages", "labels", "lef_labels", "fills"):
        setattr(config, f"produce_{option}", False)
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.warn_level = 0
    routed = db.Layout()
    routed.read(str(def_path), options)
    routed_top = routed.top_cell()
    keepout = db.Layout()
    keepout.dbu = layout.dbu
    keepout_cell = keepout.create_cell("keepout")
    found = set()
    figures = {}
    for position, name in enumerate(STACK):
        if name not in WIRE_LAYERS:
            continue
        index = routed.find_layer(db.LayerInfo(name))
        if index is None:
            continue
        region = db.Region()
        shapes = routed_top.begin_shapes_rec(index)
        shapes.max_depth = 0
        while not shapes.at_end():
            net = shapes.shape().property(1)
            if net is not None and plain(str(net)) in names:
                found.add(plain(str(net)))
                region.insert(shapes.shape().polygon.transformed(shapes.trans()))
            shapes.next()
        region.merge()
        if region.is_empty():
            continue
        figures[name] = region.area() * layout.dbu ** 2
        for offset in range(-max(KEEPOUT_UM), max(KEEPOUT_UM) + 1):
            if 0 <= position + offset < len(STACK):
                distance = KEEPOUT_UM[abs(offset)]
                target = keepout.layer(METALS[STACK[position + offset]], 0)
                keepout_cell.shapes(target).insert(region.sized(um(distance)))
    declared = set()
    with open(def_path) as stream:
        inside = False
        for line in stream:
            if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                inside = True
            elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                declared.add(plain(line.split()[1]))
    missing = names - declared
    print(f"keep-out: {len(names)} nets listed, {len(found)} with routed wires on Metal1 to Metal5, "
          f"{len(names - found - missing)} without; wire area by layer (um2): "
          + ", ".join(f"{name} {area:.0f}" for name, area in figures.items()), flush=True)
    for name in STACK:
        index = keepout.find_layer(METALS[name], 0)
        if index is not None:
            merged = db.Region(keepout_cell.begin_shapes_rec(index)).merged()
            keepout_cell.shapes(index).clear()
            keepout_cell.shapes(index).insert(merged)
            print(f"keep-out on {name}: {merged.area() * layout.dbu ** 2:.0f} um2", flush=True)
    return sorted(missing)


def fill_job(job):
    start = time.time()
    edges = tile_edges()
    allowed = fill_area()
    grid = round(GRID_NM / (layout.dbu * 1000))
    units = 1000.0 / GRID_NM
    reach = um(max([distance for _, distance in job["keep"]] + [job["cell_keep"]] +
                   [distance for distance, _ in job["stages"]]))
    margin = um(max(item["space"] for _, patterns in job["stages"] for item in patterns) / 2)
    skip = [index for index, (kind, _) in kinds.items()
            if kind == "hard" or (job["outside_cells"] and kind == "standard")]
    own = {spec for specs in job["density"].values() for spec in specs}
    big = macros()

    # outlines that block this layer, kept in a cell of their own for lookup by tile
    blocks = db.Layout()
    blocks.dbu = layout.dbu
    block_cell = blocks.create_cell("blocks")
    block_shapes = block_cell.shapes(blocks.layer(0, 0))
    covered = []
    for inst in top.each_inst():
        kind, layers = kinds.get(inst.cell_index, ("via", set()))
        if kind == "via" or kind == "seal":
            continue
        if job["outside_cells"] or (kind == "hard" and own & layers):
            block_shapes.insert(inst.bbox().enlarged(um(job["cell_keep"])))
        if kind == "hard" and own & layers:
            covered.append(inst.bbox())

    fill = {key: [] for key in job["fill"]}
    drawn = {}
    by_stage = [0] * len(job["stages"])
    thinned = 0
    for i in range(len(edges) - 1):
        for j in range(len(edges) - 1):
            box = db.Box(edges[i], edges[j], edges[i + 1], edges[j + 1])
            for name, specs in job["density"].items():
                drawn[(name, i, j)] = (shapes_in(specs, box, big) & db.Region(box)).area()
            reach_box = box.enlarged(reach)
            keep = db.Region(db.RecursiveShapeIterator(blocks, block_cell, 0, reach_box))
            for spec, distance in job["keep"]:
                shapes = shapes_in([spec], reach_box, skip)
                if not shapes.is_empty():
                    keep += shapes.sized(um(distance))
            if keepout is not None and job["name"] in METALS:
                index = keepout.find_layer(METALS[job["name"]], 0)
                if index is not None:
                    keep += db.Region(db.RecursiveShapeIterator(keepout, keepout_cell, index, reach_box))
            open_area = box.area() - db.Region([outline & box for outline in covered if outline.overlaps(box)]).area()

            wires = shapes_in(job["drawn"], reach_box, skip)
            room = (allowed & db.Region(box.enlarged(-margin))) - keep

            # free room is snapped to the 5 nm grid by working in grid units
            placed = {}
            filled = db.Region()
            for stage, (distance, patterns) in enumerate(job["stages"]):
                area = sum(b.area() for boxes in placed.values() for b in boxes) * grid * grid
                if stage > 0 and (open_area <= 0 or (drawn[(job["name"], i, j)] + area) / open_area >= job["target"]):
                    break
                free = room - wires.sized(um(distance))
                free = free.sized(-grid).scaled_and_snapped(1, 1, grid, 1, 1, grid)
                space = round(min(item["space"] for item in patterns) * units)
                free -= filled.sized(space)
                for key, boxes in place(free, patterns, units).items():
                    placed.setdefault(key, []).extend(boxes)
                    filled.insert(boxes)
                    by_stage[stage] += sum(b.area() for b in boxes) * grid * grid
            for key, boxes in placed.items():
                fill[key] += [(b.left * grid, b.bottom * grid, b.right * grid, b.top * grid) for b in boxes]
    if job["name"] in METALS and fill.get(None):
        limit = um(FILL_SPACE_UM.get(job["name"], METAL_FILL_SPACE_UM))
        kept, thinned = thin([db.Box(*corners) for corners in fill[None]], limit)
        fill[None] = [(b.left, b.bottom, b.right, b.top) for b in kept]
    fill = {key: sorted(boxes) for key, boxes in fill.items()}
    if thinned:
        print(f"{job['name']}: {thinned} fill shapes left out for the least fill space", flush=True)
    return "fill", job["name"], (fill, drawn, by_stage), time.time() - start


def hard_area_job(task):
    start = time.time()
    cell_index, name, specs = task
    region = db.Region()
    for spec in specs:
        index = layer_index(spec)
        if index is not None:
            region.insert(layout.cell(cell_index).begin_shapes_rec(index))
    return "hard", (cell_index, name), region.area(), time.time() - start


def run(task):
    return fill_job(task) if isinstance(task, dict) else hard_area_job(task)


def density_report(names, edges, drawn, fill_area_by_tile, hard_area):
    die = top.bbox()
    count = len(edges) - 1
    tiles = [db.Box(edges[i], edges[j], edges[i + 1], edges[j + 1]) for i in range(count) for j in range(count)]
    spread = {}
    big = set(macros())
    for inst in top.each_inst():
        if inst.cell_index not in big:
            continue
        outline = inst.bbox()
        for name in names:
            area = hard_area.get((inst.cell_index, name), 0.0)
            if area == 0.0:
                continue
            for k, tile in enumerate(tiles):
                if tile.overlaps(outline):
                    spread[(name, k)] = spread.get((name, k), 0.0) + area * (tile & outline).area() / outline.area()
    figures = {}
    for name in names:
        before = [drawn[(name, k // count, k % count)] + spread.get((name, k), 0.0) for k in range(len(tiles))]
        after = [before[k] + fill_area_by_tile.get((name, k), 0.0) for k in range(len(tiles))]
        result = {"global": (sum(before) / die.area(), sum(after) / die.area())}
        worst = []
        for window in windows():
            inside = [k for k, tile in enumerate(tiles) if window.contains(tile.p1) and window.contains(tile.p2)]
            worst.append((sum(before[k] for k in inside) / window.area(),
                          sum(after[k] for k in inside) / window.area(), window))
        result["least"] = min(worst, key=lambda w: w[1])
        result["most"] = max(worst, key=lambda w: w[1])
        result["before"] = (min(w[0] for w in worst), max(w[0] for w in worst))
        figures[name] = result
    return figures


def main():
    global layout, top
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--def", dest="def_path", help="routed DEF, for the wires of the keep-out nets")
    parser.add_argument("--tech-lef", help="technology LEF that the DEF's layers come from")
    parser.add_argument("--keepout-nets", nargs="*", default=[],
                        help="files whose lines each name a net whose wires get a fill keep-out")
    args = parser.parse_args()
    if args.keepout_nets and not (args.def_path and args.tech_lef):
        sys.exit("--keepout-nets needs --def and --tech-lef")
    start = time.time()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    fill_name = top.name + "_FILL"
    for job in JOBS:
        for spec in job["fill"].values():
            index = layer_index(spec)
            if index is not None and not db.RecursiveShapeIterator(layout, top, index).at_end():
                sys.exit(f"{args.input} already holds fill on {spec[0]}/{spec[1]}")
    classify()
    if args.keepout_nets:
        missing = read_keepouts(args.def_path, args.tech_lef, args.keepout_nets)
        if missing:
            sys.exit(f"{len(missing)} keep-out nets are not nets of {args.def_path}, such as {missing[0]}")
    print(f"read {args.input} in {time.time() - start:.0f} s: "
          f"{sum(1 for kind, _ in kinds.values() if kind == 'hard')} hard cell masters", flush=True)

    # the big hard cells' areas take longest, so they go first
    tasks = []
    for cell_index in macros():
        layers = kinds[cell_index][1]
        for job in JOBS:
            for name, specs in job["density"].items():
                if set(specs) & layers:
                    tasks.append((cell_index, name, specs))
    tasks.sort(key=lambda task: -layout.cell(task[0]).bbox().area())
    tasks = tasks[:2] + JOBS + tasks[2:]

    fills = {}
    drawn = {}
    hard_area = {}
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        for kind, key, result, seconds in pool.imap_unordered(run, tasks):
            if kind == "fill":
                fills[key] = result[0]
                drawn.update(result[1])
                stages = ", ".join(f"{100 * area / max(sum(result[2]), 1):.0f}%" for area in result[2])
                print(f"{key}: fill placed in {seconds:.0f} s, area by stage {stages}", flush=True)
            else:
                hard_area[key] = result

    cell = layout.create_cell(fill_name)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    edges = tile_edges()
    count = len(edges) - 1
    fill_by_tile = {}
    names = []
    for job in JOBS:
        names += list(job["density"])
        for key, spec in job["fill"].items():
            shapes = cell.shapes(layout.layer(*spec))
            name = {"activ": "Activ", "gatpoly": "GatPoly"}.get(key, job["name"])
            for left, bottom, right, top_edge in fills[job["name"]][key]:
                box = db.Box(left, bottom, right, top_edge)
                shapes.insert(box)
                i = bisect.bisect_right(edges, left) - 1
                j = bisect.bisect_right(edges, bottom) - 1
                fill_by_tile[(name, i * count + j)] = fill_by_tile.get((name, i * count + j), 0) + box.area()
            print(f"{name}: {len(fills[job['name']][key])} fill shapes on {spec[0]}/{spec[1]}", flush=True)

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)

    failed = []
    print("density, merged, hard cells spread over their outline (percent)")
    print(f"{'layer':<10} {'global':>15} {'least window':>15} {'most window':>15}  least window at (um)")
    figures = density_report(names, edges, drawn, fill_by_tile, hard_area)
    for name in names:
        result = figures[name]
        before, after = result["global"]
        least_before, most_before = result["before"]
        least, most = result["least"], result["most"]
        at = least[2].to_dtype(layout.dbu)
        print(f"{name:<10} {100 * before:6.2f} -> {100 * after:5.2f} {100 * least_before:6.2f} -> "
              f"{100 * least[1]:5.2f} {100 * most_before:6.2f} -> {100 * most[1]:5.2f}  ({at.left:.0f}, {at.bottom:.0f})")
        low, high, window_low, window_high = LIMITS[name]
        if after * 100 < low or (high and after * 100 > high):
            failed.append(f"{name} global {100 * after:.2f}%")
        if window_low and least[1] * 100 < window_low:
            failed.append(f"{name} window {100 * least[1]:.2f}% at ({at.left:.0f}, {at.bottom:.0f})")
        if window_high and most[1] * 100 > window_high:
            failed.append(f"{name} window {100 * most[1]:.2f}%")
    print(f"wrote {args.output} in {time.time() - start:.0f} s")
    if failed:
        sys.exit("density outside the kit's limits: " + ", ".join(failed))


if __name__ == "__main__":
    main()
