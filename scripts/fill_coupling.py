#!/usr/bin/env python3
"""Estimates the capacitance that the metal fill adds to each routed net, and its effect on setup and hold."""
import argparse
import bisect
import collections
import concurrent.futures
import hashlib
import math
import multiprocessing
import os
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as db

EPSILON_0 = 8.854e-3
FILL_DATATYPE = 22
WIRE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FILL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# fill stages by their distance from drawn metal, told apart by the sizes of
# their squares and bars (um)
STAGES = ["1.0", "0.5", "0.45", "3.5"]
STAGE_SIZES = {
    "1.0": {(5, 5), (5, 2), (2, 5)},
    "0.5": {(2, 2), (1, 3), (3, 1)},
    "0.45": {(1, 2), (2, 1), (1, 1)},
    "3.5": {(6, 6), (5, 5)},
}

# The kit's extraction rules give two lines of Metal2 to Metal5 at the least
# spacing of 0.21 um about 0.1175 fF/um, 1.39 times the plate between their
# sidewalls, so the sidewall plate is raised by that much at every distance.
SIDEWALL_FRINGE = 1.4
LATERAL_REACH_UM = 2.0

PLACES = ["beside", "above", "below"]
CLASSES = ["register", "latch", "reset", "input_port", "output_port"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SPEF_CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def fail(message):
    sys.exit(f"FAIL fill coupling: {message}")


def plain(name):
    return name.replace("\\", "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# kit stack
def read_stack(d25, itf):
    levels = {}
    for match in re.finditer(r"z\((\w+),\s*name:\s*\"(\w+)\",\s*zstart:\s*([\d.]+),\s*height:\s*([\d.]+)", d25.read_text()):
        levels[match.group(2)] = (float(match.group(3)), float(match.group(4)))
    missing = [layer for layer in STACK if layer not in levels]
    if missing:
        fail(f"{d25} gives no height for {', '.join(missing)}")
    permittivity = [float(value) for value in
                    re.findall(r"DIELECTRIC\s+ox\d\s*\{[^}]*ER=([\d.]+)", itf.read_text())]
    if not permittivity:
        fail(f"{itf} gives no permittivity of the oxides ox1 to ox5")
    return levels, max(permittivity)


def gap_um(levels, lower, upper):
    return levels[upper][0] - (levels[lower][0] + levels[lower][1])


# fill of the GDS, by layer and stage
def read_fill(gds, top_name, selected):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for index, number in enumerate(FILL_LAYERS.values()):
        layer_map.map(db.LayerInfo(number, FILL_DATATYPE), index)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout.read(str(gds), options)
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"{gds} has a database unit of {layout.dbu} um, not 0.001 um")
    cell = layout.cell(f"{top_name}_FILL")
    if cell is None:
        fail(f"{gds} holds no fill cell {top_name}_FILL")

    regions = {}
    edges = collections.defaultdict(list)
    counts = collections.Counter()
    for name, number in FILL_LAYERS.items():
        index = layout.find_layer(db.LayerInfo(number, FILL_DATATYPE))
        shapes = db.RecursiveShapeIterator(layout, cell, index) if index is not None else None
        while shapes is not None and not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_box():
                fail(f"fill shape on {name} that is not a rectangle: {shape}")
            box = shape.box.transformed(shapes.trans())
            size = (box.width() / 1000, box.height() / 1000)
            stage = next((key for key in (["3.5"] if name.startswith("Top") else STAGES[:3])
                          if size in STAGE_SIZES[key]), None)
            if stage is None:
                fail(f"fill shape on {name} of {size[0]} x {size[1]} um fits no stage: {box}")
            counts[(name, stage)] += 1
            if stage in selected:
                regions.setdefault((name, stage), db.Region()).insert(box)
                edges[(name, "h", box.bottom)].append((box.left, box.right, stage))
                edges[(name, "h", box.top)].append((box.left, box.right, stage))
                edges[(name, "v", box.left)].append((box.bottom, box.top, stage))
                edges[(name, "v", box.right)].append((box.bottom, box.top, stage))
            shapes.next()
    if not counts:
        fail(f"{gds}: the fill cell {top_name}_FILL holds no metal fill on datatype {FILL_DATATYPE}")
    for key in edges:
        edges[key].sort()
    return regions, edges, counts


# routed wires of the DEF, each shape carrying its net's name
def read_wires(def_path, tech_lef):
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
    layout = db.Layout()
    layout.read(str(def_path), options)
    top = layout.top_cell()
    wires = {}
    for name in WIRE_LAYERS:
        index = layout.find_layer(db.LayerInfo(name))
        region = db.Region()
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.max_depth = 0
            region = db.Region(shapes)
        region.enable_properties()
        wires[name] = region.merged()
    nets = set()
    for region in wires.values():
        for polygon in region.each():
            nets.add(polygon.properties().get(1))
    if None in nets or not nets:
        fail(f"{def_path}: routed wires without a net name")
    return top.name, wires, nets


def fill_stage(edges, layer, edge):
    if edge.p1.y == edge.p2.y:
        key, low, high = (layer, "h", edge.p1.y), min(edge.p1.x, edge.p2.x), max(edge.p1.x, edge.p2.x)
    else:
        key, low, high = (layer, "v", edge.p1.x), min(edge.p1.y, edge.p2.y), max(edge.p1.y, edge.p2.y)
    spans = edges.get(key)
    if not spans:
        return None
    position = bisect.bisect_right(spans, (low, math.inf, "")) - 1
    if position >= 0 and spans[position][1] >= high:
        return spans[position][2]
    return None


# read once in the parent; the forked workers of added_capacitance share it
shared = {}


def layer_capacitance(layer):
    wires, fill, edges, levels, epsilon, selected, places = (
        shared[key] for key in ("wires", "fill", "edges", "levels", "epsilon", "selected", "places"))
    added = collections.defaultdict(float)
    start = time.time()

    def add(net, stage, kind, value):
        added[(net, layer, stage, kind)] += value

    region = wires[layer]
    thickness = levels[layer][1]

    # Fill beside the wires, on the same layer. Wires of other nets are
    # part of the second input so that they shield the fill behind them,
    # and the pairs that end on a wire are dropped.
    same_layer = db.Region()
    for stage in selected:
        if (layer, stage) in fill:
            same_layer += fill[(layer, stage)]
    pairs = 0
    if "beside" in places and not same_layer.is_empty():
        checked = region.separation_check(
            same_layer + region, int(LATERAL_REACH_UM * 1000), False, db.Metrics.Projection, None, None, None,
            True, db.Region.NoOppositeFilter, db.Region.NoRectFilter, False,
            db.Region.DifferentPropertiesConstraint)
        for pair in checked.each():
            stage = fill_stage(edges, layer, pair.second)
            if stage is None:
                continue
            distance = pair.distance() / 1000
            length = pair.first.length() / 1000
            add(pair.properties()[1], stage, "beside", SIDEWALL_FRINGE * epsilon * thickness / distance * length)
            pairs += 1

    # Fill above and below. Each wire sees the fill within one gap of its
    # outline as a plate at that gap, which also takes in the fringe.
    overlaps = 0
    position = STACK.index(layer)
    for neighbour in (STACK[position - 1] if position > 0 else None, STACK[position + 1]):
        if neighbour is None:
            continue
        lower, upper = sorted([layer, neighbour], key=STACK.index)
        place = "above" if neighbour == upper else "below"
        if place not in places:
            continue
        gap = gap_um(levels, lower, upper)
        grown = region.sized(int(round(gap * 1000)))
        for stage in selected:
            if (neighbour, stage) not in fill:
                continue
            common = grown.and_(fill[(neighbour, stage)], db.Region.NoPropertyConstraint)
            for polygon in common.each():
                add(polygon.properties()[1], stage, place, epsilon * polygon.area() / 1e6 / gap)
                overlaps += 1
    message = (f"{layer}: {region.count()} wire polygons, {pairs} pairs with fill beside, "
               f"{overlaps} overlaps with fill above or below, {time.time() - start:.0f} s")
    return dict(added), message


# each wire layer in a worker of its own
def added_capacitance(wires, fill, edges, levels, permittivity, selected, places, jobs):
    shared.update(wires=wires, fill=fill, edges=edges, levels=levels, epsilon=EPSILON_0 * permittivity,
                  selected=selected, places=places)
    added = collections.defaultdict(float)
    by_layer_stage = collections.defaultdict(float)
    by_kind = collections.defaultdict(float)
    with multiprocessing.get_context("fork").Pool(max(1, jobs)) as pool:
        for part, message in pool.imap(layer_capacitance, WIRE_LAYERS):
            print(message, flush=True)
            for (net, layer, stage, kind), value in part.items():
                added[(net, layer, stage, kind)] += value
                by_layer_stage[(layer, stage)] += value
                by_kind[kind] += value
    return added, by_layer_stage, by_kind


# copies of the extracted parasitics with the fill's capacitance added, in the
# file's own unit, so that each corner scales it as it scales the rest
def write_spef(source, target, extra, c_unit=None):
    names = {}
    found = set()
    totals = {}
    with open(source) as stream, open(target, "w") as output:
        lines = iter(stream)
        for line in lines:
            if line.startswith("*D_NET"):
                break
            if c_unit and line.startswith("*C_UNIT"):
                line = f"*C_UNIT {c_unit}\n"
            output.write(line)
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = plain(fields[1])
        else:
            fail(f"{source}: no *D_NET")
        while line:
            fields = line.split()
            if not line.startswith("*D_NET") or len(fields) != 3:
                fail(f"{source}: line not understood: {line.strip()}")
            net = names.get(fields[1], plain(fields[1]))
            body = []
            for line in lines:
                body.append(line)
                if line.startswith("*END"):
                    break
            else:
                fail(f"{source}: net {net} has no *END")
            totals[net] = float(fields[2])
            delta = extra.get(net, 0.0)
            if delta:
                found.add(net)
                start = body.index("*CAP\n") if "*CAP\n" in body else None
                finish = next((k for k, text in enumerate(body) if text.startswith("*RES") or text.startswith("*END")), None)
                grounds = [(k, body[k].split()) for k in range(start + 1, finish)] if start is not None else []
                grounds = [(k, words) for k, words in grounds if len(words) == 3]
                ground = sum(float(words[2]) for _, words in grounds)
                if ground <= 0:
                    fail(f"{source}: net {net} has no ground capacitance to spread the fill's over")
                for k, words in grounds:
                    words[2] = f"{float(words[2]) * (1 + delta / ground):.6g}"
                    body[k] = " ".join(words) + "\n"
                fields[2] = f"{float(fields[2]) + delta:.6g}"
            output.write(" ".join(fields) + "\n")
            output.writelines(body)
            line = next(lines, "")
            while line and not line.startswith("*D_NET"):
                output.write(line)
                line = next(lines, "")
    missing = sorted(set(extra) - found)
    if missing:
        fail(f"{source}: {len(missing)} nets with fill coupling are not in the parasitics, such as {missing[0]}")
    return totals


# the nominal parasitics again under another capacitance unit, as sign-off scales its corners
def scale_spef(source, target, c_unit):
    with open(source) as stream, open(target, "w") as output:
        for line in stream:
            if line.startswith("*C_UNIT"):
                if line.split()[1:] != ["1", "PF"]:
                    fail(f"{source}: capacitance unit {line.strip()}, not 1 PF")
                line = f"*C_UNIT {c_unit} PF\n"
                output.write(line)
                break
            output.write(line)
        else:
            fail(f"{source}: no *C_UNIT")
        for line in stream:
            output.write(line)


def spef_totals(path):
    names = {}
    totals = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                fields = line.split()
                totals[fields[1]] = float(fields[2])
            elif line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = plain(fields[1])
    return {names.get(key, plain(key)): value for key, value in totals.items()}


def time_runs(arguments, runs):
    reports = {run[:3]: arguments.out / "timing" / f"{run[0]}.{run[1]}.{run[2]}.rpt" for run in runs}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(run_timing, arguments, mode, corner, spef, reports[(mode, corner, which)])
                   for mode, corner, which, spef in runs]
        errors = [future.result() for future in futures]
    errors = [error for error in errors if error]
    if errors:
        fail("; ".join(errors))
    return {key: read_report(path) for key, path in reports.items()}


def slack_lines(results, modes):
    lines = []
    for kind, check in (("setup", "slow"), ("hold", "fast")):
        rows = []
        for mode in modes:
            before = results[(mode, check, "before")][0]
            after = results[(mode, check, "after")][0]
            row = [mode, check]
            for name in CLASSES:
                if (kind, name) in before and (kind, name) in after:
                    row.append(f"{before[(kind, name)]:+.3f} -> {after[(kind, name)]:+.3f}")
                else:
                    row.append("none")
            rows.append(row)
        lines += ["", f"{kind} slack in ns, before -> after", table(["mode", "corner"] + CLASSES, rows)]
    rows = []
    for mode in modes:
        for kind, check in (("setup", "slow"), ("hold", "fast")):
            counts = [results[(mode, check, which)][3] for which in ("before", "after")]
            if any(counts[1].values()) or any(counts[0].values()):
                rows.append([mode, kind] + [f"{counts[0][(kind, name)]} -> {counts[1][(kind, name)]}" for name in CLASSES])
    if rows:
        lines += ["", "endpoints with negative slack, before -> after", table(["mode", "check"] + CLASSES, rows)]
    else:
        lines += ["", "no endpoint has negative slack, with or without the fill"]
    return lines


def check_results(results):
    misses = sorted(f"{mode} {corner} {kind} {name}: {count}"
                    for (mode, corner, which), result in results.items() if which == "after"
                    for (kind, name), count in result[3].items() if count)
    if misses:
        fail("endpoints below zero with the fill: " + "; ".join(misses))


# sign-off's parasitics before, the extraction that saw the fill after
def time_extracted(arguments):
    if arguments.spef_dir is None or arguments.timing_script is None or arguments.netlist is None:
        fail("timing the extraction with the fill needs --spef-dir, --timing-script and --netlist")
    spefs = {corner: arguments.spef_dir / f"{corner}.spef" for corner in SPEF_CORNERS}
    inputs = [arguments.extracted, arguments.netlist, arguments.timing_script] + list(spefs.values())
    if arguments.extracted_plain is not None:
        inputs.append(arguments.extracted_plain)
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        fail(f"missing input: {', '.join(missing)}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "spef").mkdir(exist_ok=True)
    (arguments.out / "timing").mkdir(exist_ok=True)
    for path in inputs[:2] + inputs[3:]:
        print(f"input {path} sha256 {sha256(path)}", flush=True)
    with open(arguments.netlist) as stream:
        match = re.search(r"^module\s+(\S+)", stream.read(), re.MULTILINE)
    if match is None:
        fail(f"{arguments.netlist}: no module")
    arguments.top = match.group(1)

    units = {"slow_1p08V_125C": "1.12", "typ_1p20V_25C": "1", "fast_1p32V_m40C": "0.88"}
    for corner, unit in units.items():
        scale_spef(arguments.extracted, arguments.out / "spef" / f"{corner}.spef", unit)

    # capacitance totals at the nominal corner
    signoff = spef_totals(spefs["typ_1p20V_25C"])
    filled = spef_totals(arguments.extracted)
    lines = ["sign-off's parasitics before, the extraction with the fill grounded after; capacitance at the nominal "
             "corner, times 1.12 at slow and 0.88 at fast"]
    lines.append(f"sign-off's extraction {sum(signoff.values()):.3f} pF on {len(signoff)} nets, "
                 f"the extraction with the fill {sum(filled.values()):.3f} pF on {len(filled)} nets")
    largest = []
    if arguments.extracted_plain is not None:
        plain_totals = spef_totals(arguments.extracted_plain)
        common = set(plain_totals) & set(filled)
        added = sum(filled[net] - plain_totals[net] for net in common)
        base = sum(plain_totals[net] for net in common)
        lines.append(f"the same extraction without the fill {sum(plain_totals.values()):.3f} pF; the fill adds "
                     f"{added:.3f} pF on the {len(common)} nets of both ({100 * added / base:.2f}%)")
        largest = sorted(((filled[net] - plain_totals[net], net) for net in common), reverse=True)[:10]
        lines += ["", "nets with the most added capacitance",
                  table(["net", "without fill fF", "with fill fF"],
                        [[net, f"{1000 * plain_totals[net]:.2f}", f"{1000 * filled[net]:.2f}"] for _, net in largest])]

    # timing before and after
    modes = arguments.modes.split(",")
    runs = []
    for mode in modes:
        for corner in CORNERS:
            runs.append((mode, corner, "before", spefs[CORNERS[corner]]))
            runs.append((mode, corner, "after", arguments.out / "spef" / f"{CORNERS[corner]}.spef"))
    results = time_runs(arguments, runs)
    for mode in modes:
        for corner in CORNERS:
            unannotated = results[(mode, corner, "after")][2]
            if unannotated:
                fail(f"{mode} {corner}: {unannotated} drivers unannotated in the extraction with the fill")
    lines += slack_lines(results, modes)
    summary = "\n".join(lines) + "\n"
    print("\n" + summary, end="")
    (arguments.out / "summary.txt").write_text(summary)
    if arguments.check:
        check_results(results)
        print("PASS fill coupling: no endpoint of any mode below zero at either corner in the extraction with the fill")
    return 0


# timing of one mode at one corner
def run_timing(arguments, mode, corner, spef, report):
    environment = dict(os.environ, MODE=mode, CORNER=corner, SPEF=str(spef), REPORT=str(report),
                       NETLIST=str(arguments.netlist), SDC_DIR=arguments.sdc_dir, TOP=arguments.top)
    log = report.with_suffix(".log")
    report.unlink(missing_ok=True)
    with open(log, "w") as stream:
        try:
            status = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(arguments.timing_script)],
                                    env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"{mode} {corner}: timer ran past {arguments.timeout} s ({log})"
    if status != 0:
        return f"{mode} {corner}: timer ended with status {status} ({log})"
    return None


def read_report(path):
    if not path.exists():
        fail(f"no timing report {path}")
    worst = {}
    nets = {}
    negative = collections.Counter()
    counted = set()
    unannotated = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "worst" and len(fields) == 6:
            worst[(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "negative" and len(fields) == 4:
            negative[(fields[1], fields[2])] = int(fields[3])
        elif fields[0] == "nets" and len(fields) >= 3:
            nets[(fields[1], fields[2])] = fields[3:]
        elif fields[0] == "endpoints" and len(fields) == 3 and int(fields[2]) > 0:
            counted.add(fields[1])
        elif fields[0] == "run" and len(fields) == 6 and fields[4] == "unannotated":
            unannotated = int(fields[5])
        else:
            fail(f"{path}: line not understood: {line}")
    if counted != {"setup", "hold"} or ("setup", "register") not in worst or ("hold", "register") not in worst:
        fail(f"{path}: no register slack for setup and hold")
    if unannotated is None:
        fail(f"{path}: no count of unannotated drivers")
    return worst, nets, unannotated, negative


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True)
    parser.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--tech-lef", type=pathlib.Path, required=True)
    parser.add_argument("--spef-dir", type=pathlib.Path)
    parser.add_argument("--spef-in", type=pathlib.Path,
                        help="one parasitics file: write it again with the fill's capacitance to --spef-out, and time nothing")
    parser.add_argument("--spef-out", type=pathlib.Path)
    parser.add_argument("--c-unit", help="capacitance unit to write into --spef-out, such as '1.12 PF'")
    parser.add_argument("--stack", type=pathlib.Path, required=True, help="the kit's KLayout 2.5D stack")
    parser.add_argument("--itf", type=pathlib.Path, required=True, help="the kit's ITF stack")
    parser.add_argument("--timing-script", type=pathlib.Path)
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--modes", default="func,bist,scan_shift,scan_capture")
    parser.add_argument("--stages", default=",".join(STAGES))
    parser.add_argument("--places", default=",".join(PLACES), help="fill beside, above or below the wires")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--check", action="store_true",
                        help="fail when any endpoint's slack is below zero with the fill's capacitance")
    parser.add_argument("--extracted", type=pathlib.Path,
                        help="nominal parasitics of an extraction that saw the fill: time these in place of the estimate")
    parser.add_argument("--extracted-plain", type=pathlib.Path,
                        help="nominal parasitics of the same extraction without the fill, for the comparison of totals")
    arguments = parser.parse_args()

    selected = arguments.stages.split(",")
    unknown = [stage for stage in selected if stage not in STAGES]
    if unknown:
        fail(f"no fill stage {', '.join(unknown)}; the stages are {', '.join(STAGES)}")
    places = arguments.places.split(",")
    if not places or set(places) - set(PLACES):
        fail(f"places must be among {', '.join(PLACES)}, not {arguments.places}")
    if arguments.extracted is not None:
        return time_extracted(arguments)
    only_capacitance = arguments.spef_in is not None
    if only_capacitance:
        if arguments.spef_out is None:
            fail("--spef-in needs --spef-out")
        spefs = {}
        inputs = [arguments.gds, arguments.def_path, arguments.tech_lef, arguments.stack, arguments.itf,
                  arguments.spef_in]
    else:
        if arguments.spef_dir is None or arguments.timing_script is None or arguments.netlist is None:
            fail("timing the fill's effect needs --spef-dir, --timing-script and --netlist")
        spefs = {corner: arguments.spef_dir / f"{corner}.spef" for corner in SPEF_CORNERS}
        inputs = [arguments.gds, arguments.def_path, arguments.netlist, arguments.tech_lef, arguments.stack,
                  arguments.itf, arguments.timing_script] + list(spefs.values())
    missing = [str(path) for path in inputs if path is None or not path.is_file()]
    if missing:
        fail(f"missing input: {', '.join(missing)}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "spef").mkdir(exist_ok=True)
    (arguments.out / "timing").mkdir(exist_ok=True)
    for path in [arguments.gds, arguments.def_path] + ([arguments.spef_in] if only_capacitance else
                                                        [arguments.netlist] + list(spefs.values())):
        print(f"input {path} sha256 {sha256(path)}", flush=True)

    # geometry
    levels, permittivity = read_stack(arguments.stack, arguments.itf)
    print("stack (um): " + ", ".join(f"{layer} {levels[layer][0]:.3f} + {levels[layer][1]:.3f}" for layer in STACK)
          + f"; permittivity {permittivity}", flush=True)
    start = time.time()
    top_name, wires, nets = read_wires(arguments.def_path, arguments.tech_lef)
    arguments.top = top_name
    print(f"read {arguments.def_path}: {len(nets)} routed nets in {time.time() - start:.0f} s", flush=True)
    fill, edges, counts = read_fill(arguments.gds, top_name, selected)
    for layer in FILL_LAYERS:
        shapes = ", ".join(f"{counts[(layer, stage)]} at {stage} um" for stage in STAGES if counts[(layer, stage)])
        print(f"fill on {layer}: {shapes or 'none'}", flush=True)
    added, by_layer_stage, by_kind = added_capacitance(wires, fill, edges, levels, permittivity, selected, places, arguments.jobs)

    per_net = collections.defaultdict(float)
    for (net, _, _, _), value in added.items():
        per_net[net] += value
    with open(arguments.out / "nets.tsv", "w") as stream:
        stream.write("net\tlayer\tstage_um\tfill\tadded_ff\n")
        for (net, layer, stage, kind), value in sorted(added.items()):
            stream.write(f"{net}\t{layer}\t{stage}\t{kind}\t{value:.5f}\n")

    # parasitics with the fill, in pF
    extra = {net: value / 1000 for net, value in per_net.items()}
    if only_capacitance:
        extracted = write_spef(arguments.spef_in, arguments.spef_out, extra, arguments.c_unit)
        total = sum(per_net.values())
        print(f"added {total / 1000:.3f} pF on {len(per_net)} of {len(nets)} nets, against "
              f"{sum(extracted.values()):.3f} pF extracted; wrote {arguments.spef_out}", flush=True)
        return 0
    for corner, source in spefs.items():
        start = time.time()
        extracted = write_spef(source, arguments.out / "spef" / f"{corner}.spef", extra)
        print(f"wrote {arguments.out / 'spef' / (corner + '.spef')} in {time.time() - start:.0f} s", flush=True)

    # timing before and after
    modes = arguments.modes.split(",")
    runs = []
    for mode in modes:
        for corner in CORNERS:
            runs.append((mode, corner, "before", spefs[CORNERS[corner]]))
            runs.append((mode, corner, "after", arguments.out / "spef" / f"{CORNERS[corner]}.spef"))
    reports = {run[:3]: arguments.out / "timing" / f"{run[0]}.{run[1]}.{run[2]}.rpt" for run in runs}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(run_timing, arguments, mode, corner, spef, reports[(mode, corner, which)])
                   for mode, corner, which, spef in runs]
        errors = [future.result() for future in futures]
    errors = [error for error in errors if error]
    if errors:
        fail("; ".join(errors))
    results = {key: read_report(path) for key, path in reports.items()}

    for mode in modes:
        for corner in CORNERS:
            before, after = results[(mode, corner, "before")][2], results[(mode, corner, "after")][2]
            if before != after:
                fail(f"{mode} {corner}: {after} unannotated drivers with the fill, {before} without")

    # summary
    lines = [f"fill stages {', '.join(selected)} um, {', '.join(places)} the wires; capacitance added at the "
             f"nominal corner, times 1.12 at slow and 0.88 at fast"]
    total = sum(per_net.values())
    total_before = sum(extracted.values())
    lines.append(f"added {total / 1000:.3f} pF on {len(per_net)} of {len(nets)} nets, against {total_before:.3f} pF "
                 f"extracted ({100 * total / 1000 / total_before:.2f}%)")
    rows = [[layer] + [f"{by_layer_stage[(layer, stage)] / 1000:.3f}" for stage in selected]
            + [f"{sum(by_layer_stage[(layer, stage)] for stage in selected) / 1000:.3f}"] for layer in WIRE_LAYERS]
    rows.append(["all"] + [f"{sum(by_layer_stage[(layer, stage)] for layer in WIRE_LAYERS) / 1000:.3f}"
                           for stage in selected] + [f"{total / 1000:.3f}"])
    lines += ["", "added pF by wire layer and fill stage (um)",
              table(["layer"] + selected + ["all"], rows)]
    lines += ["", "added pF by the fill's place",
              table(["fill", "added pF"], [[kind, f"{by_kind[kind] / 1000:.3f}"] for kind in places])]
    largest = sorted(per_net.items(), key=lambda item: -item[1])[:10]
    lines += ["", "nets with the most added capacitance",
              table(["net", "extracted fF", "added fF"],
                    [[net, f"{1000 * extracted[net]:.2f}", f"{value:.2f}"] for net, value in largest])]

    for kind, check in (("setup", "slow"), ("hold", "fast")):
        rows = []
        for mode in modes:
            before = results[(mode, check, "before")][0]
            after = results[(mode, check, "after")][0]
            row = [mode, check]
            for name in CLASSES:
                if (kind, name) in before and (kind, name) in after:
                    row.append(f"{before[(kind, name)]:+.3f} -> {after[(kind, name)]:+.3f}")
                else:
                    row.append("none")
            rows.append(row)
        lines += ["", f"{kind} slack in ns, before -> after", table(["mode", "corner"] + CLASSES, rows)]

    rows = []
    for mode in modes:
        for kind, check in (("setup", "slow"), ("hold", "fast")):
            worst, on_path, _, _ = results[(mode, check, "after")]
            path_nets = sorted(on_path.get((kind, "register"), []), key=lambda net: -per_net.get(plain(net), 0.0))
            listed = ", ".join(f"{net} {1000 * extracted.get(plain(net), 0.0):.1f} + {per_net.get(plain(net), 0.0):.1f}"
                               for net in path_nets[:3])
            rows.append([mode, kind, f"{worst[(kind, 'register')]:+.3f}", listed])
    lines += ["", "nets of the worst register paths with the most added capacitance (extracted + added, fF)",
              table(["mode", "check", "slack", "nets"], rows)]

    rows = []
    for mode in modes:
        for kind, check in (("setup", "slow"), ("hold", "fast")):
            counts = [results[(mode, check, which)][3] for which in ("before", "after")]
            if any(counts[1].values()) or any(counts[0].values()):
                rows.append([mode, kind] + [f"{counts[0][(kind, name)]} -> {counts[1][(kind, name)]}" for name in CLASSES])
    if rows:
        lines += ["", "endpoints with negative slack, before -> after", table(["mode", "check"] + CLASSES, rows)]
    else:
        lines += ["", "no endpoint has negative slack, with or without the fill's capacitance"]
    summary = "\n".join(lines) + "\n"
    print("\n" + summary, end="")
    (arguments.out / "summary.txt").write_text(summary)
    if arguments.check:
        misses = sorted(f"{mode} {corner} {kind} {name}: {count}"
                        for (mode, corner, which), result in results.items() if which == "after"
                        for (kind, name), count in result[3].items() if count)
        if misses:
            fail("endpoints below zero with the fill's capacitance: " + "; ".join(misses))
        print("PASS fill coupling: no endpoint of any mode below zero at either corner with the fill's capacitance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
