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
    """Tokens of a whole file, so that a quoted property may run over several lines."""
    text = "\n".join(line.split("#", 1)[0] for line in open(path))
    return LEF_TOKEN.findall(text)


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


def layer_rules(stream, start, end):
    """TYPE, WIDTH, the least SPACING and the widest row of the spacing table of one LAYER block."""
    rules = {}
    spacings = []
    position = start
    while position < end:
        word = stream[position]
        if word == "TYPE":
            rules["type"] = stream[position + 1]
        elif word == "WIDTH" and "width" not in rules and NUMBER.match(stream[position + 1]):
            rules["width"] = float(stream[position + 1])
        elif word == "SPACING" and NUMBER.match(stream[position + 1]):
            spacings.append(float(stream[position + 1]))
        elif word == "SPACINGTABLE":
            # first entry of each WIDTH row, at the least parallel run length
            statement_end = skip_statement(stream, position)
            rows = [float(stream[at + 2]) for at in range(position, statement_end - 2)
                    if stream[at] == "WIDTH" and NUMBER.match(stream[at + 2])]
            if rows:
                rules["wide_spacing"] = max(rows)
                if not spacings:
                    spacings.append(rows[0])
        position = skip_statement(stream, position)
    if spacings:
        rules["spacing"] = min(spacings)
    return rules


def read_tech(path):
    """Layer names in stack order, each routing layer's width and spacing, and the shapes of each fixed via."""
    stream = lef_tokens(path)
    layers, vias, rules = [], {}, {}
    position = 0
    while position < len(stream):
        token = stream[position]
        if token == "LAYER":
            name = stream[position + 1]
            end = skip_block(stream, position + 2, name)
            layers.append(name)
            rules[name] = layer_rules(stream, position + 2, end - 2)
            position = end
        elif token == "VIA":
            name = stream[position + 1]
            end = skip_block(stream, position + 2, name)
            shapes = defaultdict(list)
            layer = None
            for i in range(position + 2, end):
                if stream[i] == "LAYER":
                    layer = stream[i + 1]
                    shapes[layer]
                elif stream[i] == "RECT" and layer is not None:
                    at = i + 3 if stream[i + 1] == "MASK" else i + 1
                    shapes[layer].append(tuple(float(stream[at + k]) for k in range(4)))
            vias[name] = dict(shapes)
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
    return layers, vias, rules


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

    def shapes(position, owner, spacing=None):
        """LAYER and RECT statements up to END; returns {layer: [rect]} and the position after END.
        A layer's SPACING or DESIGNRULEWIDTH goes into spacing, where given."""
        found = defaultdict(list)
        layer = None
        while stream[position] != "END":
            word = stream[position]
            if word == "LAYER":
                layer = stream[position + 1]
                found[layer]
                end = skip_statement(stream, position)
                words = stream[position + 2:end - 1]
                if words and words[0] == "EXCEPTPGNET":
                    words = words[1:]
                if len(words) == 2 and words[0] in ("SPACING", "DESIGNRULEWIDTH") and spacing is not None:
                    spacing[layer] = (words[0], number(end - 2))
                elif words:
                    raise CheckError(f"{path}: {owner} has 'LAYER {layer} {' '.join(words)}', which this check does "
                                     f"not read")
                position = end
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
                     "obstructions": defaultdict(list), "obs_rules": {}}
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
                    found, position = shapes(position + 1, "OBS", macro["obs_rules"])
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


def read_layout(path, layers, tech_vias, masters, widths=None, metal_near=None):
    """Die, pins and the layers that the wiring, fill and placed masters use.

    With metal_near ({layer: RegionIndex}), the metal shapes of the wiring on
    those layers that touch a region are kept as (net, layer, rect)."""
    layout = {"units": None, "die": None, "pins": {}, "wiring": defaultdict(int), "masters": set(),
              "unknown_masters": set(), "metal": []}
    layer_names = set(layers)
    vias = {}
    rules = {}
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
                    scale = layout["units"]
                    vias = {name: {layer: [tuple(round(value * scale) for value in rect) for rect in rects]
                                   for layer, rects in shapes.items()} for name, shapes in tech_vias.items()}
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise CheckError(f"{path}:{number}: the die is not one rectangle")
                    (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                    layout["die"] = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS", "SLOTS",
                                  "NONDEFAULTRULES"):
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
                vias[statement[1]] = def_via(statement, path, number)
            elif section == "NONDEFAULTRULES":
                rules[statement[1]] = {statement[i + 1]: int(statement[i + 3]) for i in range(len(statement) - 3)
                                       if statement[i] == "LAYER" and statement[i + 2] == "WIDTH"}
            elif section == "PINS":
                pin = read_pin(statement, path, number)
                layout["pins"][pin["name"]] = pin
            else:
                scan_wiring(statement, layer_names, vias, layout["wiring"], path, number)
                if metal_near and section in ("NETS", "SPECIALNETS"):
                    default = {layer: round(width * layout["units"]) for layer, width in (widths or {}).items()}
                    for layer, rect in wiring_shapes(statement, section == "SPECIALNETS", vias, default, rules,
                                                     metal_near, path, number):
                        layout["metal"].append((statement[1], layer, rect))
            statement = []
    if layout["units"] is None or layout["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if section is not None:
        raise CheckError(f"{path}: ends inside {section}")
    return layout


def def_via(tokens, path, number):
    """Shapes of a DEF via, given as rectangles or by a via rule's parameters."""
    shapes = defaultdict(list)
    values = {}
    position = 2
    while tokens[position] != ";":
        if tokens[position] != "+":
            raise CheckError(f"{path}:{number}: via {tokens[1]}: cannot read '{tokens[position]}'")
        word = tokens[position + 1]
        position += 2
        if word == "RECT":
            layer = tokens[position]
            position += 1
            if tokens[position] == "+" and tokens[position + 1] == "MASK":
                position += 3
            x1, y1, x2, y2 = (int(tokens[position + i]) for i in (1, 2, 5, 6))
            shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            position += 8
        elif word == "POLYGON":
            layer = tokens[position]
            position += 1
            xs, ys = [], []
            while tokens[position] == "(":
                xs.append(int(tokens[position + 1]))
                ys.append(int(tokens[position + 2]))
                position += 4
            shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
        else:
            count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                     "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(word)
            if count is None:
                raise CheckError(f"{path}:{number}: via {tokens[1]} has '+ {word}', which this check does not read")
            values[word] = tokens[position:position + count]
            position += count
    if "VIARULE" in values:
        bottom, cut, top = values["LAYERS"]
        cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
        space_x, space_y = (int(value) for value in values["CUTSPACING"])
        rows, columns = (int(value) for value in values.get("ROWCOL", ("1", "1")))
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
        origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ("0", "0")))
        offsets = [int(value) for value in values.get("OFFSET", ("0", "0", "0", "0"))]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, (ex, ey), (dx, dy) in ((bottom, (bottom_x, bottom_y), offsets[:2]),
                                          (top, (top_x, top_y), offsets[2:])):
            shapes[layer].append((round(origin_x + dx - half_x - ex), round(origin_y + dy - half_y - ey),
                                  round(origin_x + dx + half_x + ex), round(origin_y + dy + half_y + ey)))
        shapes[cut].append((round(origin_x - half_x), round(origin_y - half_y),
                            round(origin_x + half_x), round(origin_y + half_y)))
    return dict(shapes)


def wiring_shapes(tokens, special, vias, default_widths, rules, near, path, number):
    """Metal of one net's wiring on the layers of near that touches one of their regions."""
    found = []
    rule = {}
    for position, token in enumerate(tokens[:-1]):
        if token == "NONDEFAULTRULE":
            rule = rules.get(tokens[position + 1], {})
    layer = None
    width = 0
    last = None
    position = 2

    def keep(on, rect):
        if on in near and near[on].touches(rect):
            found.append((on, rect))

    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[position + 1]
            position += 2
            if special:
                width = int(tokens[position])
                position += 1
            else:
                width = rule.get(layer, default_widths.get(layer, 0))
            last = None
        elif token == "(" and layer is not None:
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            if len(values) == 4 and position > 0 and tokens[position - 1] == "RECT":
                if last is not None:
                    x1, y1, x2, y2 = (int(value) for value in values)
                    keep(layer, (last[0] + min(x1, x2), last[1] + min(y1, y2),
                                 last[0] + max(x1, x2), last[1] + max(y1, y2)))
            else:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
                point = (x, y, extension)
                if last is not None and tokens[position - 1] != "VIRTUAL" and layer in near:
                    half = width // 2
                    (ax, ay, ae), (bx, by, be) = sorted((last, point))
                    if ax == bx:
                        keep(layer, (ax - half, ay - ae, ax + half, by + be))
                    elif ay == by:
                        keep(layer, (ax - ae, ay - half, bx + be, ay + half))
                    else:
                        raise CheckError(f"{path}:{number}: net {tokens[1]} has a diagonal wire")
                last = point
            position = end + 1
        elif token in vias and last is not None:
            repeat = (1, 1, 0, 0)
            if position + 7 < len(tokens) and tokens[position + 1] == "DO":
                repeat = tuple(int(tokens[position + i]) for i in (2, 4, 6, 7))
                position += 7
            columns, rows, step_x, step_y = repeat
            for on, rects in vias[token].items():
                if on not in near:
                    continue
                for column in range(columns):
                    for row in range(rows):
                        dx, dy = last[0] + column * step_x, last[1] + row * step_y
                        for x1, y1, x2, y2 in rects:
                            keep(on, (x1 + dx, y1 + dy, x2 + dx, y2 + dy))
            position += 1
        elif token in ("RECT", "POLYGON") and position + 1 < len(tokens) and tokens[position + 1] != "(":
            # a special net's shape on its own layer
            on = tokens[position + 1]
            position += 2
            points = []
            while position < len(tokens) and tokens[position] == "(":
                points.append((int(tokens[position + 1]), int(tokens[position + 2])))
                position += 4
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            keep(on, (min(xs), min(ys), max(xs), max(ys)))
        else:
            position += 1
    return found


class RegionIndex:
    """Rectangles in buckets, to find whether a shape touches one of them."""

    def __init__(self, rects, bucket=10000):
        self.bucket = bucket
        self.cells = defaultdict(list)
        for rect in rects:
            for key in self.keys(rect):
                self.cells[key].append(rect)

    def keys(self, rect):
        x1, y1, x2, y2 = (int(value // self.bucket) for value in rect)
        return ((x, y) for x in range(x1, x2 + 1) for y in range(y1, y2 + 1))

    def touching(self, rect):
        seen = set()
        for key in self.keys(rect):
            for other in self.cells.get(key, ()):
                if other not in seen and touch(rect, other):
                    seen.add(other)
        return seen

    def touches(self, rect):
        return any(touch(rect, other) for key in self.keys(rect) for other in self.cells.get(key, ()))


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


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def closer_than(a, b, distance):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return dx * dx + dy * dy < distance * distance


def area(rects):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)


def merge_spans(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(span) for span in merged]


def subtract(rects, holes):
    """The area of rects outside every hole, as rectangles that do not overlap, by sweeping in x."""
    xs = sorted({x for rect in list(rects) + list(holes) for x in (rect[0], rect[2])})
    result = []
    running = {}
    for left, right in zip(xs, xs[1:]):
        solid = merge_spans((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        cuts = merge_spans((h[1], h[3]) for h in holes if h[0] <= left and h[2] >= right)
        spans = []
        for low, high in solid:
            for cut_low, cut_high in cuts:
                if cut_high <= low or cut_low >= high:
                    continue
                if cut_low > low:
                    spans.append((low, cut_low))
                low = max(low, cut_high)
            if low < high:
                spans.append((low, high))
        following = {span: running.pop(span, left) for span in spans}
        result += [(start, span[0], left, span[1]) for span, start in running.items()]
        running = following
    if xs:
        result += [(start, span[0], xs[-1], span[1]) for span, start in running.items()]
    return sorted(result)


def nearest_edge(rect, width, height):
    distances = (rect[0], width - rect[2], rect[1], height - rect[3])
    return EDGES[distances.index(min(distances))]


def channel(rect, edge, spacing, width, height):
    """From a pin shape to one edge of the outline, as wide as the shape and its spacing on each side."""
    x1, y1, x2, y2 = rect
    if edge == "west":
        box = (0, y1 - spacing, x1, y2 + spacing)
    elif edge == "east":
        box = (x2, y1 - spacing, width, y2 + spacing)
    elif edge == "south":
        box = (x1 - spacing, 0, x2 + spacing, y1)
    else:
        box = (x1 - spacing, y2, x2 + spacing, height)
    return clip(box, width, height)


def clip(rect, width, height):
    return max(rect[0], 0), max(rect[1], 0), min(rect[2], width), min(rect[3], height)


def pin_clearances(pins, spacing, width, height):
    """For each layer, what its OBS must leave open: every pin shape grown by the layer's spacing, and for a shape
    that does not reach the outline, a channel to the nearest edge. Pins are {name: {layer: [grid rect]}}."""
    found = defaultdict(list)
    for name, shapes in sorted(pins.items()):
        for layer, rects in sorted(shapes.items()):
            if layer not in spacing:
                continue
            space = spacing[layer]
            for rect in rects:
                grown = clip((rect[0] - space, rect[1] - space, rect[2] + space, rect[3] + space), width, height)
                found[layer].append((name, rect, grown))
                if not edges_of(rect, width, height):
                    edge = nearest_edge(rect, width, height)
                    found[layer].append((name, rect, channel(rect, edge, space, width, height)))
    return found


def openings(width, height, obstructions):
    """Parts of each layer that its OBS leaves open, as rectangles."""
    return {layer: [(x1, y1, x2, y2) for x1, x2, y1, y2 in uncovered(width, height, obstructions.get(layer, []))]
            for layer in OBSTRUCTED_LAYERS}


def exposed_wiring(opened, metal, clearances, pin_nets, origin):
    """Wiring of the layout that lies in an opening of the OBS and is not the metal of a pin there.

    A wire or via may lie open only where it belongs to the net of a pin on the same layer and stays inside
    that pin's clearance, such as the stub and via that join the pin."""
    found = []
    indexes = {layer: RegionIndex(rects) for layer, rects in opened.items() if rects}
    own = {layer: RegionIndex([box for _, _, box in boxes]) for layer, boxes in clearances.items() if boxes}
    owners = {(layer, box): pin_nets.get(name) for layer, boxes in clearances.items() for name, _, box in boxes}
    x0, y0 = origin
    for net, layer, rect in metal:
        if layer not in indexes:
            continue
        rect = (rect[0] - x0, rect[1] - y0, rect[2] - x0, rect[3] - y0)
        if not any(overlaps(rect, other) for other in indexes[layer].touching(rect)):
            continue
        if layer in own and any(owners[(layer, box)] == net and overlaps(rect, box)
                                for box in own[layer].touching(rect)):
            continue
        found.append((net, layer, rect))
    return found


# checks

def check(abstract, layout, layers, masters_given, spacing, rules):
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
    # Each layer from M1 to M7 must be covered by its OBS rectangles, except
    # around the pin shapes on it: there the OBS keeps the layer's spacing from
    # every shape and leaves a channel open from a shape that does not reach
    # the outline to the nearest edge.
    obstructions = {layer: [grid(rect) for rect in rects] for layer, rects in abstract["obstructions"].items()}
    for layer, rects in obstructions.items():
        for rect in rects:
            if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height:
                faults.append(f"OBS on {layer} reaches outside the die: {rect}")
    pin_grid = {name: {layer: [grid(rect) for rect in rects] for layer, rects in pin["shapes"].items()}
                for name, pin in lef_pins.items()}
    clearances = pin_clearances(pin_grid, spacing, width, height)
    for layer in OBSTRUCTED_LAYERS:
        space = spacing[layer]
        layer_obs = obstructions.get(layer, [])
        gaps = uncovered(width, height, layer_obs + [box for _, _, box in clearances.get(layer, [])])
        if gaps:
            x1, x2, y1, y2 = gaps[0]
            open_area = sum((x2 - x1) * (y2 - y1) for x1, x2, y1, y2 in gaps) / scale ** 2
            faults.append(f"OBS on {layer} leaves {open_area:.3f} um2 of the die open away from the pins, first at "
                          f"x {x1 / scale} to {x2 / scale}, y {y1 / scale} to {y2 / scale}")
        over, near = [], []
        for name in sorted(pin_grid):
            for rect in pin_grid[name].get(layer, []):
                if any(overlaps(obs, rect) for obs in layer_obs):
                    over.append((name, rect))
                elif any(closer_than(obs, rect, space) for obs in layer_obs):
                    near.append((name, rect))
        if over or near:
            name, rect = (over + near)[0]
            faults.append(f"OBS on {layer} overlaps {len(over)} pin shapes and comes within {space / scale} um of "
                          f"{len(near)} more, first {name} at {[value / scale for value in rect]}")
        shut = []
        for name in sorted(pin_grid):
            for rect in pin_grid[name].get(layer, []):
                if edges_of(rect, width, height):
                    continue
                ways = [channel(rect, edge, space, width, height) for edge in EDGES]
                if all(any(overlaps(obs, way) for obs in layer_obs) for way in ways):
                    shut.append((name, rect))
        if shut:
            name, rect = shut[0]
            faults.append(f"OBS on {layer} shuts {len(shut)} pin shapes off from the outline, first {name} at "
                          f"{[value / scale for value in rect]}")
    opened = openings(width, height, obstructions)
    pin_nets = {name: pin.get("net") for name, pin in def_pins.items()}
    for net, layer, rect in exposed_wiring(opened, layout["metal"], clearances, pin_nets, (x0, y0))[:20]:
        faults.append(f"OBS on {layer} leaves wiring of net {net} open at {[value / scale for value in rect]}")
    # A router reads a large OBS as wide metal and keeps the wide spacing from
    # it, which a cut by the least spacing does not leave. The OBS of a cut
    # layer must say that the least spacing holds.
    for layer in OBSTRUCTED_LAYERS:
        if not opened[layer]:
            continue
        given = abstract["obs_rules"].get(layer)
        least = (("SPACING", rules[layer]["spacing"]), ("DESIGNRULEWIDTH", rules[layer]["width"]))
        wide = rules[layer].get("wide_spacing", rules[layer]["spacing"])
        if given is None and wide > rules[layer]["spacing"]:
            faults.append(f"OBS on {layer} is open around the pins but gives no SPACING or DESIGNRULEWIDTH, so a "
                          f"router keeps {wide} um from it, not {rules[layer]['spacing']} um")
        elif given is not None and not any(given[0] == kind and abs(given[1] - value) < 0.5 / scale
                                           for kind, value in least):
            faults.append(f"OBS on {layer} gives {given[0]} {given[1]}, where the cut needs SPACING "
                          f"{rules[layer]['spacing']} or DESIGNRULEWIDTH {rules[layer]['width']}")
    for layer in OBSTRUCTED_LAYERS:
        if opened[layer]:
            notes.append(f"OBS on {layer} leaves {area(opened[layer]) / scale ** 2:.3f} um2 open around "
                         f"{sum(len(shapes.get(layer, [])) for shapes in pin_grid.values())} pin shapes")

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


def grid_spacing(rules, layers, scale, path):
    """Spacing of each layer from M1 to M7 in database units."""
    missing = [layer for layer in OBSTRUCTED_LAYERS if layer not in layers]
    if missing:
        raise CheckError(f"{path}: no layer {missing}")
    for layer in OBSTRUCTED_LAYERS:
        if "spacing" not in rules[layer] or "width" not in rules[layer]:
            raise CheckError(f"{path}: layer {layer} has no WIDTH or SPACING")
    return {layer: round(rules[layer]["spacing"] * scale) for layer in OBSTRUCTED_LAYERS}


def die_origin(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                return min(int(x) for x, _ in points), min(int(y) for _, y in points)
            if line.startswith(("COMPONENTS", "PINS", "NETS")):
                break
    raise CheckError(f"{path}: no DIEAREA before the components")


def read_layout_near(path, layers, tech_vias, rules, masters, opened):
    """The layout, with the metal of its wiring that touches an opening of the OBS."""
    x0, y0 = die_origin(path)
    near = {layer: RegionIndex([(x1 + x0, y1 + y0, x2 + x0, y2 + y0) for x1, y1, x2, y2 in rects])
            for layer, rects in opened.items() if rects}
    widths = {layer: rules[layer]["width"] for layer in OBSTRUCTED_LAYERS}
    return read_layout(path, layers, tech_vias, masters, widths, near)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the block's LEF abstract")
    parser.add_argument("def_file", metavar="def", help="the routed layout")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layer stack and its vias")
    parser.add_argument("--cell-lef", action="append", required=True,
                        help="LEF of the cells and macros that the layout places (repeat)")
    args = parser.parse_args()

    try:
        layers, tech_vias, rules = read_tech(args.tech_lef)
        masters = read_masters(args.cell_lef)
        abstract = read_abstract(args.lef)
        spacing = grid_spacing(rules, layers, abstract["units"], args.tech_lef)
        scale = abstract["units"]
        width, height = (round(value * scale) for value in abstract["size"])
        obstructions = {layer: [tuple(round(value * scale) for value in rect) for rect in rects]
                        for layer, rects in abstract["obstructions"].items()}
        layout = read_layout_near(args.def_file, layers, tech_vias, rules, masters,
                                  openings(width, height, obstructions))
        faults, notes = check(abstract, layout, layers, masters, spacing, rules)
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
