#!/usr/bin/env python3

import argparse
import collections
import math
import os
import re
import sys

Component = collections.namedtuple("Component", "name master x y orient")
Master = collections.namedtuple("Master", "name kind width height pins")


def read_settings(path):
    text = re.sub(r"\\\n", " ", open(path).read())
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match[1]] = match[2]
    return settings


def read_lefs(paths):
    masters = {}
    layers = {}
    grid = None
    for path in paths:
        text = open(path).read()
        found = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text)
        if found:
            grid = float(found[1])
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            pitch = re.search(r"PITCH\s+([\d.]+)", body)
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M) or re.search(r"SPACINGTABLE.*?WIDTH\s+0\.0+\s+([\d.]+)", body, re.S)
            kind = re.search(r"TYPE\s+(\w+)", body)
            layers.setdefault(name, {
                "type": kind[1] if kind else "",
                "pitch": float(pitch[1]) if pitch else 0.0,
                "spacing": float(spacing[1]) if spacing else 0.0,
            })
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            pins = {pin: (re.search(r"DIRECTION\s+(\w+)", pin_body) or [None, "INPUT"])[1]
                    for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S)}
            masters[name] = Master(name, kind[1] if kind else "", float(size[1]), float(size[2]), pins)
    return masters, layers, grid


def sections(text):
    return {name: body for name, body in re.findall(r"^(\w+)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S)}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [(site, int(x), int(y), int(count), int(step))
            for site, x, y, count, step in re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
    parts = sections(text)
    components = {}
    for entry in parts.get("COMPONENTS", "").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if found:
            name = unescape(found[1])
            components[name] = Component(name, found[2], int(found[3]), int(found[4]), found[5])
    pins = {}
    for entry in parts.get("PINS", "").split(";"):
        found = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            pins[unescape(found[1])] = (int(found[2]), int(found[3]))
    nets = {}
    net_layers = collections.Counter()
    for entry in re.split(r"^\s*-\s+", parts.get("NETS", ""), flags=re.M)[1:]:
        name = unescape(entry.split(None, 1)[0])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            net_layers[layer] += 1
    special = collections.defaultdict(list)
    for entry in re.split(r"^\s*-\s+", parts.get("SPECIALNETS", ""), flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", entry):
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            if len(coordinates) == 2:
                (x0, y0), (x1, y1) = coordinates
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                special[layer].append((name, int(x0), int(y0), int(x1), int(y1), int(width)))
    return units, die, rows, components, pins, nets, net_layers, special


def box(component, master, units):
    width, height = master.width * units, master.height * units
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + round(width), component.y + round(height)


class Checker:
    def __init__(self, prefix=""):
        self.failures = 0
        self.prefix = prefix

    def item(self, name, passed, message):
        if not name.startswith(self.prefix):
            return
        print(f"{'PASS' if passed else 'FAIL'} {name}: {message}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan", required=True, help="the floorplan stage's sizing report")
    parser.add_argument("--pads", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--only", default="", help="judge only the items whose names start so, such as scan/ "
                        "on the routed DEF, where the floorplan's figures no longer hold")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    if not arguments.lef and not os.environ.get("TECH_LEF"):
        print("FAIL views: no LEF given (--lef, or TECH_LEF and CELL_LEFS from the Makefile)")
        return 1
    lefs = arguments.lef or [os.environ["TECH_LEF"]] + os.environ.get("CELL_LEFS", "").split()
    masters, layers, grid = read_lefs(lefs)
    units, die, rows, components, pins, nets, net_layers, special = read_def(arguments.def_path)
    report = dict(line.split()[:2] for line in open(arguments.floorplan) if line.strip() and not line.startswith("macro "))
    check = Checker(arguments.only)

    def micron(value):
        return value / units

    unknown = sorted({component.master for component in components.values() if component.master not in masters})
    if unknown:
        check.item("views", False, f"no LEF for {', '.join(unknown[:5])}")
        return 1

    # die and core
    core_rows = [row for row in rows if row[0] == settings["PLACE_SITE"]]
    if not core_rows:
        check.item("core", False, "the DEF has no rows")
        return 1
    site_width = min(row[4] for row in core_rows)
    row_height = min(abs(a[2] - b[2]) for a, b in zip(core_rows, core_rows[1:]) if a[2] != b[2])
    core = (min(row[1] for row in core_rows), min(row[2] for row in core_rows),
            max(row[1] + row[3] * row[4] for row in core_rows), max(row[2] for row in core_rows) + row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    check.item("die/square", die_width == die_height, f"die {micron(die_width):.2f} by {micron(die_height):.2f} um")
    check.item("core/square", abs(core_width - core_height) < site_width,
               f"core {micron(core_width):.2f} by {micron(core_height):.2f} um, within one site of square")
    # the floorplan rounds the margin up to the 30.24 um grid of sites and rows
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    nominal = float(settings["CORE_MARGIN"]) * units
    check.item("core/margin", all(nominal <= margin < nominal + 31 * units for margin in margins),
               "core {:.2f}, {:.2f}, {:.2f} and {:.2f} um inside the die (west, south, east, north), at least {} um".format(
                   *[micron(margin) for margin in margins], settings["CORE_MARGIN"]))
    check.item("core/report", abs(float(report["core_side_um"]) * units - core_height) < row_height,
               f"core side {report['core_side_um']} um in the floorplan report")

    # utilization
    target = float(settings["CORE_UTILIZATION"])
    start = float(report["start_utilization"])
    macro_area = sum(masters[c.master].width * masters[c.master].height for c in components.values() if masters[c.master].kind == "BLOCK")
    check.item("utilization/start", abs(start - target) <= 0.005,
               f"{100 * start:.2f}% of the core at the first placement (macros and scan netlist), target {100 * target:.0f}%")
    check.item("utilization/macros", abs(macro_area - float(report["macro_area_um2"])) < 1.0,
               f"macro area {macro_area:.1f} um2 in the DEF, {report['macro_area_um2']} in the report")
    cell_area = sum(masters[c.master].width * masters[c.master].height for c in components.values() if masters[c.master].kind.startswith("CORE"))
    placed = (cell_area + macro_area) / (micron(core_width) * micron(core_height))
    ceiling = float(settings["PLACE_UTILIZATION_MAX"])
    check.item("utilization/placed", placed <= ceiling, f"{100 * placed:.2f}% after placement, at most {100 * ceiling:.0f}%")

    # macros: orientation, place and grid
    macros = {name: c for name, c in components.items() if masters[c.master].kind == "BLOCK"}
    hitbufs = {int(re.search(r"g_chip\[(\d+)\]\.u_hitbuf\.", name)[1]): c for name, c in macros.items() if re.search(r"g_chip\[\d+\]\.u_hitbuf\.", name)}
    named = {role: [c for name, c in macros.items() if f".{role}." in name] for role in ("u_outbuf", "u_strip_bank", "u_pixel_bank")}
    check.item("macros/count", len(hitbufs) == 8 and all(len(found) == 1 for found in named.values()) and len(macros) == 11,
               f"{len(macros)} macros: {len(hitbufs)} hit-map buffers, " + ", ".join(f"{len(found)} {role[2:]}" for role, found in named.items()))
    grid_units = round((grid or 0.005) * units)
    off_grid = [c.name for c in macros.values() if c.x % grid_units or c.y % grid_units]
    check.item("macros/grid", not off_grid, f"off the manufacturing grid: {off_grid[:3]}" if off_grid else "all on the manufacturing grid")
    wrong = []
    for chip, component in sorted(hitbufs.items()):
        expected = "FS" if chip % 2 == 0 else "N"
        if component.orient != expected:
            wrong.append(f"hit-map buffer {chip} is {component.orient}, not {expected}")
        if component.x != core[0]:
            wrong.append(f"hit-map buffer {chip} is not on the west core edge")
    order = [hitbufs[chip].y for chip in sorted(hitbufs)]
    if order != sorted(order):
        wrong.append("hit-map buffers are not in chip order from south to north")
    if 7 in hitbufs and core[3] - box(hitbufs[7], masters[hitbufs[7].master], units)[3] >= row_height:
        wrong.append("the hit-map column is not on the north core edge")
    for pair in range(4):
        if 2 * pair + 1 in hitbufs:
            lower = box(hitbufs[2 * pair], masters[hitbufs[2 * pair].master], units)
            upper = box(hitbufs[2 * pair + 1], masters[hitbufs[2 * pair + 1].master], units)
            channel = micron(upper[1] - lower[3])
            if abs(channel - float(settings["HITBUF_CHANNEL"])) >= micron(row_height):
                wrong.append(f"channel of pair {pair} is {channel:.2f} um")
    for role, expected in (("u_outbuf", "N"), ("u_pixel_bank", "N"), ("u_strip_bank", "FS")):
        for component in named[role]:
            if component.orient != expected:
                wrong.append(f"{role[2:]} is {component.orient}, not {expected}")
            if core[2] - box(component, masters[component.master], units)[2] >= site_width:
                wrong.append(f"{role[2:]} is not on the east core edge")
    check.item("macros/orientation", not wrong, "; ".join(wrong) if wrong else "pin edges face their channels, column west and north, output stack east")

    # keep-outs
    halo = float(settings["MACRO_HALO"]) * units
    zones = [box(c, masters[c.master], units) for c in macros.values()]
    zones = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in zones]
    intruders = []
    for component in components.values():
        master = masters[component.master]
        if not master.kind.startswith("CORE"):
            continue
        x0, y0, x1, y1 = box(component, master, units)
        if any(x0 < z[2] and x1 > z[0] and y0 < z[3] and y1 > z[1] for z in zones):
            intruders.append(component.name)
    check.item("keepouts", not intruders, f"{len(intruders)} cells within {settings['MACRO_HALO']} um of a macro, such as {intruders[:3]}"
               if intruders else f"no cell within {settings['MACRO_HALO']} um of a macro")

    # pads and pins
    io_reach = (float(settings["IO_OFFSET"]) + float(settings["IO_LENGTH"]) + float(settings["IO_SITE_WIDTH"])) * units

    def nearest_edge(x0, y0, x1, y1):
        near = {"south": y0 - die[1], "north": die[3] - y1, "west": x0 - die[0], "east": die[2] - x1}
        far = {"south": y1 - die[1], "north": die[3] - y0, "west": x1 - die[0], "east": die[2] - x0}
        side = min(near, key=near.get)
        return side if far[side] <= io_reach else "core"

    pad_rows = [line.rstrip("\n").split("\t") for line in open(arguments.pads)][1:]
    wrong = []
    along = collections.defaultdict(list)
    for side, position, cell, signal, instance, _ in pad_rows:
        component = components.get(instance)
        if component is None:
            wrong.append(f"{instance} missing")
            continue
        if component.master != cell:
            wrong.append(f"{instance} is {component.master}, not {cell}")
        x0, y0, x1, y1 = box(component, masters[component.master], units)
        found = nearest_edge(x0, y0, x1, y1)
        if found != side:
            wrong.append(f"{instance} is on the {found} side, not {side}")
        along[side].append((int(position), (x0 + x1) / 2 if side in ("south", "north") else (y0 + y1) / 2))
        if signal in pins and not re.search(r"IOPad(IO)?V(dd|ss)$", cell):
            pin_side = nearest_edge(*pins[signal], *pins[signal])
            if pin_side != side:
                wrong.append(f"pin {signal} is on the {pin_side} side, not {side}")
    for side, entries in along.items():
        coordinates = [coordinate for _, coordinate in sorted(entries)]
        if coordinates != sorted(coordinates, reverse=side in ("north", "west")):
            wrong.append(f"the {side} pads are out of the list's order")
    check.item("pads", not wrong, "; ".join(wrong[:5]) if wrong else f"{len(pad_rows)} pads on their sides in the list's order")

    # layers
    allowed = [f"Metal{index}" for index in range(1, 6)]
    limits = [settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]]
    routed = sorted(layer for layer in net_layers if layers.get(layer, {}).get("type") == "ROUTING" and layer not in allowed)
    check.item("layers/signals", all(layer in allowed for layer in limits) and not routed,
               f"signals routed on {limits[0]} to {limits[1]}" + (f", wires on {routed}" if routed else ""))
    supply = sorted(layer for layer in special if layers.get(layer, {}).get("type") == "ROUTING" and layer not in ("Metal1", "Metal5", "TopMetal1", "TopMetal2"))
    check.item("layers/supply", not supply and "Metal5" in special,
               "ring and grid on Metal5, TopMetal1 and TopMetal2 with Metal1 rails" + (f", wires on {supply}" if supply else ""))
    pitch = layers["Metal5"]["pitch"] * units
    spacing = layers["Metal5"]["spacing"] * units
    worst = 1.0
    for x0, y0, x1, y1 in (box(c, masters[c.master], units) for c in macros.values()):
        blocked = 0
        for _, wx0, wy0, wx1, wy1, width in special.get("Metal5", []):
            if wy0 != wy1:
                continue
            low, high = wy0 - width / 2 - spacing, wy0 + width / 2 + spacing
            if min(wx0, wx1) < x1 and max(wx0, wx1) > x0 and low < y1 and high > y0:
                blocked += math.ceil((min(high, y1 + spacing) - max(low, y0 - spacing)) / pitch)
        worst = min(worst, 1 - blocked / ((y1 - y0) / pitch))
    check.item("layers/metal5_free", worst >= 0.5, f"at least {100 * worst:.0f}% of the Metal5 tracks over each macro free")

    # scan
    scan_map = dict(zip(*[iter(settings["SCAN_CELL_MAP"].split())] * 2))
    scan_cells = set(scan_map.values())
    drivers = {}
    loads = collections.defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            component = components.get(instance)
            if component is None:
                continue
            if masters[component.master].pins.get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    net_of = {(instance, pin): net for net, connections in nets.items() for instance, pin in connections}
    repeaters = re.compile(r"^sg13g2_(buf|inv)_")

    def reach(net, through):
        # loads of a net, through the given cells, with the number of inversions on the way
        found, todo, seen = set(), [(net, 0)], set()
        while todo:
            current, inversions = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                master = components[instance].master
                if through.match(master):
                    flip = 1 if re.match(r"^sg13g2_inv_", master) else 0
                    todo += [(net_of[(instance, out)], inversions + flip) for out, way in masters[master].pins.items()
                             if way == "OUTPUT" and (instance, out) in net_of]
                else:
                    found.add((instance, pin, inversions % 2))
        return found

    def source(net):
        # the driver of a net behind repeaters, with the number of inversions on the way
        inversions = 0
        while net in drivers:
            instance, pin = drivers[net]
            master = components[instance].master
            if not repeaters.match(master):
                return instance, pin, inversions % 2
            inversions += 1 if master.startswith("sg13g2_inv_") else 0
            net = net_of.get((instance, "A"))
        return None, None, inversions % 2

    by_signal = {row[3]: row[4] for row in pad_rows}
    tck_net = net_of.get((by_signal["tck_i"], "p2c"))
    enable_net = net_of.get((settings["SCAN_ENABLE_PAD"], "p2c"))
    tap_flops = {instance for instance, pin, _ in reach(tck_net, re.compile(r"^sg13g2_(buf|inv|mux2)_")) if pin == "CLK"}
    enabled = {instance for instance, pin, inverted in reach(enable_net, repeaters) if pin == "SCE" and not inverted}
    plain = {c.name for c in components.values() if c.master in scan_map}
    scanned = {c.name for c in components.values() if c.master in scan_cells}
    check.item("scan/flops", plain == (plain & tap_flops) and not (scanned & tap_flops) and bool(scanned),
               f"{len(scanned)} scan flops, {len(plain)} plain flops, all of them in the TAP domain of {len(tap_flops)}"
               if plain <= tap_flops else f"plain flops outside the TAP domain, such as {sorted(plain - tap_flops)[:3]}")
    check.item("scan/enable", scanned <= enabled, f"every scan flop's SCE on the {settings['SCAN_ENABLE_PAD']} tree"
               if scanned <= enabled else f"{len(scanned - enabled)} scan flops not on the scan enable, such as {sorted(scanned - enabled)[:3]}")
    def clock_domain(net):
        # the pad or clock mux behind a clock pin, and the edge that the inverters on the way give it
        inversions = 0
        while net in drivers:
            instance, pin = drivers[net]
            master = components[instance].master
            if master.startswith("sg13g2_inv_"):
                inversions += 1
                net = net_of.get((instance, "A"))
            elif master.startswith("sg13g2_buf_"):
                net = net_of.get((instance, "A"))
            elif master.startswith("sg13g2_slgcp_"):
                net = net_of.get((instance, "CLK"))
            else:
                return instance, "fall" if inversions % 2 else "rise"
        return None, "unclocked"

    count = int(settings["SCAN_CHAINS"])
    exits = {int(found[1]): name for name in components
             if (found := re.search(r"g_scan_out\[(\d+)\]\.u_scan_out_mux\.u_cell$", name))}
    latch = re.compile(r"^sg13g2_dllrq_")
    # a routed chain also passes inverter pairs and delay cells of hold repair
    hop_cells = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[123])_")

    def following(net, chain):
        return [(instance, pin, inverted) for instance, pin, inverted in reach(net, hop_cells)
                if (pin == "SCD" and components[instance].master in scan_cells)
                or (pin == "D" and latch.match(components[instance].master))
                or (pin == "A1" and instance == exits.get(chain))]

    chains, faults, lockups, crossings, seen = [], [], 0, 0, set()
    for chain in range(count):
        entry = f"link_i[{4 * chain}]"
        net, flops, pending, previous = net_of.get((by_signal[entry], "p2c")), [], [], None
        while True:
            found = following(net, chain)
            if len(found) != 1:
                faults.append(f"chain {chain} forks or stops after {flops[-1] if flops else entry} ({len(found)} next elements)")
                break
            instance, pin, inverted = found[0]
            if inverted:
                faults.append(f"chain {chain} is inverted before {instance}")
            if pin == "A1":
                break
            if pin == "D":
                pending.append(instance)
                net = net_of.get((instance, "Q"))
                continue
            domain = clock_domain(net_of.get((instance, "CLK")))
            if previous is not None and domain != previous:
                crossings += 1
                if len(pending) != 1:
                    faults.append(f"chain {chain} changes from {previous} to {domain} before {instance} with {len(pending)} lockup latches")
                else:
                    gate = clock_domain(net_of.get((pending[0], "GATE_N")))
                    # the latch is open while the capturing clock is low, on the launching branch if the edges agree
                    branch = previous[0] if previous[1] == domain[1] else domain[0]
                    reset = source(net_of.get((pending[0], "RESET_B")))
                    if gate != (branch, domain[1]):
                        faults.append(f"lockup {pending[0]} is gated by {gate}, not by {(branch, domain[1])}")
                    if reset[0] is None or not components[reset[0]].master.startswith("sg13g2_tiehi") or reset[2]:
                        faults.append(f"lockup {pending[0]} has RESET_B not tied high")
            elif pending:
                faults.append(f"chain {chain} has a lockup latch {pending[0]} where the clock does not change")
            lockups += len(pending)
            if instance in seen:
                faults.append(f"{instance} is on a chain twice")
                break
            flops.append(instance)
            seen.add(instance)
            pending, previous = [], domain
            net = net_of.get((instance, "Q"))
        if flops and re.search(r"_sync\.stage1_q", flops[-1]):
            faults.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        chains.append(flops)
    lengths = [len(flops) for flops in chains]
    on_chains = {flop for flops in chains for flop in flops}
    balanced = min(lengths) > 0 and max(lengths) - min(lengths) <= 0.01 * max(lengths)
    check.item("scan/chains", len(chains) == count == len(exits) and balanced,
               f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops from link_i[4c] to dout_o[c], within 1% of each other"
               if balanced else f"chain lengths {lengths} are not within 1% of each other")
    check.item("scan/coverage", on_chains == scanned,
               f"each of the {len(scanned)} scan flops on exactly one chain" if on_chains == scanned else
               f"{len(scanned - on_chains)} scan flops on no chain, such as {sorted(scanned - on_chains)[:3]}")
    check.item("scan/lockups", not faults,
               f"{lockups} lockup latches, one at each of the {crossings} changes of clock or edge; no chain ends on a synchronizer"
               if not faults else "; ".join(faults[:5]))

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
