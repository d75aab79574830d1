#!/usr/bin/env python3
"""Hold every routed signal and clock wire of a DEF to the allowed metal layers.

Supply nets are left out. Pad cells and bond pads carry no routing in the DEF,
so a port's pin shape on the bond pad is not counted either.
"""

import argparse
import re
import sys

ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
ONE_ARGUMENT = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "ORIGINAL", "SHIELDNET"}
SUPPLY_USES = {"POWER", "GROUND"}


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0].upper() == "VIA" and len(words) >= 2:
                    name = words[1]
                    vias[name] = set()
                elif words[0].upper() == "LAYER" and name is not None:
                    vias[name].add(words[1].rstrip(";"))
                elif words[0].upper() == "END" and len(words) >= 2 and words[1] == name:
                    name = None
    return vias


def sections(path):
    """Yield (section, statement) for the VIAS, SPECIALNETS and NETS sections."""
    section = None
    statement = []
    with open(path) as deffile:
        for line in deffile:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                if statement:
                    raise ValueError(f"unterminated statement at the end of {section}")
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";" or line.rstrip().endswith(";"):
                yield section, statement
                statement = []


def def_via_layers(statement):
    name = statement[1]
    layers = set()
    if "LAYERS" in statement:
        index = statement.index("LAYERS")
        layers.update(statement[index + 1:index + 4])
    for index, word in enumerate(statement):
        if word == "RECT" or word == "POLYGON":
            layers.add(statement[index + 1])
    return name, layers


def route_layers(statement, routing_layers, vias):
    """Return the net's name, its use and the set of (kind, layer or via) it touches."""
    name = statement[1]
    use = None
    touched = set()
    index = 2
    # connections up to the first option
    while index < len(statement) and statement[index] not in ("+", ";"):
        index += 1
    in_route = False
    expect_layer = False
    while index < len(statement):
        word = statement[index]
        index += 1
        if word == ";":
            break
        if word == "+":
            key = statement[index]
            index += 1
            if key in ("SHAPE", "STYLE", "MASK") and in_route:
                index += 1
                continue
            in_route = False
            if key in ("RECT", "POLYGON"):
                layer = statement[index]
                if layer not in routing_layers:
                    raise ValueError(f"net {name}: {layer} is not a routing layer")
                touched.add(("wire", layer))
                index += 1
                while statement[index] not in ("+", ";"):
                    index += 1
            elif key in ROUTE_STARTS:
                in_route = True
                expect_layer = True
            elif key in ONE_ARGUMENT:
                if key == "USE":
                    use = statement[index]
                index += 1
            elif key == "PROPERTY":
                index += 2
            else:
                raise ValueError(f"net {name}: option + {key} not understood")
            continue
        if not in_route:
            raise ValueError(f"net {name}: word {word} outside a route")
        if word == "NEW":
            expect_layer = True
            continue
        if expect_layer:
            if word not in routing_layers:
                raise ValueError(f"net {name}: {word} is not a routing layer")
            touched.add(("wire", word))
            expect_layer = False
            # special wiring gives a width after the layer
            if re.fullmatch(r"-?\d+", statement[index]):
                index += 1
            continue
        if word == "(":
            while statement[index] != ")":
                index += 1
            index += 1
            continue
        if word == "RECT":
            index += 1
            while statement[index] != ")":
                index += 1
            index += 1
            continue
        if word in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
            index += 1
            continue
        if word in ("TAPER", "VIRTUAL"):
            continue
        if word in vias:
            touched.add(("via", word))
            continue
        raise ValueError(f"net {name}: word {word} not understood")
    return name, use, touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF with the fixed vias")
    parser.add_argument("--layers", required=True, help="allowed routing layers, comma separated")
    parser.add_argument("--all-layers", required=True, help="every routing layer of the kit, comma separated")
    args = parser.parse_args()

    allowed = set(args.layers.split(","))
    routing_layers = set(args.all_layers.split(","))
    vias = read_lef_vias(args.lef)
    if not vias:
        print("FAIL routing layers: no via definitions read from the technology LEF")
        return 1

    nets = 0
    offenders = {}
    try:
        for section, statement in sections(args.def_file):
            if section == "VIAS":
                if statement[0] == "-":
                    name, layers = def_via_layers(statement)
                    vias[name] = layers
                continue
            if statement[0] != "-":
                continue
            name, use, touched = route_layers(statement, routing_layers, vias)
            if use in SUPPLY_USES:
                continue
            nets += 1
            for kind, item in touched:
                layers = {item} if kind == "wire" else vias[item] & routing_layers
                outside = layers - allowed
                if outside:
                    offenders.setdefault(name, set()).add(f"{kind} {item}")
    except (ValueError, IndexError, KeyError) as error:
        print(f"FAIL routing layers: {args.def_file} not read: {error}")
        return 1

    if nets == 0:
        print(f"FAIL routing layers: no signal or clock net found in {args.def_file}")
        return 1
    for name in sorted(offenders):
        print(f"  {name}: {', '.join(sorted(offenders[name]))}")
    if offenders:
        print(f"FAIL routing layers: {len(offenders)} of {nets} signal and clock nets leave {args.layers}")
        return 1
    print(f"PASS routing layers: {nets} signal and clock nets, every wire and via on {args.layers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
