#!/usr/bin/env python3
"""Spare cell figures of a srs_tracker layout for its run record."""

import argparse
import bisect
import fnmatch
import glob
import gzip
import math
import os
import re
import sys
from collections import Counter, defaultdict

from spare_list import (PLATFORM, SpareError, fail_on, find_spares, kind_name, open_text, read_def,
                        read_masters, short_name, signal_inputs, statements)

REGIONS = [
    ("lanes", "lanes", ["u_correlator.g_lane*"]),
    ("taps", "tap rotators", ["u_correlator.g_tap*"]),
    ("update", "loop update", ["u_update.*"]),
    ("sequencer", "sequencer and queue", ["u_sequencer.*", "u_correlator.u_setup.*"]),
    ("gather", "gather", ["u_correlator.u_gather.*"]),
    ("fabric", "fabric registers", ["u_ahb.*"]),
    ("ingress", "ingress", ["u_ingress.*"]),
    ("results", "result stream", ["u_results.*"]),
    ("other", "other", []),
]
REGION_RADIUS = 13.0
SYNTHESIZED_LOGIC = 91386
CELL_CLASSES = [("hold", "hold buffer"), ("rebuffer", "repair buffer"), ("load_slew", "slew buffer"),
                ("input", "input buffer"), ("output", "output buffer"), ("port_", "port cell")]
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload)")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP", "CORE ANTENNACELL", "ENDCAP")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")
GROUP_LINE = re.compile(r"\[INFO FLW-0987\] Spare plan: group (g\d+) (\w+) at "
                        r"\(([-\d.]+), ([-\d.]+)\), logic density ([-\d.]+)")

# spare plan settings of the flow
CONFIG = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "config.mk")
CONFIG_NAMES = ["SPARE_CELL_SUFFIX", "SPARE_EDGE_KEEPOUT", "SPARE_MACRO_HALO", "SPARE_DENSE_UNITS",
                "SPARE_GROUP", "SPARE_LIGHT_GROUP", "SPARE_REGISTER_GROUP"]
GROUP_SETTINGS = [("full", "SPARE_GROUP"), ("light", "SPARE_LIGHT_GROUP"), ("register", "SPARE_REGISTER_GROUP")]
CHANNEL_REGION = "channel_"

# reach of one spare level, and the spacing of light groups
PLAN_REACH = 31.0
LIGHT_REACH = 13.0
COMMON_KINDS = ["INVx2", "NAND2x1", "NOR2x1", "NOR3x1", "AOI21x1", "OAI21x1"]

# Liberty at SS, as the project's path reports read it
LIBERTY_FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBERTY_VTS = ["LVT", "RVT", "SLVT"]
SLEW_POINT = 10.0
WIRE_LAYERS = ("M4", "M5")

# 1.1 ECO cells by function, decomposed onto spare cells
ECO_MAP = {
    "INV": ["INVx2"],
    "NOR2": ["NOR2x1"],
    "NAND2": ["NAND2x1"],
    "OAI21": ["OAI21x1"],
    "OAI22": ["OAI22x1"],
    "SDFH": ["SDFHx1"],
    "AO21": ["AOI21x1", "INVx2"],
    "OA21": ["OAI21x1", "INVx2"],
    "AND2": ["NAND2x1", "INVx2"],
    "OR3": ["NOR3x1", "INVx2"],
    "OR4": ["NOR2x1", "NOR2x1", "NAND2x1"],
    "OR5": ["NOR3x1", "NOR2x1", "NAND2x1"],
    "OA33": ["NOR3x1", "NOR3x1", "NOR2x1"],
    "AO32": ["NAND3x1", "NAND2x1", "NAND2x1"],
}
REPAIR_BUFFER = "BUFx4f"
STATUS_REGISTERS = ["u_ahb.u_core.count_byte*", "u_ahb.u_core.byte_full*"]
# rewiring and removals take no spare
ECO_OTHER_COMMANDS = ("eco_rewire", "eco_remove_cell")
ECO_LINE = re.compile(r"^eco_add_cell\s+\{([^}]*)\}\s+(\S+)\s+\{(.*)\}\s*$")

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CROWDED = 0.8


def table(headers, rows, title=None):
    if not rows:
        raise SpareError("table %r came out empty" % (title or headers[0]))
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    numeric = [all(re.match(r"^[-+]?[\d.]+%?$|^-$", row[i]) for row in cells[1:]) for i in range(len(headers))]
    lines = []
    if title:
        lines.append(title)
    for number, row in enumerate(cells):
        text = [value.rjust(width) if right else value.ljust(width)
                for value, width, right in zip(row, widths, numeric)]
        lines.append("  ".join(text).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def region_of(name):
    for label, _, patterns in REGIONS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return "other"


def unit_of(name):
    """Region of a named cell, its top instance where it has no region, or the class of a top-level cell."""
    if "." in name:
        label = region_of(name)
        return label if label != "other" else name.split(".")[0]
    for prefix, title in CELL_CLASSES:
        if name.startswith(prefix):
            return title
    return "top-level logic"


def manhattan(x0, y0, x1, y1):
    return abs(x1 - x0) + abs(y1 - y0)


class Buckets:
    """Points on a square grid of buckets, for nearest and radius searches in routed distance."""

    def __init__(self, points, size):
        self.size = size
        self.cells = defaultdict(list)
        for point in points:
            self.cells[(int(point[0] // size), int(point[1] // size))].append(point)
        keys = list(self.cells) or [(0, 0)]
        self.span = max(max(abs(i) for i, _ in keys), max(abs(j) for _, j in keys)) + 1

    def ring(self, i, j, radius):
        if radius == 0:
            yield (i, j)
            return
        for di in range(-radius, radius + 1):
            yield (i + di, j - radius)
            yield (i + di, j + radius)
        for dj in range(-radius + 1, radius):
            yield (i - radius, j + dj)
            yield (i + radius, j + dj)

    def nearest(self, x, y):
        i, j = int(x // self.size), int(y // self.size)
        best, best_point = math.inf, None
        for radius in range(0, self.span * 2 + 2):
            for key in self.ring(i, j, radius):
                for point in self.cells.get(key, ()):
                    distance = manhattan(x, y, point[0], point[1])
                    if distance < best:
                        best, best_point = distance, point
            if best <= radius * self.size:
                break
        return best, best_point

    def within(self, x, y, radius):
        reach = int(radius // self.size) + 1
        i, j = int(x // self.size), int(y // self.size)
        for di in range(-reach, reach + 1):
            for dj in range(-reach, reach + 1):
                for point in self.cells.get((i + di, j + dj), ()):
                    if manhattan(x, y, point[0], point[1]) <= radius:
                        yield point


class Design:
    """Cells of a DEF sorted into spares, ties, logic and the rest, in um."""

    def __init__(self, layout, masters, settings, channels):
        self.layout = layout
        self.masters = masters
        self.settings = settings
        self.channels = channels
        self.scale = float(layout.dbu)
        self.spares, self.ties, problems = find_spares(layout, masters)
        if not self.spares:
            raise SpareError("DEF %s holds no spare cell (no instance named spare_*)" % layout.path)
        fail_on(problems, "spare names or ties are wrong")
        spare_names = {spare.name for spare in self.spares} | self.ties
        self.logic = []
        self.macros = []
        self.counts = Counter()
        for component in layout.components.values():
            master = masters[component.master]
            if master.cls.startswith("BLOCK"):
                self.macros.append(self.box(component))
                self.counts["macros"] += 1
            elif master.cls.startswith(PHYSICAL_CLASSES):
                self.counts["physical"] += 1
            elif component.name in spare_names:
                continue
            elif master.cls.startswith(TIE_CLASSES):
                self.counts["ties"] += 1
            elif CLOCK_BUFFER.match(component.name):
                self.counts["clock buffers"] += 1
            else:
                self.logic.append(component)
        x0 = min(row["x"] for row in layout.rows)
        y0 = min(row["y"] for row in layout.rows)
        x1 = max(row["x"] + row["count"] * row["step"] for row in layout.rows)
        height = masters_row_height(masters, layout)
        y1 = max(row["y"] for row in layout.rows) + height
        self.core = (x0 / self.scale, y0 / self.scale, x1 / self.scale, y1 / self.scale)
        if self.macros and not channels:
            raise SpareError("DEF %s places SRAMs but has no %s* region, so their pin channels are unknown"
                             % (layout.path, CHANNEL_REGION))

    def box(self, component):
        master = self.masters[component.master]
        width, height = master.width, master.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component.x / self.scale, component.y / self.scale
        return (x, y, x + width, y + height)

    def centre(self, component):
        x0, y0, x1, y1 = self.box(component)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def area(self, master_name):
        master = self.masters[master_name]
        return master.width * master.height

    def zone(self, x, y):
        """The keep-outs of the spare plan that hold a point, or none."""
        zones = []
        halo = self.settings["SPARE_MACRO_HALO"]
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in self.channels):
            zones.append("pin channel")
        elif any(x0 - halo <= x <= x1 + halo and y0 - halo <= y <= y1 + halo for x0, y0, x1, y1 in self.macros):
            zones.append("SRAM halo")
        x0, y0, x1, y1 = self.core
        if min(x - x0, x1 - x, y - y0, y1 - y) < self.settings["SPARE_EDGE_KEEPOUT"]:
            zones.append("core edge")
        return " and ".join(zones) or "none"


def masters_row_height(masters, layout):
    if not layout.rows:
        raise SpareError("DEF %s has no ROW" % layout.path)
    heights = {m.height for m in masters.values() if m.cls == "CORE"}
    return round(min(heights) * layout.dbu) if heights else 0


def read_groups(path):
    groups = {}
    with open_text(path, "log") as log:
        for number, line in enumerate(log, 1):
            if "FLW-0987" not in line:
                continue
            match = GROUP_LINE.search(line)
            if not match:
                raise SpareError("%s:%d: cannot read the spare plan line %r" % (path, number, line.strip()))
            name, kind, x, y, density = match.groups()
            groups[name] = {"kind": kind, "point": (float(x), float(y)), "density": float(density)}
    if not groups:
        raise SpareError("%s has no spare plan line (FLW-0987)" % path)
    return groups


def read_channels(path, scale):
    """Rectangles in um of the DEF's SRAM pin channel regions."""
    channels = []
    with open_text(path, "DEF") as lines:
        for line in lines:
            tokens = line.split()
            if tokens[:1] == ["COMPONENTS"]:
                break
            if tokens[:1] != ["REGIONS"]:
                continue
            for statement in statements(lines):
                if statement[0] != "-" or len(statement) < 2:
                    raise SpareError("DEF REGIONS: cannot read %r" % " ".join(statement[:6]))
                points = [(int(statement[index + 1]) / scale, int(statement[index + 2]) / scale)
                          for index, token in enumerate(statement) if token == "("]
                if not points or len(points) % 2:
                    raise SpareError("DEF REGIONS: region %s has no rectangle" % statement[1])
                if statement[1].startswith(CHANNEL_REGION):
                    channels.extend(low + high for low, high in zip(points[0::2], points[1::2]))
            break
    return channels


def read_config(path):
    """Spare plan settings of the flow's config.mk, numbers as floats."""
    with open_text(path, "flow settings") as config:
        text = config.read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"^\s*export\s+([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    missing = [name for name in CONFIG_NAMES if not settings.get(name)]
    if missing:
        raise SpareError("%s sets no %s" % (path, ", ".join(missing)))
    for name in ("SPARE_EDGE_KEEPOUT", "SPARE_MACRO_HALO"):
        try:
            settings[name] = float(settings[name])
        except ValueError:
            raise SpareError("%s: %s is not a number (%s)" % (path, name, settings[name]))
    return settings


def planned_groups(settings, masters):
    """Spares and ties of each group kind as the flow settings define them."""
    plan = {}
    for kind, name in GROUP_SETTINGS:
        spares = ties = 0
        for entry in settings[name].split():
            match = re.match(r"^([A-Za-z0-9_]+):(\d+)$", entry)
            if not match:
                raise SpareError("flow settings: cannot read %s entry %r" % (name, entry))
            cell, count = match.group(1), int(match.group(2))
            master = masters.get(cell) or masters.get(cell + settings["SPARE_CELL_SUFFIX"])
            if master is None:
                raise SpareError("flow settings: %s names %s, which no LEF holds" % (name, cell))
            spares += count
            ties += count if signal_inputs(master) else 0
        plan[kind] = (spares, ties)
    return plan


# Liberty

def liberty_files(platform):
    files = []
    for family in LIBERTY_FAMILIES:
        for vt in LIBERTY_VTS:
            found = glob.glob(os.path.join(platform, "lib", "NLDM",
                                           "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (family, vt)))
            if len(found) != 1:
                raise SpareError("no single Liberty file for %s %s SS under %s" % (family, vt, platform))
            files.append(found[0])
    return files


def open_liberty(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt", errors="replace")
        return open(path, errors="replace")
    except OSError as error:
        raise SpareError("cannot read Liberty %s: %s" % (path, error.strerror))


CELL_LINE = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")


def read_liberty(paths, timing_cells):
    """Table templates, and the text of each cell whose timing is wanted."""
    templates = {}
    texts = {}
    for path in paths:
        with open_liberty(path) as liberty:
            cell = None
            depth = 0
            capture = None
            template = None
            for line in liberty:
                if cell is None:
                    match = re.match(r"^\s*lu_table_template\s*\(\s*([^)\s]+)\s*\)", line)
                    if match:
                        template = match.group(1)
                        templates[template] = ""
                    if template is not None:
                        templates[template] += line
                        if "}" in line:
                            template = None
                    match = CELL_LINE.match(line)
                    if match:
                        cell = match.group(1)
                        depth = 0
                        capture = [] if cell in timing_cells else None
                if cell is None:
                    continue
                if capture is not None:
                    capture.append(line)
                depth += line.count("{") - line.count("}")
                if depth <= 0 and "}" in line:
                    if capture is not None:
                        texts[cell] = "".join(capture)
                    cell = None
    return templates, texts


def liberty_tokens(text):
    text = re.sub(r"\\[ \t]*\n", " ", text)
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-!*\[\]]+|[(){}:;,\n]', text)


def liberty_groups(tokens, start=0):
    """Liberty statements as ("attr", name, value), ("complex", name, args) and ("group", name, args, items)."""
    items = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return items, index + 1
        if token in (";", "\n"):
            index += 1
            continue
        name = token
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            # A simple attribute may end at the line's end; some cells write area with no semicolon.
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "\n"):
                end += 1
            items.append(("attr", name, " ".join(tokens[index + 2:end]).strip('"')))
            index = end + 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            args = [t.strip('"') for t in tokens[index + 2:end] if t not in (",", "\n")]
            index = end + 1
            while index < len(tokens) and tokens[index] == "\n":
                index += 1
            if index < len(tokens) and tokens[index] == "{":
                children, index = liberty_groups(tokens, index + 1)
                items.append(("group", name, args, children))
            else:
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                items.append(("complex", name, args))
        else:
            raise SpareError("Liberty: cannot read the text at %r" % " ".join(tokens[index:index + 6]))
    return items, index


def numbers(args):
    values = []
    for arg in args:
        values.extend(float(value) for value in arg.replace(",", " ").split())
    return values


def find(items, kind, name):
    return [item for item in items if item[0] == kind and item[1] == name]


def template_axes(text):
    items, _ = liberty_groups(liberty_tokens(text))
    group = items[0]
    axes = {}
    for item in group[3]:
        if item[0] == "attr" and item[1].startswith("variable_"):
            axes[item[1]] = item[2]
        if item[0] == "complex" and item[1].startswith("index_"):
            axes[item[1]] = numbers(item[2])
    return axes


def load_slope(cell, text, templates, inputs):
    """Worst ps/fF of the cell's output arcs at 10 ps input slew, between the 3rd and 4th load points."""
    items, _ = liberty_groups(liberty_tokens(text))
    body = items[0][3]
    worst = None
    for pin in find(body, "group", "pin"):
        attributes = {item[1]: item[2] for item in pin[3] if item[0] == "attr"}
        if attributes.get("direction") != "output":
            continue
        for timing in find(pin[3], "group", "timing"):
            for table_name in ("cell_rise", "cell_fall"):
                for table_group in find(timing[3], "group", table_name):
                    template = table_group[2][0] if table_group[2] else ""
                    axes = template_axes(templates[template]) if template in templates else {}
                    for item in table_group[3]:
                        if item[0] == "complex" and item[1].startswith("index_"):
                            axes[item[1]] = numbers(item[2])
                    rows = [numbers([row]) for item in table_group[3]
                            if item[0] == "complex" and item[1] == "values" for row in item[2]]
                    slope = table_slope(cell, axes, rows)
                    worst = slope if worst is None else max(worst, slope)
    if worst is None and inputs:
        raise SpareError("Liberty: %s has no delay table on an output pin" % cell)
    return worst


def table_slope(cell, axes, rows):
    if axes.get("variable_1") == "input_net_transition":
        slews, loads = axes.get("index_1"), axes.get("index_2")
        grid = rows
    elif axes.get("variable_2") == "input_net_transition":
        slews, loads = axes.get("index_2"), axes.get("index_1")
        grid = [list(column) for column in zip(*rows)]
    else:
        raise SpareError("Liberty: a delay table of %s is not indexed by input slew" % cell)
    if not slews or not loads or len(loads) < 4 or len(grid) != len(slews) or \
            any(len(row) != len(loads) for row in grid):
        raise SpareError("Liberty: cannot read a delay table of %s" % cell)
    if not slews[0] <= SLEW_POINT <= slews[-1]:
        raise SpareError("Liberty: %s has no table point near %g ps" % (cell, SLEW_POINT))
    upper = next(i for i, slew in enumerate(slews) if slew >= SLEW_POINT)
    lower = max(upper - 1, 0)
    share = 0.0 if upper == lower else (SLEW_POINT - slews[lower]) / (slews[upper] - slews[lower])
    row = [a + share * (b - a) for a, b in zip(grid[lower], grid[upper])]
    return (row[3] - row[2]) / (loads[3] - loads[2])


def read_layer_rc(path):
    values = {}
    with open_text(path, "RC file") as rc:
        for line in rc:
            match = re.match(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)"
                             r"\s+-capacitance\s+(\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [layer for layer in WIRE_LAYERS if layer not in values]
    if missing:
        raise SpareError("%s gives no R and C for %s" % (path, ", ".join(missing)))
    return values


# global route guide

def read_layer_directions(path):
    directions = {}
    layer = None
    with open_text(path, "tech LEF") as lef:
        for line in lef:
            tokens = line.split()
            if len(tokens) >= 2 and tokens[0] == "LAYER":
                layer = tokens[1]
            elif layer and tokens[:1] == ["DIRECTION"]:
                directions[layer] = tokens[1].rstrip(";")
            elif layer and tokens[:2] == ["END", layer]:
                layer = None
    missing = [name for name in ROUTING_LAYERS if name not in directions]
    if missing:
        raise SpareError("tech LEF %s gives no direction for %s" % (path, ", ".join(missing)))
    return directions


def read_track_sets(path, dbu):
    tracks = defaultdict(lambda: {"x": [], "y": []})
    with open_text(path, "track file") as tcl:
        for line in tcl:
            tokens = line.split()
            if tokens[:1] != ["make_tracks"]:
                continue
            options = dict(zip(tokens[2::2], tokens[3::2]))
            try:
                for axis in ("x", "y"):
                    tracks[tokens[1]][axis].append((round(float(options["-%s_offset" % axis]) * dbu),
                                                    round(float(options["-%s_pitch" % axis]) * dbu)))
            except (KeyError, ValueError):
                raise SpareError("%s: cannot read %r" % (path, line.strip()))
    missing = [name for name in ROUTING_LAYERS if name not in tracks]
    if missing:
        raise SpareError("%s makes no tracks on %s" % (path, ", ".join(missing)))
    return tracks


def tracks_between(sets, low, high, end):
    count = 0
    for offset, pitch in sets:
        last = (end - offset) // pitch
        below_high = min(max(0, -(-(high - offset) // pitch)), last + 1)
        below_low = min(max(0, -(-(low - offset) // pitch)), last + 1)
        count += below_high - below_low
    return count


def guide_lines(path):
    """(line number, net, rectangle) for every rectangle of a route guide."""
    with open_text(path, "route guide") as guide:
        net = None
        inside = False
        for number, line in enumerate(guide, 1):
            tokens = line.split()
            if not tokens:
                continue
            if not inside:
                if net is None and len(tokens) == 1 and tokens[0] not in "()":
                    net = tokens[0]
                elif net is not None and tokens == ["("]:
                    inside = True
                else:
                    raise SpareError("%s:%d: cannot read %r" % (path, number, line.strip()))
            elif tokens == [")"]:
                yield number, net, None
                net, inside = None, False
            elif len(tokens) == 5:
                try:
                    rect = (int(tokens[0]), int(tokens[1]), int(tokens[2]), int(tokens[3]), tokens[4])
                except ValueError:
                    raise SpareError("%s:%d: cannot read %r" % (path, number, line.strip()))
                if rect[2] <= rect[0] or rect[3] <= rect[1]:
                    raise SpareError("%s:%d: empty rectangle %r" % (path, number, line.strip()))
                yield number, net, rect
            else:
                raise SpareError("%s:%d: cannot read %r" % (path, number, line.strip()))
        if net is not None:
            raise SpareError("%s: the guide of net %s is not closed" % (path, net))


def grid_lines(edges, what):
    """Gcell boundaries from the guide's edges; gaps of whole gcells are filled in.

    Only the first and last gcell may differ from the pitch, because the router
    folds a partial gcell at the die's edge into its neighbour.
    """
    edges = sorted(edges)
    gaps = Counter(b - a for a, b in zip(edges, edges[1:]))
    if not gaps:
        raise SpareError("route guide: no gcell grid in %s" % what)
    pitch = gaps.most_common(1)[0][0]
    lines = [edges[0]]
    for index, (a, b) in enumerate(zip(edges, edges[1:])):
        if (b - a) % pitch == 0:
            lines.extend(range(a + pitch, b + 1, pitch))
        elif index in (0, len(edges) - 2) and b - a < 2 * pitch:
            lines.append(b)
        else:
            raise SpareError("route guide: edges at %d and %d are not on a gcell grid of %d in %s"
                             % (a, b, pitch, what))
    return lines, pitch


def guide_usage(path, layers, known_layers):
    """Nets per gcell and layer, counted once a net, with the gcell grid."""
    xs, ys = set(), set()
    nets = set()
    for number, net, rect in guide_lines(path):
        if rect is None:
            nets.add(net)
            continue
        if rect[4] not in known_layers:
            raise SpareError("%s:%d: layer %s is not in the tech LEF" % (path, number, rect[4]))
        xs.update((rect[0], rect[2]))
        ys.update((rect[1], rect[3]))
    if not nets:
        raise SpareError("route guide %s holds no net" % path)
    x_lines, x_pitch = grid_lines(xs, "x")
    y_lines, y_pitch = grid_lines(ys, "y")
    x_index = {x: i for i, x in enumerate(x_lines)}
    y_index = {y: i for i, y in enumerate(y_lines)}
    columns, rows = len(x_lines) - 1, len(y_lines) - 1
    layer_index = {layer: i for i, layer in enumerate(layers)}
    counts = [0] * (len(layers) * columns * rows)
    covered = set()
    for _, _, rect in guide_lines(path):
        if rect is None:
            for key in covered:
                counts[key] += 1
            covered = set()
            continue
        layer = layer_index.get(rect[4])
        if layer is None:
            continue
        i0, i1 = x_index[rect[0]], x_index[rect[2]]
        j0, j1 = y_index[rect[1]], y_index[rect[3]]
        base = layer * columns * rows
        for i in range(i0, i1):
            start = base + i * rows
            covered.update(range(start + j0, start + j1))
    return {"counts": counts, "x": x_lines, "y": y_lines, "pitch": (x_pitch, y_pitch),
            "columns": columns, "rows": rows, "nets": nets}


def read_changes(path):
    cells = []
    announced = None
    with open_text(path, "change list") as changes:
        for number, line in enumerate(changes, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                match = re.search(r"(\d+) cells copied", text)
                if match:
                    announced = int(match.group(1))
                continue
            if text.split()[0] in ECO_OTHER_COMMANDS:
                continue
            match = ECO_LINE.match(text)
            if not match:
                raise SpareError("%s:%d: cannot read %r" % (path, number, text[:80]))
            cells.append((match.group(1), match.group(2)))
    if not cells:
        raise SpareError("change list %s adds no cell" % path)
    if announced is not None and announced != len(cells):
        raise SpareError("change list %s says %d cells copied but adds %d" % (path, announced, len(cells)))
    return cells


def bounding(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# sections

def spares_by_region(design, groups, plan):
    named = [design.centre(c) + (c.name,) for c in design.logic if "." in c.name]
    index = Buckets(named, REGION_RADIUS)
    in_def = {spare.group for spare in design.spares}
    missing = sorted(in_def - set(groups))
    extra = sorted(set(groups) - in_def)
    if missing or extra:
        raise SpareError("the placement log and the DEF disagree on the groups (only in the DEF: %s; only "
                         "in the log: %s), so they are not of one run"
                         % (", ".join(missing[:5]) or "none", ", ".join(extra[:5]) or "none"))
    unknown = sorted({g["kind"] for g in groups.values()} - set(plan))
    if unknown:
        raise SpareError("the placement log has groups of kind %s, which the flow settings do not define"
                         % ", ".join(unknown))
    empty = []
    for name, group in groups.items():
        votes = Counter(region_of(point[2]) for point in index.within(*group["point"], REGION_RADIUS))
        if votes:
            order = [label for label, _, _ in REGIONS]
            group["region"] = max(votes, key=lambda label: (votes[label], -order.index(label)))
        else:
            group["region"] = "other"
            empty.append(name)

    labels = [label for label, _, _ in REGIONS]
    counts = defaultdict(Counter)
    for spare in design.spares:
        counts[spare.cell][groups[spare.group]["region"]] += 1
    kinds = sorted(counts, key=lambda cell: (-sum(counts[cell].values()), cell))
    rows = [[cell] + [counts[cell][label] for label in labels] + [sum(counts[cell].values())] for cell in kinds]
    rows.append(["all spares"] + [sum(counts[c][label] for c in kinds) for label in labels] +
                [len(design.spares)])
    group_kinds = [kind for kind, _ in GROUP_SETTINGS if any(g["kind"] == kind for g in groups.values())]
    for kind in group_kinds:
        rows.append(["%s groups" % kind] +
                    [sum(1 for g in groups.values() if g["kind"] == kind and g["region"] == label)
                     for label in labels] + [sum(1 for g in groups.values() if g["kind"] == kind)])

    # group sizes
    sizes = Counter(spare.group for spare in design.spares)
    tie_counts = Counter(spare.group for spare in design.spares if spare.tie)
    areas = Counter()
    for spare in design.spares:
        areas[spare.group] += design.area(spare.master)
        if spare.tie:
            areas[spare.group] += design.area(design.layout.components[spare.tie].master)
    group_rows = []
    odd = []
    for kind in group_kinds:
        members = sorted(name for name, g in groups.items() if g["kind"] == kind)
        spares = Counter(sizes[name] for name in members).most_common(1)[0][0]
        ties = Counter(tie_counts[name] for name in members).most_common(1)[0][0]
        area = Counter(round(areas[name], 3) for name in members).most_common(1)[0][0]
        group_rows.append([kind, len(members), spares, ties, plan[kind][0], plan[kind][1], "%.2f" % area])
        odd.extend("%s (%s, %d spares, %d ties)" % (name, kind, sizes[name], tie_counts[name])
                   for name in members if (sizes[name], tie_counts[name]) != plan[kind])

    logic = len(design.logic)
    text = [
        "1. Spares by kind and region",
        "",
        "A group's region is the unit of most named logic cells within %.0f um of its point (the "
        "point of the placement log). Regions:" % REGION_RADIUS,
    ]
    for label, title, patterns in REGIONS:
        text.append("  %-10s %s (%s)" % (label, title, ", ".join(patterns) if patterns else "the rest"))
    text += ["", table(["kind"] + labels + ["total"], rows), ""]
    if empty:
        text += ["Groups with no named logic cell within %.0f um (put under other): %s."
                 % (REGION_RADIUS, ", ".join(sorted(empty))), ""]
    text += [
        "Groups by kind. Spares, ties and area are those of most groups of the kind in the DEF, and the "
        "plan columns are the group definitions of the flow settings (SPARE_GROUP, SPARE_LIGHT_GROUP, "
        "SPARE_REGISTER_GROUP). The tie-high cell of a group counts as a spare and has no tie. Area is "
        "that of the spares and their ties.",
        "",
        table(["group kind", "groups", "spares", "ties", "plan spares", "plan ties", "area um2"], group_rows),
        "",
        "Groups that differ from the plan: %s." % (", ".join(odd) if odd else "none"),
        "",
        table(["figure", "value"], [
            ["spares", len(design.spares)],
            ["tie cells of spares", len(design.ties)],
            ["logic cells of the DEF", logic],
            ["spares per logic cell of the DEF", "%.2f%%" % (100.0 * len(design.spares) / logic)],
            ["spares per synthesized logic cell (%d)" % SYNTHESIZED_LOGIC,
             "%.2f%%" % (100.0 * len(design.spares) / SYNTHESIZED_LOGIC)],
        ]),
        "",
        "Logic cells are the standard cells of the DEF other than spares, their ties, other tie cells, "
        "fill, decap and tap cells (LEF class CORE SPACER or WELLTAP), clock tree buffers (clkbuf_*) and "
        "SRAMs. Other cells set aside: %d tie cells, %d clock tree buffers, %d physical-only cells, %d SRAMs."
        % (design.counts["ties"], design.counts["clock buffers"], design.counts["physical"],
           design.counts["macros"]),
    ]
    return "\n".join(text)


def reach(design, slopes, rc):
    resistance = sum(rc[layer][0] for layer in WIRE_LAYERS) / len(WIRE_LAYERS)
    capacitance = sum(rc[layer][1] for layer in WIRE_LAYERS) / len(WIRE_LAYERS)
    by_kind = defaultdict(list)
    for spare in design.spares:
        x, y = design.centre(design.layout.components[spare.name])
        by_kind[spare.cell].append((x, y, spare.name))
    missing = [kind for kind in COMMON_KINDS if kind not in by_kind]
    if missing:
        raise SpareError("the DEF has no spare of the common kinds %s" % ", ".join(missing))
    cells = []
    for component in design.logic:
        x, y = design.centre(component)
        cells.append((x, y, component.name, design.zone(x, y)))
    dense_units = design.settings["SPARE_DENSE_UNITS"].split()
    dense = [cell for cell in cells if any(fnmatch.fnmatchcase(cell[2], pattern) for pattern in dense_units)]
    if not dense:
        raise SpareError("no logic cell of the dense units (%s) in the DEF" % " ".join(dense_units))

    def delay(kind, length):
        if slopes[kind] is None:
            return "-"
        return "%.1f" % (slopes[kind] * capacitance * length + 0.5 * resistance * capacitance * length ** 2)

    def share(distances, limit):
        return "%.1f%%" % (100.0 * bisect.bisect_right(distances, limit) / len(distances))

    def figures(kinds, points):
        figure_rows = []
        cell_rows = []
        clear_rows = []
        for kind in kinds:
            spacing = math.sqrt((design.core[2] - design.core[0]) * (design.core[3] - design.core[1])
                                / len(by_kind[kind]))
            index = Buckets(by_kind[kind], max(spacing / 2, 2.0))
            distances = []
            worst = (-1.0, None, None)
            worst_clear = (-1.0, None, None)
            for point in points:
                distance, spare = index.nearest(point[0], point[1])
                distances.append(distance)
                if distance > worst[0]:
                    worst = (distance, point, spare)
                if point[3] == "none" and distance > worst_clear[0]:
                    worst_clear = (distance, point, spare)
            if worst_clear[1] is None:
                raise SpareError("every logic cell lies in a keep-out of the spare plan")
            distances.sort()
            percentile = distances[math.ceil(0.99 * len(distances)) - 1]
            distance, point, spare = worst
            slope = "-" if slopes[kind] is None else "%.2f" % slopes[kind]
            figure_rows.append([kind, len(by_kind[kind]), slope, "%.1f" % distance, delay(kind, distance),
                                "%.1f" % percentile, delay(kind, percentile), "%.1f" % worst_clear[0],
                                share(distances, PLAN_REACH), share(distances, LIGHT_REACH)])
            cell_rows.append([kind, point[2], "%.2f" % point[0], "%.2f" % point[1], unit_of(point[2]),
                              point[3], spare[2]])
            distance, point, spare = worst_clear
            clear_rows.append([kind, point[2], "%.2f" % point[0], "%.2f" % point[1], unit_of(point[2]), spare[2]])
        return figure_rows, cell_rows, clear_rows

    figure_headers = ["kind", "spares", "ps/fF", "max um", "wire ps", "p99 um", "p99 wire ps",
                      "max clear um", "within %.0f um" % PLAN_REACH, "within %.0f um" % LIGHT_REACH]
    cell_headers = ["kind", "farthest logic cell", "x um", "y um", "unit or class", "keep-out", "nearest spare"]
    clear_headers = ["kind", "farthest clear cell", "x um", "y um", "unit or class", "nearest spare"]
    all_figures, all_cells, all_clear = figures(sorted(by_kind, key=lambda k: (-len(by_kind[k]), k)), cells)
    dense_figures, dense_cells, dense_clear = figures(COMMON_KINDS, dense)
    text = [
        "2. Reach of each kind",
        "",
        "Distance is routed distance, |dx| + |dy| between cell centres, from every logic cell to the "
        "nearest spare of the kind. The tables give the largest distance, its 99th percentile, the largest "
        "over the logic cells that lie outside the plan's keep-outs (max clear), and the share of logic cells "
        "within %.0f um (the reach of one spare level) and within %.0f um (the light groups' spacing in the "
        "dense units). The keep-outs are where no group may stand: the SRAM pin channels (the DEF's %s* "
        "regions), %.2f um around the other sides of an SRAM (SRAM halo) and %.1f um along the core's edge. "
        "The second table of each set names the logic cell that sets the largest distance, its centre, its "
        "unit (or its class for a top-level cell) and the keep-outs that hold it, and the third names the "
        "one that sets the largest clear distance."
        % (PLAN_REACH, LIGHT_REACH, CHANNEL_REGION, design.settings["SPARE_MACRO_HALO"],
           design.settings["SPARE_EDGE_KEEPOUT"]),
        "",
        "The wire delay is that of a wire of the routed length on M4/M5 driven by the kind at SS: "
        "k * c * L + 0.5 * r * c * L^2, where k is the worst slope (ps/fF) of the cell_rise and cell_fall "
        "tables of the kind's output arcs in its own SS Liberty (LVT, or SLVT for an _SL kind) at %g ps "
        "input slew, between the 3rd and 4th load points, and r = %.4f kOhm/um and c = %.4f fF/um are the "
        "means of M4 and M5 in setRC.tcl. Vias, pin loads and the spare's own intrinsic delay are not "
        "included, and a kind with no delay arc (a tie cell) gets none."
        % (SLEW_POINT, resistance, capacitance),
        "",
        "Every kind, for the %d logic cells of the DEF:" % len(cells),
        "",
        table(figure_headers, all_figures),
        "",
        table(cell_headers, all_cells),
        "",
        table(clear_headers, all_clear),
        "",
        "The common kinds, for the %d logic cells of the dense units (%s):" % (len(dense), " ".join(dense_units)),
        "",
        table(figure_headers, dense_figures),
        "",
        table(cell_headers, dense_cells),
        "",
        table(clear_headers, dense_clear),
    ]
    return "\n".join(text)


def box_distance(box, x, y):
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


def eco_fit(design, changes, repair_buffers, reach_limit):
    registers = [c for c in design.layout.components.values()
                 if any(fnmatch.fnmatchcase(c.name, pattern) for pattern in STATUS_REGISTERS)]
    if not registers:
        raise SpareError("no status register (%s) in the DEF" % ", ".join(STATUS_REGISTERS))
    box = bounding([design.box(c) for c in registers])

    needs = []
    unknown = []
    for name, master in changes:
        function = re.sub(r"x(\d+|p\d+)\w*$", "", short_name(master))
        if function not in ECO_MAP:
            unknown.append("%s (%s)" % (name, master))
            continue
        needs.extend((name, master, cell) for cell in ECO_MAP[function])
    if unknown:
        raise SpareError("no spare mapping for %d cells of the change list: %s"
                         % (len(unknown), ", ".join(unknown[:5])))
    needs.extend(("repair buffer %d" % (number + 1), "buffer", REPAIR_BUFFER) for number in range(repair_buffers))

    free = defaultdict(list)
    for spare in design.spares:
        x, y = design.centre(design.layout.components[spare.name])
        free[spare.cell].append((box_distance(box, x, y), spare.name))
    for cell in free:
        free[cell].sort(reverse=True)
    within = {cell: sum(1 for distance, _ in free[cell] if distance <= reach_limit) for cell in free}

    # nearest free spare first
    rows = []
    farthest = defaultdict(float)
    worst = (0.0, "-", "-")
    for name, master, cell in needs:
        if free[cell]:
            distance, spare = free[cell].pop()
            rows.append([name, master, cell, spare, "%.1f" % distance])
            farthest[cell] = max(farthest[cell], distance)
            if distance > worst[0]:
                worst = (distance, spare, cell)
        else:
            rows.append([name, master, cell, "none left", "-"])
    needed = Counter(cell for _, _, cell in needs)
    kind_rows = []
    shortfall = {}
    for cell in sorted(needed, key=lambda c: (-needed[c], c)):
        available = within.get(cell, 0)
        if available < needed[cell]:
            shortfall[cell] = needed[cell] - available
        kind_rows.append([cell, needed[cell], available, available - needed[cell],
                          "%.1f" % farthest[cell] if cell in farthest else "-"])
    total = sum(within.get(c, 0) for c in needed)
    kind_rows.append(["all", sum(needed.values()), total, total - sum(needed.values()), "%.1f" % worst[0]])
    if shortfall:
        verdict = "The ECO does not fit within %.0f um. Short: %s." % (
            reach_limit, ", ".join("%d %s" % (shortfall[c], c) for c in sorted(shortfall, key=lambda c: (-shortfall[c], c))))
    else:
        verdict = ("Every kind fits within %.0f um. The farthest spare taken is %s (%s), %.1f um from the box."
                   % (reach_limit, worst[1], worst[2], worst[0]))
    text = [
        "3. The 1.1 ECO on the spares",
        "",
        "The %d cells of the change list and %d repair buffers, decomposed onto spare kinds, take "
        "%d spares. Each takes the nearest free spare of its kind to the box of the %d status registers "
        "(%s), (%.2f, %.2f) to (%.2f, %.2f) um. Distance is routed distance from the spare's centre to "
        "the box (|dx| + |dy| to its nearest point, 0 inside), and the reach is %.0f um."
        % (len(changes), repair_buffers, len(needs), len(registers), ", ".join(STATUS_REGISTERS), *box,
           reach_limit),
        "",
        table(["ECO cell", "master", "spare kind", "spare", "um"], rows),
        "",
        table(["spare kind", "needed", "within %.0f um" % reach_limit, "left after the ECO", "farthest taken um"],
              kind_rows),
        "",
        verdict,
    ]
    return "\n".join(text), shortfall, worst


def routing_room(design, usage, directions, tracks, layers):
    scale = design.scale
    columns, rows = usage["columns"], usage["rows"]
    x_lines, y_lines = usage["x"], usage["y"]
    die = design.layout.die
    tie_nets = {net for (component, pin), net in design.layout.connections.items() if component in design.ties}
    missing_ties = [net for net in tie_nets if net not in usage["nets"]]
    if not tie_nets:
        raise SpareError("the DEF's tie cells drive no net")
    if missing_ties:
        raise SpareError("the route guide has no guide for %d tie nets of the DEF's spares (such as %s), "
                         "so it is not of this layout" % (len(missing_ties), missing_ties[0]))

    def span(lines, low, high, inside):
        if inside:
            return range(bisect.bisect_left(lines, low), bisect.bisect_right(lines, high) - 1)
        first = max(bisect.bisect_right(lines, low) - 1, 0)
        return range(first, min(bisect.bisect_left(lines, high), len(lines) - 1))

    def cells_over(box, inside):
        x0, y0, x1, y1 = (round(v * scale) for v in box)
        return [(i, j) for i in span(x_lines, x0, x1, inside) for j in span(y_lines, y0, y1, inside)]

    group_boxes = defaultdict(list)
    for spare in design.spares:
        group_boxes[spare.group].append(design.box(design.layout.components[spare.name]))
        if spare.tie:
            group_boxes[spare.group].append(design.box(design.layout.components[spare.tie]))
    under_groups = set()
    for boxes in group_boxes.values():
        under_groups.update(cells_over(bounding(boxes), inside=False))
    in_macros = set()
    for box in design.macros:
        in_macros.update(cells_over(box, inside=False))
    core = set(cells_over(design.core, inside=True)) - in_macros
    if not under_groups or not core:
        raise SpareError("no gcell under the groups or in the core")

    capacity = {}
    for layer in layers:
        if directions[layer] == "HORIZONTAL":
            capacity[layer] = [tracks_between(tracks[layer]["y"], y_lines[j], y_lines[j + 1], die[3])
                               for j in range(rows)]
        else:
            capacity[layer] = [tracks_between(tracks[layer]["x"], x_lines[i], x_lines[i + 1], die[2])
                               for i in range(columns)]

    def ratios(layer_number, layer, cells):
        base = layer_number * columns * rows
        values = []
        for i, j in cells:
            room = capacity[layer][j] if directions[layer] == "HORIZONTAL" else capacity[layer][i]
            if room <= 0:
                raise SpareError("no %s track through gcell (%d, %d)" % (layer, i, j))
            values.append(usage["counts"][base + i * rows + j] / room)
        return values

    def crowded(values):
        return "%.1f%%" % (100.0 * sum(1 for value in values if value > CROWDED) / len(values))

    table_rows = []
    for number, layer in enumerate(layers):
        groups_ratio = ratios(number, layer, under_groups)
        core_ratio = ratios(number, layer, core)
        room = capacity[layer][rows // 2] if directions[layer] == "HORIZONTAL" else capacity[layer][columns // 2]
        table_rows.append([layer, directions[layer].lower(), room,
                           "%.3f" % (sum(groups_ratio) / len(groups_ratio)), "%.3f" % max(groups_ratio),
                           crowded(groups_ratio),
                           "%.3f" % (sum(core_ratio) / len(core_ratio)), "%.3f" % max(core_ratio),
                           crowded(core_ratio)])
    text = [
        "4. Routing room at the groups",
        "",
        "This is guide-based demand from global route, not the router's own overflow. For every gcell "
        "and layer, the nets whose route guide covers the gcell are counted (once a net) and divided by "
        "the tracks of the layer's preferred direction through the gcell, from the kit's make_tracks.tcl "
        "and the tech LEF's directions, with nothing taken off for power straps or blockages. The gcell "
        "grid is rebuilt from the guide (%d x %d gcells, pitch %.3f x %.3f um). Guides cover pin "
        "access patches as well as the wires, so a ratio near or above 1 on M2 and M3 is usual."
        % (columns, rows, usage["pitch"][0] / scale, usage["pitch"][1] / scale),
        "",
        "Gcells under group boxes (each group's spares and ties): %d. Gcells inside the core and clear of "
        "the SRAMs: %d. The columns over %.1f give the share of these gcells whose ratio exceeds %.1f."
        % (len(under_groups), len(core), CROWDED, CROWDED),
        "",
        table(["layer", "direction", "tracks", "groups mean", "groups max", "groups over %.1f" % CROWDED,
               "core mean", "core max", "core over %.1f" % CROWDED], table_rows),
    ]
    return "\n".join(text)


def cost(design):
    spare_area = sum(design.area(spare.master) for spare in design.spares)
    tie_area = sum(design.area(design.layout.components[tie].master) for tie in design.ties)
    core_area = (design.core[2] - design.core[0]) * (design.core[3] - design.core[1])

    def share(area):
        return "%.3f%%" % (100.0 * area / core_area)

    rows = [
        ["spare cells", len(design.spares), "%.1f" % spare_area, share(spare_area)],
        ["tie cells of spares", len(design.ties), "%.1f" % tie_area, share(tie_area)],
        ["spares and ties", len(design.spares) + len(design.ties), "%.1f" % (spare_area + tie_area),
         share(spare_area + tie_area)],
    ]
    text = [
        "5. Area",
        "",
        "The core is the rows' extent, %.3f x %.3f um (%.1f um2). Leakage of the spares is given by the "
        "flow's leakage report (make leakage-report), not here."
        % (design.core[2] - design.core[0], design.core[3] - design.core[1], core_area),
        "",
        table(["cells", "count", "area um2", "share of core"], rows),
    ]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the layout with spares")
    parser.add_argument("--gp-log", required=True, help="global placement log with the spare plan lines")
    parser.add_argument("--guide", required=True, help="route guide of the same run")
    parser.add_argument("--eco-changes", required=True, help="change list of the 1.1 ECO")
    parser.add_argument("--repair-buffers", type=int, default=2,
                        help="buffers added by the ECO's repair stage (default %(default)s)")
    parser.add_argument("--reach", type=float, default=PLAN_REACH,
                        help="routed distance in um from the status registers within which the ECO's spares "
                             "must lie (default %(default)g)")
    parser.add_argument("--config", default=CONFIG, help="flow settings with the spare plan (default %(default)s)")
    parser.add_argument("--platform", default=PLATFORM, help="ASAP7 platform folder (default %(default)s)")
    parser.add_argument("-o", "--output", required=True, help="text file to write")
    args = parser.parse_args()
    if args.reach < 0:
        parser.error("--reach must not be negative")

    try:
        for path in [args.def_file, args.gp_log, args.guide, args.eco_changes, args.config]:
            if not os.path.isfile(path):
                raise SpareError("cannot read %s: no such file" % path)
            if not os.access(path, os.R_OK):
                raise SpareError("cannot read %s: no read permission" % path)
        settings = read_config(args.config)
        layout = read_def(args.def_file, keep_connections=lambda name: name.endswith("_tie"))
        masters = read_masters(args.platform, layout)
        channels = read_channels(args.def_file, float(layout.dbu))
        design = Design(layout, masters, settings, channels)
        plan = planned_groups(settings, masters)
        groups = read_groups(args.gp_log)
        changes = read_changes(args.eco_changes)

        spare_masters = {spare.master for spare in design.spares}
        templates, texts = read_liberty(liberty_files(args.platform), spare_masters)
        missing = sorted(spare_masters - set(texts))
        if missing:
            raise SpareError("no SS Liberty timing for %s" % ", ".join(missing))
        slopes = {kind_name(master): load_slope(master, texts[master], templates, signal_inputs(masters[master]))
                  for master in spare_masters}
        rc = read_layer_rc(os.path.join(args.platform, "setRC.tcl"))

        directions = read_layer_directions(os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef"))
        tracks = read_track_sets(os.path.join(args.platform, "openRoad", "make_tracks.tcl"), layout.dbu)
        usage = guide_usage(args.guide, ROUTING_LAYERS, set(directions))
        if "X" in layout.gcell_grid and layout.gcell_grid["X"][2] != usage["pitch"][0]:
            raise SpareError("the guide's gcell pitch %d is not the DEF's %d"
                             % (usage["pitch"][0], layout.gcell_grid["X"][2]))

        eco_text, shortfall, worst = eco_fit(design, changes, args.repair_buffers, args.reach)
        sections = [
            spares_by_region(design, groups, plan),
            reach(design, slopes, rc),
            eco_text,
            routing_room(design, usage, directions, tracks, ROUTING_LAYERS),
            cost(design),
        ]
    except SpareError as error:
        print("spare_record: %s" % error, file=sys.stderr)
        return 1

    header = [
        "Spare cells of %s" % args.def_file,
        "",
        "Generated by scripts/spare_record.py from the DEF above, the placement log %s, the route guide %s, "
        "the change list %s and the flow settings %s, with the kit at %s. Every distance in this record is "
        "routed distance, |dx| + |dy|." % (args.gp_log, args.guide, args.eco_changes, args.config, args.platform),
    ]
    try:
        with open(args.output, "w") as out:
            out.write("\n\n".join(["\n".join(header)] + sections) + "\n")
    except OSError as error:
        print("spare_record: cannot write %s: %s" % (args.output, error.strerror), file=sys.stderr)
        return 1
    print("spare_record: %d spares in %d groups, figures in %s" % (len(design.spares), len(groups), args.output))

    # the plan's sizing check
    if shortfall:
        print("spare_record: the 1.1 ECO does not fit within %g um of the status registers, short of %s"
              % (args.reach, ", ".join("%d %s" % (shortfall[c], c) for c in sorted(shortfall))), file=sys.stderr)
        return 1
    print("spare_record: the 1.1 ECO fits within %g um of the status registers (farthest spare %s, %.1f um)"
          % (args.reach, worst[1], worst[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
