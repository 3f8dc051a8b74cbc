#!/usr/bin/env python3
"""Check the block's LEF abstract against the layout's DEF."""

import argparse
import re
import sys
from collections import defaultdict

# the block's routing ends at M7, and M8 and M9 belong to the chip grid
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP_LAYER = "M7"

EDGES = ("west", "east", "south", "north")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class CheckError(Exception):
    pass


# LEF

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


def lef_tokens(path):
    found = []
    for line in open(path):
        found += LEF_TOKEN.findall(line.split("#", 1)[0])
    return found


def skip_statement(stream, position):
    while stream[position] != ";":
        position += 1
    return position + 1


def skip_block(stream, position, name):
    """From just after 'KEYWORD name', to just after 'END name'."""
    while position < len(stream) - 1:
        if stream[position] == "END" and stream[position + 1] == name:
            return position + 2
        position += 1
    raise CheckError(f"block {name} has no END")


def read_tech(path):
    """Layer names in stack order, and the layers of each fixed via."""
    stream = lef_tokens(path)
    layers, vias = [], {}
    position = 0
    while position < len(stream):
        token = stream[position]
        if token == "LAYER":
            layers.append(stream[position + 1])
            position = skip_block(stream, position + 2, stream[position + 1])
        elif token == "VIA":
            name = stream[position + 1]
            end = skip_block(stream, position + 2, name)
            vias[name] = {stream[i + 1] for i in range(position + 2, end) if stream[i] == "LAYER"}
            position = end
        elif token in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
            position = skip_block(stream, position + 2, stream[position + 1])
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            position = skip_block(stream, position + 1, token)
        elif token == "END" and stream[position + 1] == "LIBRARY":
            break
        else:
            position = skip_statement(stream, position)
    if not layers:
        raise CheckError(f"{path}: no layers")
    return layers, vias


def read_masters(paths):
    """The layers on which each master of the cell and macro LEFs has a pin or obstruction."""
    masters = {}
    for path in paths:
        stream = lef_tokens(path)
        position = 0
        while position < len(stream):
            word = stream[position]
            if word == "MACRO":
                name = stream[position + 1]
                end = skip_block(stream, position + 2, name)
                masters[name] = {stream[i + 1] for i in range(position + 2, end) if stream[i] == "LAYER"}
                position = end
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                position = skip_block(stream, position + 1, word)
            elif word == "SITE":
                position = skip_block(stream, position + 2, stream[position + 1])
            elif word == "END" and stream[position + 1] == "LIBRARY":
                break
            else:
                position = skip_statement(stream, position)
    return masters


def read_abstract(path):
    stream = lef_tokens(path)
    units = None
    macros = []
    position = 0

    def number(at):
        if not NUMBER.match(stream[at]):
            raise CheckError(f"{path}: expected a number, found '{stream[at]}'")
        return float(stream[at])

    def shapes(position, owner):
        """LAYER and RECT statements up to END; returns {layer: [rect]} and the position after END."""
        found = defaultdict(list)
        layer = None
        while stream[position] != "END":
            word = stream[position]
            if word == "LAYER":
                layer = stream[position + 1]
                found[layer]
                position = skip_statement(stream, position)
            elif word == "RECT":
                at = position + 1
                if stream[at] == "MASK":
                    at += 2
                if layer is None:
                    raise CheckError(f"{path}: {owner} has a RECT before any LAYER")
                found[layer].append(tuple(number(at + i) for i in range(4)))
                if stream[at + 4] != ";":
                    raise CheckError(f"{path}: {owner} has a RECT that is not four numbers")
                position = at + 5
            else:
                raise CheckError(f"{path}: {owner} has '{word}', which this check does not read")
        return found, position + 1

    while position < len(stream):
        word = stream[position]
        if word == "UNITS":
            end = skip_block(stream, position + 1, "UNITS")
            for at in range(position, end):
                if stream[at] == "DATABASE" and stream[at + 1] == "MICRONS":
                    units = int(number(at + 2))
            position = end
        elif word == "MACRO":
            name = stream[position + 1]
            macro = {"name": name, "size": None, "origin": (0.0, 0.0), "class": None, "pins": {},
                     "obstructions": defaultdict(list)}
            position += 2
            while not (stream[position] == "END" and stream[position + 1] == name):
                word = stream[position]
                if word == "SIZE":
                    if stream[position + 2] != "BY":
                        raise CheckError(f"{path}: cannot read the SIZE of {name}")
                    macro["size"] = (number(position + 1), number(position + 3))
                    position = skip_statement(stream, position)
                elif word == "ORIGIN":
                    macro["origin"] = (number(position + 1), number(position + 2))
                    position = skip_statement(stream, position)
                elif word == "CLASS":
                    macro["class"] = stream[position + 1]
                    position = skip_statement(stream, position)
                elif word in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
                    position = skip_statement(stream, position)
                elif word == "PIN":
                    pin_name = stream[position + 1]
                    pin = {"direction": None, "use": "SIGNAL", "shapes": defaultdict(list)}
                    position += 2
                    while not (stream[position] == "END" and stream[position + 1] == pin_name):
                        word = stream[position]
                        if word == "DIRECTION":
                            pin["direction"] = stream[position + 1]
                            position = skip_statement(stream, position)
                        elif word == "USE":
                            pin["use"] = stream[position + 1]
                            position = skip_statement(stream, position)
                        elif word == "PORT":
                            found, position = shapes(position + 1, f"pin {pin_name}")
                            for layer, rects in found.items():
                                pin["shapes"][layer] += rects
                        elif word.startswith("ANTENNA") or word in ("SHAPE", "MUSTJOIN", "PROPERTY",
                                                                       "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                                                                       "NETEXPR", "TAPERRULE"):
                            position = skip_statement(stream, position)
                        else:
                            raise CheckError(f"{path}: pin {pin_name} has '{word}', which this check does not read")
                    if pin_name in macro["pins"]:
                        raise CheckError(f"{path}: pin {pin_name} appears twice")
                    macro["pins"][pin_name] = pin
                    position += 2
                elif word == "OBS":
                    found, position = shapes(position + 1, "OBS")
                    for layer, rects in found.items():
                        macro["obstructions"][layer] += rects
                else:
                    raise CheckError(f"{path}: macro {name} has '{word}', which this check does not read")
            macros.append(macro)
            position += 2
        elif word == "END" and stream[position + 1] == "LIBRARY":
            break
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            position = skip_statement(stream, position)
        else:
            raise CheckError(f"{path}: '{word}' at the top level, which this check does not read")
    if len(macros) != 1:
        raise CheckError(f"{path}: {len(macros)} macros, expected one")
    macro = macros[0]
    if macro["size"] is None:
        raise CheckError(f"{path}: macro {macro['name']} has no SIZE")
    macro["units"] = units or 1000
    return macro


# DEF

DEF_TOKEN = re.compile(r'"[^"]*"|[()]|;|[^\s();]+')
WIRING_KEYWORDS = {
    "+", "*", "ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "SHAPE", "STRIPE", "RING", "PADRING", "BLOCKRING",
    "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE", "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL", "USE",
    "SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET", "SOURCE", "DIST", "NETLIST", "TEST",
    "TIMING", "USER", "STYLE", "MASK", "RECT", "VIRTUAL", "POLYGON", "TAPER", "VIA", "DO", "BY", "STEP", "WEIGHT",
    "ESTCAP", "FIXEDBUMP", "FREQUENCY", "VOLTAGE", "SYNTHESIZED", "MUSTJOIN", "PATTERN", "BALANCED", "STEINER",
    "TRUNK", "WIREDLOGIC", "LAYER", "OPC",
} | set(ORIENTATIONS)
WIRING_NAMED = {"NONDEFAULTRULE": 1, "TAPERRULE": 1, "SHIELD": 1, "SHIELDNET": 1, "ORIGINAL": 1, "PROPERTY": 2}


def read_layout(path, layers, tech_vias, masters):
    """Die, pins and the layers that the wiring, fill and placed masters use."""
    layout = {"units": None, "die": None, "pins": {}, "wiring": defaultdict(int), "masters": set(),
              "unknown_masters": set()}
    layer_names = set(layers)
    vias = dict(tech_vias)
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise CheckError(f"{path}:{number}: the die is not one rectangle")
                    (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                    layout["die"] = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS", "SLOTS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise CheckError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    master = words[2]
                    layout["masters"].add(master)
                    if masters is not None and master not in masters:
                        layout["unknown_masters"].add(master)
                continue
            statement += DEF_TOKEN.findall(line)
            if statement[-1] != ";":
                continue
            if section == "VIAS":
                name = statement[1]
                vias[name] = {statement[i + 1] for i in range(len(statement) - 1)
                              if statement[i] in ("RECT", "POLYGON")}
                if "LAYERS" in statement:
                    at = statement.index("LAYERS")
                    vias[name] |= set(statement[at + 1:at + 4])
            elif section == "PINS":
                pin = read_pin(statement, path, number)
                layout["pins"][pin["name"]] = pin
            else:
                scan_wiring(statement, layer_names, vias, layout["wiring"], path, number)
            statement = []
    if layout["units"] is None or layout["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if section is not None:
        raise CheckError(f"{path}: ends inside {section}")
    return layout


def read_pin(tokens, path, number):
    if tokens[0] != "-":
        raise CheckError(f"{path}:{number}: a pin statement does not begin with '-'")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    position = 2

    def point(at):
        if tokens[at] != "(" or tokens[at + 3] != ")":
            raise CheckError(f"{path}:{number}: pin {pin['name']} has a point that is not ( x y )")
        return int(tokens[at + 1]), int(tokens[at + 2])

    while tokens[position] != ";":
        if tokens[position] != "+":
            raise CheckError(f"{path}:{number}: pin {pin['name']}: cannot read '{tokens[position]}'")
        word = tokens[position + 1]
        position += 2
        if word in ("NET", "USE", "DIRECTION"):
            if word != "NET":
                pin[word.lower()] = tokens[position]
            position += 1
        elif word == "SPECIAL":
            pass
        elif word == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif word == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[position]
            position += 1
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            (x1, y1), (x2, y2) = point(position), point(position + 4)
            port["shapes"].append((layer, x1, y1, x2, y2))
            position += 8
        elif word in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise CheckError(f"{path}:{number}: pin {pin['name']} is placed before it has a shape")
            port["place"] = (point(position), tokens[position + 4])
            position += 5
        else:
            raise CheckError(f"{path}:{number}: pin {pin['name']} has '+ {word}', which this check does not read")
    for port in pin["ports"]:
        if port["place"] is None:
            raise CheckError(f"{path}:{number}: pin {pin['name']} has a port that is not placed")
        (px, py), orientation = port["place"]
        if orientation not in ORIENTATIONS:
            raise CheckError(f"{path}:{number}: pin {pin['name']} has orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        placed = []
        for layer, x1, y1, x2, y2 in port["shapes"]:
            a, b = turn(x1, y1), turn(x2, y2)
            placed.append((layer, px + min(a[0], b[0]), py + min(a[1], b[1]), px + max(a[0], b[0]),
                           py + max(a[1], b[1])))
        port["shapes"] = placed
    return pin


def scan_wiring(tokens, layer_names, vias, used, path, number):
    """Count each layer that a net's wires and vias touch; any word not understood is an error."""
    depth = 0
    skip = 0
    after_dash = False
    for token in tokens:
        if token == "(":
            depth += 1
            continue
        if token == ")":
            depth -= 1
            continue
        if depth:
            continue
        if skip:
            skip -= 1
            continue
        if token == "-":
            after_dash = True
            continue
        if after_dash:
            after_dash = False
            continue
        if token == ";":
            continue
        if token in layer_names:
            used[token] += 1
        elif token in vias:
            for layer in vias[token]:
                used[layer] += 1
        elif token in WIRING_NAMED:
            skip = WIRING_NAMED[token]
        elif token in WIRING_KEYWORDS or NUMBER.match(token):
            continue
        else:
            raise CheckError(f"{path}:{number}: cannot read '{token}' in the wiring")
    if depth:
        raise CheckError(f"{path}:{number}: unbalanced parentheses in the wiring")


# geometry

def edges_of(rect, width, height):
    x1, y1, x2, y2 = rect
    return {edge for edge, touches in zip(EDGES, (x1 <= 0, x2 >= width, y1 <= 0, y2 >= height)) if touches}


def uncovered(width, height, rects):
    """Parts of the die that no rectangle covers, as (x1, x2, y1, y2) strips, by sweeping in x."""
    xs = sorted({0, width} | {min(max(x, 0), width) for r in rects for x in (r[0], r[2])})
    gaps = []
    for left, right in zip(xs, xs[1:]):
        if right <= left:
            continue
        spans = sorted((max(r[1], 0), min(r[3], height)) for r in rects if r[0] <= left and r[2] >= right)
        reach = 0
        for low, high in spans:
            if low > reach:
                gaps.append((left, right, reach, low))
            reach = max(reach, high)
        if reach < height:
            gaps.append((left, right, reach, height))
    return gaps


# checks

def check(abstract, layout, layers, masters_given):
    faults = []
    notes = []
    scale = abstract["units"]
    if layout["units"] != scale:
        faults.append(f"DEF has {layout['units']} units a micron and the LEF {scale}")

    def grid(rect):
        return tuple(round(value * scale) for value in rect)

    # outline
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    size = tuple(round(value * scale) for value in abstract["size"])
    if size != (width, height):
        faults.append(f"LEF SIZE {abstract['size'][0]} x {abstract['size'][1]} is not the die "
                      f"{width / scale} x {height / scale}")
    if abstract["origin"] != (0.0, 0.0):
        faults.append(f"LEF ORIGIN is {abstract['origin']}, not 0 0")
    if abstract["class"] != "BLOCK":
        faults.append(f"LEF CLASS is {abstract['class']}, not BLOCK")

    # pins
    lef_pins = abstract["pins"]
    def_pins = layout["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} of the LEF is not in the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"pin {name} is {def_pin['direction']} in the DEF and {lef_pin['direction']} in the LEF")
        if lef_pin["use"] != def_pin["use"]:
            faults.append(f"pin {name} is used as {def_pin['use']} in the DEF and {lef_pin['use']} in the LEF")
        def_shapes = {(layer, x1 - x0, y1 - y0, x2 - x0, y2 - y0)
                      for port in def_pin["ports"] for layer, x1, y1, x2, y2 in port["shapes"]}
        lef_shapes = {(layer,) + grid(rect) for layer, rects in lef_pin["shapes"].items() for rect in rects}
        def_layers = {shape[0] for shape in def_shapes}
        lef_layers = {shape[0] for shape in lef_shapes}
        if not lef_shapes:
            faults.append(f"pin {name} has no shape in the LEF")
            continue
        if def_layers != lef_layers:
            faults.append(f"pin {name} is on {sorted(def_layers)} in the DEF and {sorted(lef_layers)} in the LEF")
        def_edges = set().union(*(edges_of(shape[1:], width, height) for shape in def_shapes)) if def_shapes else set()
        lef_edges = set().union(*(edges_of(shape[1:], width, height) for shape in lef_shapes))
        if def_edges != lef_edges:
            faults.append(f"pin {name} is on the {'/'.join(sorted(def_edges)) or 'no'} edge in the DEF and the "
                          f"{'/'.join(sorted(lef_edges)) or 'no'} edge in the LEF")
        elif def_shapes != lef_shapes:
            lef_only = sorted(lef_shapes - def_shapes)
            def_only = sorted(def_shapes - lef_shapes)
            first = lef_only[0] if lef_only else def_only[0]
            faults.append(f"pin {name}: {len(lef_only)} LEF shapes are not in the DEF and {len(def_only)} DEF shapes "
                          f"are not in the LEF, first {first[0]} {[value / scale for value in first[1:]]}")
        if lef_pin["use"] == "SIGNAL" and not lef_edges:
            faults.append(f"signal pin {name} does not reach an edge of the die")
        for shape in lef_shapes:
            if shape[1] < 0 or shape[2] < 0 or shape[3] > width or shape[4] > height:
                faults.append(f"pin {name} has a shape outside the die: {shape}")

    # obstructions
    # Each layer from M1 to M7 counts as covered where every point of the die
    # lies under one of its OBS rectangles or under a pin shape on it.
    obstructions = {layer: [grid(rect) for rect in rects] for layer, rects in abstract["obstructions"].items()}
    for layer, rects in obstructions.items():
        for rect in rects:
            if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height:
                faults.append(f"OBS on {layer} reaches outside the die: {rect}")
    for layer in OBSTRUCTED_LAYERS:
        pin_rects = [grid(rect) for pin in lef_pins.values() for rect in pin["shapes"].get(layer, [])]
        gaps = uncovered(width, height, obstructions.get(layer, []) + pin_rects)
        if gaps:
            area = sum((x2 - x1) * (y2 - y1) for x1, x2, y1, y2 in gaps) / scale ** 2
            x1, x2, y1, y2 = gaps[0]
            faults.append(f"OBS on {layer} leaves {area:.3f} um2 of the die open, first at x {x1 / scale} to "
                          f"{x2 / scale}, y {y1 / scale} to {y2 / scale}")
        covered_pins = sum(1 for rect in pin_rects for obs in obstructions.get(layer, [])
                           if obs[0] <= rect[0] and obs[1] <= rect[1] and obs[2] >= rect[2] and obs[3] >= rect[3])
        if covered_pins:
            notes.append(f"OBS on {layer} also lies over {covered_pins} pin shapes")

    # nothing above the top layer
    above = layers[layers.index(TOP_LAYER) + 1:]
    for name, pin in sorted(lef_pins.items()):
        for layer in sorted(set(pin["shapes"]) & set(above)):
            faults.append(f"pin {name} has a shape on {layer} in the LEF")
    for layer in sorted(set(obstructions) & set(above)):
        faults.append(f"the LEF has an OBS on {layer}")
    for layer in sorted(set(layout["wiring"]) & set(above)):
        faults.append(f"the DEF has {layout['wiring'][layer]} wires or vias on {layer}")
    for name, pin in sorted(def_pins.items()):
        for port in pin["ports"]:
            for layer in sorted({shape[0] for shape in port["shapes"]} & set(above)):
                faults.append(f"pin {name} has a shape on {layer} in the DEF")
    if masters_given is not None:
        for master in sorted(layout["unknown_masters"]):
            faults.append(f"master {master} of the DEF is in none of the cell LEFs")
        for master in sorted(layout["masters"] - layout["unknown_masters"]):
            for layer in sorted(masters_given[master] & set(above)):
                faults.append(f"master {master} has a shape on {layer}")
    unknown = set(layout["wiring"]) - set(layers)
    if unknown:
        faults.append(f"the DEF wires layers that the technology LEF lacks: {sorted(unknown)}")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the block's LEF abstract")
    parser.add_argument("def_file", metavar="def", help="the routed layout")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layer stack and its vias")
    parser.add_argument("--cell-lef", action="append", required=True,
                        help="LEF of the cells and macros that the layout places (repeat)")
    args = parser.parse_args()

    try:
        layers, tech_vias = read_tech(args.tech_lef)
        missing = [layer for layer in OBSTRUCTED_LAYERS if layer not in layers]
        if missing:
            raise CheckError(f"{args.tech_lef}: no layer {missing}")
        masters = read_masters(args.cell_lef)
        abstract = read_abstract(args.lef)
        layout = read_layout(args.def_file, layers, tech_vias, masters)
        faults, notes = check(abstract, layout, layers, masters)
    except (CheckError, OSError, IndexError, ValueError) as error:
        print(f"BROKEN {error}")
        print("LEF check: could not run")
        return 1

    signal = sum(1 for pin in abstract["pins"].values() if pin["use"] == "SIGNAL")
    print(f"LEF {args.lef}: {abstract['size'][0]} x {abstract['size'][1]} um, {len(abstract['pins'])} pins "
          f"({signal} signal), OBS on {', '.join(sorted(abstract['obstructions']))}")
    print(f"DEF {args.def_file}: {len(layout['pins'])} pins, {len(layout['masters'])} masters placed, "
          f"wiring on {', '.join(sorted(layout['wiring'], key=layers.index))}")
    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"LEF check: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
