#!/usr/bin/env python3
"""Floorplan and scan check of a placed srs_tracker DEF."""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

# targets from the specification
# The outline was sized for 46% at RTL freeze and is kept by later releases,
# whose utilization may only fall as cells go.
UTILIZATION = 46.0
FROZEN_DIE = (0.0, 0.0, 309.204, 220.86)
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.005
BANK_COUNT = 8
BANK_CHANNEL = 10.0
CONTEXT_CHANNEL = 15.0
UPRIGHT = {"N", "FN"}
TOP_LAYER = "M7"
SUPPLY_PIN_LAYER = "M7"
GRID_LAYERS = {"M1", "M2", "M5", "M6", "M7"}
WEST_EAST_LAYER = "M6"
SIDES = [
    ("west", ["s_axis_re_*"]),
    ("east", ["m_axis_res_*"]),
    ("north", ["clk", "rst_n", "hclk", "hresetn", "ahb_*", "cmd_*"]),
    ("south", ["scan_*"]),
]
CHAIN_CLOCKS = ["clk"] * 7 + ["hclk"]
SCAN_ENABLE = "scan_en"

SUPPLY_USES = ("POWER", "GROUND")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
PLAIN_FLOP = re.compile(r"^DFF[HL]QNx\d+_")
METAL = re.compile(r"^M(\d+)$")


class CheckError(Exception):
    pass


def read_config(path):
    """Plain assignments of a make file, with $(NAME) taken from it or the environment.

    The folders that the file works out with make functions are taken from its own path.
    """
    flow_dir = os.path.dirname(os.path.abspath(path))
    values = {"FLOW_DIR": flow_dir, "PROJECT_ROOT": os.path.dirname(flow_dir)}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|=)\s*(.*)$", line)
        if match:
            name, operator, value = match.groups()
            if name in ("FLOW_DIR", "PROJECT_ROOT") or (operator == "?=" and name in values):
                continue
            values[name] = " ".join(value.split())

    def expand(value, depth=0):
        if depth > 10:
            raise CheckError("config: recursive variable in %r" % value)
        return re.sub(r"\$\((\w+)\)",
                      lambda m: expand(os.environ.get(m.group(1), values.get(m.group(1), "")), depth + 1),
                      value)

    return {name: expand(value) for name, value in values.items()}


def read_lef(paths):
    """Size, class and signal pins (name to direction) of each macro, and the site sizes."""
    masters = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None:
                site = words[1]
            elif site is not None and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None, "pins": {}, "pin_x": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1].rstrip(";")
            elif pin is not None and words[0] == "RECT" and pin["use"] not in SUPPLY_USES:
                masters[name]["pin_x"] += [float(words[1]), float(words[3])]
            elif pin is not None and words[0] == "END" and words[1:2] == [pin["name"]]:
                if pin["use"] not in SUPPLY_USES:
                    masters[name]["pins"][pin["name"]] = pin["direction"]
                pin = None
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters, sites


def def_statements(text, section):
    """The '- ... ;' statements of one DEF section, as token lists."""
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (section, section), text, re.S | re.M)
    if not match:
        raise CheckError("DEF: no complete %s section" % section)
    body = match.group(1)
    statements = []
    for chunk in re.split(r";\s*(?=-\s|$)", body):
        tokens = chunk.split()
        if tokens:
            if tokens[0] != "-":
                raise CheckError("DEF %s: cannot read %r" % (section, " ".join(tokens[:6])))
            statements.append(tokens[1:])
    return statements


def read_def(path):
    text = open(path).read()
    layout = {}
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise CheckError("DEF: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    layout["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                     int(step_x) / scale, int(step_y) / scale))
    layout["rows"] = rows

    components = {}
    for tokens in def_statements(text, "COMPONENTS"):
        name, master = tokens[0], tokens[1]
        status, location, orientation = "UNPLACED", None, None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                status = token
                location = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale)
                orientation = tokens[index + 5]
        components[name] = {"master": master, "status": status, "location": location,
                            "orientation": orientation}
    layout["components"] = components

    pins = {}
    for tokens in def_statements(text, "PINS"):
        pin = {"net": None, "direction": None, "layers": [], "location": None, "special": False,
               "use": "SIGNAL"}
        for index, token in enumerate(tokens):
            if token == "NET":
                pin["net"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "SPECIAL":
                pin["special"] = True
            elif token == "LAYER":
                pin["layers"].append(tokens[index + 1])
            elif token in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale)
        pins[tokens[0]] = pin
    layout["pins"] = pins

    nets = {}
    wire_layers = defaultdict(set)
    for tokens in def_statements(text, "NETS"):
        name = tokens[0]
        connections = []
        index = 1
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        if index < len(tokens) and tokens[index] != "+":
            raise CheckError("DEF NETS: cannot read net %s" % name)
        for position, token in enumerate(tokens[index:], index):
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                wire_layers[tokens[position + 1]].add(name)
        nets[name] = connections
    layout["nets"] = nets
    layout["wire_layers"] = wire_layers

    # A supply wire has two points. One point with a via name is a via, and
    # DRCFILL patches sit inside via stacks.
    special_layers = defaultdict(set)
    for tokens in def_statements(text, "SPECIALNETS"):
        for position, token in enumerate(tokens):
            if token not in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                continue
            index = position + 3
            shape = None
            while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
                index += 3
            if shape == "DRCFILL":
                continue
            points = 0
            while index < len(tokens) and tokens[index] == "(":
                points += 1
                index = tokens.index(")", index) + 1
            if points >= 2:
                special_layers[tokens[position + 1]].add(tokens[0])
    layout["special_layers"] = special_layers
    return layout


def read_netlist(path, masters):
    """Cell instances of a flat netlist, as name to master."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise CheckError("netlist %s: %d modules, a flat netlist has one" % (path, len(modules)))
    cells = {}
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if master not in masters:
            raise CheckError("netlist %s: no LEF view of %s (instance %s)" % (path, master, name))
        cells[name.lstrip("\\")] = master
    if not cells:
        raise CheckError("netlist %s: no cell instances" % path)
    return cells


def plain_name(name):
    return name.replace("\\", "").replace("/", ".")


def excluded(name, patterns):
    return any(fnmatch.fnmatchcase(plain_name(name), pattern) for pattern in patterns)


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, passed, text):
        print("%s  %s" % ("PASS" if passed else "FAIL", text))
        if not passed:
            self.failed += 1
        return passed


def check_config(config, report):
    report.check(config.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                 "config: MAX_ROUTING_LAYER is %s (%s)" % (config.get("MAX_ROUTING_LAYER"), TOP_LAYER))
    report.check(config.get("IO_PLACER_H") == WEST_EAST_LAYER,
                 "config: west and east pins on %s (%s)" % (config.get("IO_PLACER_H"), WEST_EAST_LAYER))
    for name, target in (("OUTLINE_UTILIZATION", UTILIZATION), ("OUTLINE_ASPECT_RATIO", ASPECT_RATIO)):
        value = config.get(name)
        report.check(value is not None and abs(float(value) - target) < 1e-9,
                     "config: %s is %s (%s)" % (name, value, target))
    for name, least in (("BANK_CHANNEL", BANK_CHANNEL), ("CONTEXT_CHANNEL", CONTEXT_CHANNEL)):
        value = config.get(name)
        report.check(value is not None and float(value) >= least,
                     "config: %s is %s um (at least %s)" % (name, value, least))
    report.check(config.get("SCAN_CHAIN_CLOCKS", "").split() == CHAIN_CLOCKS,
                 "config: SCAN_CHAIN_CLOCKS is %s" % config.get("SCAN_CHAIN_CLOCKS"))


def row_box(row, sites):
    site, x, y, count_x, count_y, step_x, step_y = row
    if site not in sites:
        raise CheckError("LEF: no site %s" % site)
    width, height = sites[site]
    return (x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height)


def core_box(layout, sites, margin, report):
    if not layout["rows"]:
        raise CheckError("DEF: no ROW")
    boxes = [row_box(row, sites) for row in layout["rows"]]
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    die = layout["die"]
    expected = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    report.check(all(abs(a - b) < 0.06 for a, b in zip((left, bottom, right, top), expected)),
                 "core: rows span %.3f %.3f %.3f %.3f, die less the %.2f um margin is %.3f %.3f %.3f %.3f"
                 % ((left, bottom, right, top, margin) + expected))
    return expected


def check_outline(layout, masters, sites, cells, patterns, spare_prefix, margin, report):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    report.check(abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
                 "die: %.3f x %.3f um, ratio %.5f (%.1f within %.1f%%)"
                 % (width, height, ratio, ASPECT_RATIO, 100 * ASPECT_TOLERANCE))
    report.check(all(abs(a - b) < 1e-6 for a, b in zip(die, FROZEN_DIE)),
                 "die: (%.3f %.3f) to (%.3f %.3f), the outline frozen at RTL freeze" % tuple(die))

    core = core_box(layout, sites, margin, report)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for name, master in cells.items():
        if masters[master]["class"] == "BLOCK":
            size = masters[master]["size"]
            macro_area += size[0] * size[1]
            continue
        if PLAIN_FLOP.match(master) and not excluded(name, patterns):
            master = re.sub(r"^DFF([HL])QNx(\d+)_", r"SDF\1x\2_", master)
            if master not in masters:
                raise CheckError("LEF: no scan twin %s" % master)
        size = masters[master]["size"]
        cell_area += size[0] * size[1]
    utilization = 100 * (cell_area + macro_area) / core_area
    spare_area = 0.0
    spares = 0
    for name, component in layout["components"].items():
        if plain_name(name).startswith(spare_prefix):
            size = masters[component["master"]]["size"]
            spare_area += size[0] * size[1]
            spares += 1
    with_spares = 100 * (cell_area + spare_area + macro_area) / core_area
    report.check(with_spares <= UTILIZATION,
                 "utilization: (%.1f cells with scan flops + %.1f macros) / %.1f core = %.2f%%, "
                 "and %.2f%% with %d spare and tie cells of %.1f um2 (at most %.0f%%)"
                 % (cell_area, macro_area, core_area, utilization, with_spares, spares, spare_area, UTILIZATION))
    return core


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def check_macros(layout, masters, sites, config, core, report):
    macros = {name: component for name, component in layout["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    banks = [name for name, component in macros.items() if component["master"] == config.get("BANK_MACRO")]
    contexts = [name for name, component in macros.items() if component["master"] == config.get("CONTEXT_MACRO")]
    report.check(len(banks) == BANK_COUNT and len(contexts) == 1 and len(macros) == BANK_COUNT + 1,
                 "macros: %d banks, %d context RAM, %d macros in all" % (len(banks), len(contexts), len(macros)))
    centre = (layout["die"][0] + layout["die"][2]) / 2
    boxes = {}
    for name, component in sorted(macros.items()):
        if component["location"] is None:
            report.check(False, "macro %s is not placed" % name)
            continue
        boxes[name] = box_of(component, masters)
    for name, component in sorted(macros.items()):
        if name not in boxes:
            continue
        box = boxes[name]
        report.check(component["orientation"] in UPRIGHT and component["status"] == "FIXED",
                     "macro %s: %s %s" % (plain_name(name), component["status"], component["orientation"]))

        # the pin edge, from the LEF pins of the unturned macro
        pin_x = masters[component["master"]]["pin_x"]
        width = masters[component["master"]]["size"][0]
        left_edge = max(pin_x) < width / 2
        if component["orientation"] in ("FN", "S"):
            left_edge = not left_edge
        needed = CONTEXT_CHANNEL if name in contexts else BANK_CHANNEL
        facing = "west" if left_edge else "east"
        if name in contexts:
            wanted = "west"
        else:
            wanted = "east" if (box[0] + box[2]) / 2 < centre else "west"

        # free width in front of the pin edge, up to the next macro or the core edge
        if left_edge:
            free = box[0] - core[0]
            free = min([free] + [box[0] - other[2] for other_name, other in boxes.items()
                                 if other_name != name and other[2] <= box[0] + 1e-6
                                 and min(box[3], other[3]) > max(box[1], other[1])])
            lane = (box[0] - needed, box[1], box[0], box[3])
        else:
            free = core[2] - box[2]
            free = min([free] + [other[0] - box[2] for other_name, other in boxes.items()
                                 if other_name != name and other[0] >= box[2] - 1e-6
                                 and min(box[3], other[3]) > max(box[1], other[1])])
            lane = (box[2], box[1], box[2] + needed, box[3])
        rows = any(overlap(lane, row_box(row, sites)) for row in layout["rows"])
        report.check(facing == wanted and free >= needed - 1e-6 and rows,
                     "channel of %s: pins face %s (wanted %s), %.2f um free (at least %.0f)%s"
                     % (plain_name(name), facing, wanted, free, needed, "" if rows else ", no rows in it"))
    for name, box in boxes.items():
        others = [plain_name(other) for other, other_box in boxes.items() if other > name and overlap(box, other_box)]
        if others:
            report.check(False, "macro %s overlaps %s" % (plain_name(name), ", ".join(others)))


def check_pins(layout, masters, config, report):
    die = layout["die"]
    banks = [box_of(component, masters) for component in layout["components"].values()
             if component["master"] == config.get("BANK_MACRO") and component["location"]]
    if not banks:
        raise CheckError("DEF: no placed %s" % config.get("BANK_MACRO"))
    stack = (min(box[1] for box in banks), max(box[3] for box in banks))
    layers = {"west": WEST_EAST_LAYER, "east": WEST_EAST_LAYER,
              "north": config.get("IO_PLACER_V"), "south": config.get("IO_PLACER_V")}
    wrong = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {SUPPLY_PIN_LAYER}:
                wrong.append("%s on %s" % (name, " ".join(sorted(set(pin["layers"])))))
            continue
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        side = next((side for side, patterns in SIDES
                     if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)), None)
        if side is None:
            wrong.append("%s has no side" % name)
            continue
        if pin["location"] is None:
            wrong.append("%s is not placed" % name)
            continue
        x, y = pin["location"]
        edges = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        on = min(edges, key=edges.get)
        if edges[on] > 0.5:
            wrong.append("%s is %.2f um inside the %s edge" % (name, edges[on], on))
        elif on != side:
            wrong.append("%s on the %s edge, wanted %s" % (name, on, side))
        if side in ("west", "east") and not stack[0] - 1e-6 <= y <= stack[1] + 1e-6:
            wrong.append("%s at y %.2f, not over the banks (%.2f to %.2f)" % (name, y, stack[0], stack[1]))
        if pin["layers"] != [layers[side]]:
            wrong.append("%s on %s, wanted %s" % (name, " ".join(pin["layers"]) or "no layer", layers[side]))
    signal_pins = sum(1 for pin in layout["pins"].values() if not pin["special"])
    report.check(not wrong and signal_pins > 0,
                 "pins: %d signal pins on their sides and layers, west and east over the banks,"
                 " supply pins on %s%s" % (signal_pins, SUPPLY_PIN_LAYER, "; " + "; ".join(wrong[:10]) if wrong else ""))
    if len(wrong) > 10:
        print("      and %d more" % (len(wrong) - 10))


def check_layers(layout, report):
    def above_top(layer):
        match = METAL.match(layer)
        if match:
            return int(match.group(1)) > int(TOP_LAYER[1:])
        return layer.startswith("V") and layer[1:].isdigit() and int(layer[1:]) >= int(TOP_LAYER[1:])

    signal = sorted(layer for layer in layout["wire_layers"] if above_top(layer))
    grid = sorted(layer for layer in layout["special_layers"] if METAL.match(layer) and layer not in GRID_LAYERS)
    report.check(not signal, "routing: signal wires only up to %s%s"
                 % (TOP_LAYER, " (found on %s)" % " ".join(signal) if signal else ""))
    report.check(not grid and layout["special_layers"],
                 "grid: supply wires on %s" % " ".join(sorted(l for l in layout["special_layers"] if METAL.match(l))))


class Netlist:
    """Connectivity of the DEF's nets, for tracing chains and clocks."""

    def __init__(self, layout, masters):
        self.components = layout["components"]
        self.masters = masters
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = defaultdict(list)
        for net, connections in layout["nets"].items():
            for component, pin in connections:
                if component == "PIN":
                    self.ports[net].append(pin)
                    continue
                self.net_of[(component, pin)] = net
                direction = self.direction(component, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                elif direction == "INPUT":
                    self.loads[net].append((component, pin))

    def direction(self, component, pin):
        master = self.masters.get(self.components[component]["master"])
        if master is None:
            raise CheckError("LEF: no view of %s" % self.components[component]["master"])
        return master["pins"].get(pin)

    def pins(self, component, direction):
        master = self.masters[self.components[component]["master"]]
        return [pin for pin, kind in master["pins"].items() if kind == direction]

    def is_repeater(self, component):
        """A buffer or inverter: one input and one output."""
        if component not in self.components:
            return False
        master = self.components[component]["master"]
        return (not SCAN_FLOP.match(master) and not PLAIN_FLOP.match(master)
                and len(self.pins(component, "INPUT")) == 1 and len(self.pins(component, "OUTPUT")) == 1)

    def source(self, net, through_clock_gates=False):
        """The port or flop output that drives a net, through repeaters."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                inputs = [port for port in self.ports.get(net, [])]
                return ("PIN", inputs[0]) if inputs else None
            component, pin = driver
            if self.is_repeater(component):
                net = self.net_of.get((component, self.pins(component, "INPUT")[0]))
            elif through_clock_gates and "CLK" in self.pins(component, "INPUT"):
                net = self.net_of.get((component, "CLK"))
            else:
                return driver
        return None

    def clock(self, component):
        source = self.source(self.net_of.get((component, "CLK")), through_clock_gates=True)
        return source[1] if source and source[0] == "PIN" else None

    def first_stage(self, flop, clock):
        """Whether the flop's D cone reaches a flop on another clock, or is too large to tell."""
        pending = [self.net_of.get((flop, "D"))]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if len(seen) > 2000:
                return True
            driver = self.driver.get(net)
            if driver is None:
                continue
            component = driver[0]
            master = self.components[component]["master"]
            if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
                if self.clock(component) != clock:
                    return True
                continue
            pending += [self.net_of.get((component, pin)) for pin in self.pins(component, "INPUT")]
        return False

    def next_in_chain(self, net):
        """Scan inputs and ports reached from a net through repeaters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            found += [("PIN", port) for port in self.ports.get(current, []) if port.startswith("scan_out")]
            for component, pin in self.loads.get(current, []):
                if pin == "SI" and SCAN_FLOP.match(self.components[component]["master"]):
                    found.append((component, pin))
                elif self.is_repeater(component):
                    pending.append(self.net_of.get((component, self.pins(component, "OUTPUT")[0])))
        return found


def check_scan(layout, masters, patterns, spare_prefix, report):
    netlist = Netlist(layout, masters)
    components = layout["components"]
    scan_flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}

    # unused spare flops stand on no chain, with clock and scan enable tied
    spare_flops = {name for name in scan_flops
                   if plain_name(name).startswith(spare_prefix) and netlist.clock(name) is None}
    scan_flops -= spare_flops
    tied = [flop for flop in spare_flops
            if netlist.source(netlist.net_of.get((flop, "SE"))) not in (None, ("PIN", SCAN_ENABLE))]
    report.check(len(tied) == len(spare_flops),
                 "unused spare flops: %d, clock and scan enable tied%s"
                 % (len(spare_flops), ", not: " + " ".join(sorted(plain_name(f) for f in set(spare_flops) - set(tied))[:5])
                    if len(tied) != len(spare_flops) else ""))
    plain_flops = {name for name, component in components.items() if PLAIN_FLOP.match(component["master"])}
    kept = {name for name in plain_flops if excluded(name, patterns)}
    report.check(kept and kept == plain_flops and not any(excluded(name, patterns) for name in scan_flops),
                 "scan swap: %d scan flops, %d plain flops kept out (%s)%s"
                 % (len(scan_flops), len(kept), " ".join(patterns),
                    ", unswapped: " + " ".join(sorted(plain_name(n) for n in plain_flops - kept)[:5])
                    if plain_flops - kept else ""))

    port_of = {}
    for net, ports in netlist.ports.items():
        for port in ports:
            port_of[port] = net
    chained = defaultdict(list)
    lengths = []
    for index, wanted in enumerate(CHAIN_CLOCKS):
        scan_in = next((port for port in port_of if plain_name(port) == "scan_in[%d]" % index), None)
        scan_out = "scan_out[%d]" % index
        chain = []
        problem = None
        net = port_of.get(scan_in)
        while problem is None:
            reached = netlist.next_in_chain(net)
            if len(reached) != 1:
                problem = "%d successors after %s" % (len(reached),
                                                      plain_name(chain[-1]) if chain else "scan_in")
                break
            component, pin = reached[0]
            if component == "PIN":
                if plain_name(pin) != scan_out:
                    problem = "ends on %s" % plain_name(pin)
                break
            if component in chained or component in chain:
                problem = "loops back to %s" % plain_name(component)
                break
            chain.append(component)
            net = netlist.net_of.get((component, "QN"))
        for flop in chain:
            chained[flop].append(index)
        clocks = defaultdict(int)
        for flop in chain:
            clocks[netlist.clock(flop)] += 1
        if problem is None and set(clocks) != {wanted}:
            problem = "clocks %s, wanted %s" % (dict(clocks), wanted)
        if problem is None and chain and netlist.first_stage(chain[-1], wanted):
            problem = "ends on %s, a synchronizer's first stage" % plain_name(chain[-1])
        if problem is None and not chain:
            problem = "holds no flop"
        spliced = sum(1 for flop in chain if plain_name(flop).startswith(spare_prefix))
        lengths.append((wanted, len(chain), spliced))
        report.check(problem is None, "chain %d on %s: %d flops%s"
                     % (index, wanted, len(chain), ", " + problem if problem else ""))

    on_chain = spare_flops & set(chained)
    report.check(not on_chain, "unused spare flops on no chain%s"
                 % (" (on a chain: %s)" % " ".join(sorted(plain_name(f) for f in on_chain)[:5]) if on_chain else ""))
    missing = scan_flops - set(chained)
    twice = [flop for flop, chains in chained.items() if len(chains) > 1]
    report.check(not missing and not twice,
                 "chains: every one of %d scan flops in exactly one chain (%d in none, %d in several)"
                 % (len(scan_flops), len(missing), len(twice)))
    # Stitching balances the chains of a clock within one flop. A metal-only
    # change splices spare flops into the chains that run near them, and may
    # put up to two more flops on one chain than on another.
    for clock in sorted(set(CHAIN_CLOCKS)):
        sizes = [length for owner, length, _ in lengths if owner == clock]
        stitched = [length - spliced for owner, length, spliced in lengths if owner == clock]
        report.check(max(stitched) - min(stitched) <= 1 and max(sizes) - min(sizes) <= 3,
                     "chains on %s: %d to %d flops as stitched, %d to %d with %d spliced spare flops"
                     % (clock, min(stitched), max(stitched), min(sizes), max(sizes),
                        sum(spliced for owner, _, spliced in lengths if owner == clock)))

    unconnected = [flop for flop in scan_flops
                   if netlist.source(netlist.net_of.get((flop, "SE"))) != ("PIN", SCAN_ENABLE)]
    report.check(not unconnected, "scan enable: SE of every scan flop from %s%s"
                 % (SCAN_ENABLE, " (not: %s)" % " ".join(plain_name(f) for f in unconnected[:5]) if unconnected else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed (or routed) DEF")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "..", "flow", "config.mk"))
    parser.add_argument("--netlist", help="synthesized netlist; default SYNTH_NETLIST_FILES of the config")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEF files; default the platform's")
    args = parser.parse_args()

    report = Report()
    try:
        config = read_config(args.config)
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", config.get("PLATFORM", "asap7"))
        lefs = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) + \
            [os.path.join(platform, "lef", config.get(name, "") + ".lef") for name in ("BANK_MACRO", "CONTEXT_MACRO")]
        masters, sites = read_lef(lefs)
        netlist_path = args.netlist or config.get("SYNTH_NETLIST_FILES", "")
        if len(netlist_path.split()) != 1:
            raise CheckError("config: SYNTH_NETLIST_FILES should name one netlist, not %r" % netlist_path)
        cells = read_netlist(netlist_path, masters)
        layout = read_def(args.def_file)
        patterns = config.get("SCAN_EXCLUDE", "").split()
        if not patterns:
            raise CheckError("config: no SCAN_EXCLUDE")
        print("Layout check of %s (netlist %s)" % (args.def_file, netlist_path))
        check_config(config, report)
        spare_prefix = config.get("SPARE_PREFIX", "")
        if not spare_prefix:
            raise CheckError("config: no SPARE_PREFIX")
        core = check_outline(layout, masters, sites, cells, patterns, spare_prefix, float(config["OUTLINE_MARGIN"]), report)
        check_macros(layout, masters, sites, config, core, report)
        check_pins(layout, masters, config, report)
        check_layers(layout, report)
        check_scan(layout, masters, patterns, spare_prefix, report)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print("FAIL  cannot check: %s: %s" % (type(error).__name__, error))
        return 2
    print("%d checks failed" % report.failed if report.failed else "All layout checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
