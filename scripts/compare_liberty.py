#!/usr/bin/env python3
"""Compare the block's Liberty views with flat port timing of the same corner."""

import argparse
import bisect
import re
import sys
from collections import defaultdict

# Ports whose first cell sits at the pin agree with flat timing within about
# 0.5 ps. The view's arcs take an ideal ramp at the pin, while flat timing has
# the SDC's driving cell drive the wire from pin to first cell, so a long wire
# there moves the arcs by a few ps (4.4 ps at SS on ahb_hwrite, whose first
# cell stands 78 um inside the die). We allow 5 ps, which still leaves 3 ps of
# the 8 ps hold uncertainty to the next level.
TOLERANCE_PS = 5.0

CLOCK_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
CHECK_ARCS = {"setup_rising": "setup", "hold_rising": "hold"}
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class CheckError(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:-1] if token.startswith('"') else token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def first(self, kind):
        found = [group for group in self.groups if group.kind == kind]
        return found[0] if found else None

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    stream = list(tokens(open(path).read()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise CheckError(f"{path}: ends inside a group")
        token = stream[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}' near token {position}, found '{token}'")
        position += 1
        return token

    def arguments():
        take("(")
        values = []
        while stream[position] != ")":
            token = take()
            if token != ",":
                values.append(token)
        take(")")
        return values

    def body(group):
        take("{")
        while stream[position] != "}":
            name = take()
            if stream[position] == ":":
                take(":")
                value = take()
                while stream[position] != ";":
                    value += " " + take()
                take(";")
                group.attributes[name] = value
            elif stream[position] == "(":
                args = arguments()
                if stream[position] == "{":
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[position] == ";":
                        take(";")
                    group.attributes.setdefault(name, []).append(args)
            else:
                raise CheckError(f"{path}: cannot read '{name} {stream[position]}'")
        take("}")

    name = take()
    if name != "library":
        raise CheckError(f"{path}: does not begin with a library group")
    library = Group(name, arguments())
    body(library)
    return library


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates, path):
        template = group.args[0] if group.args else "scalar"
        values = [numbers(row) for row in group.attributes["values"][0]]
        if template == "scalar":
            self.variables, self.indices = [], []
        else:
            if template not in templates:
                raise CheckError(f"{path}: table template {template} is not defined")
            variables, indices = templates[template]
            for number in (1, 2):
                own = group.attributes.get(f"index_{number}")
                if own:
                    indices = dict(indices)
                    indices[number] = numbers(own[0][0])
            self.variables = variables
            self.indices = [indices[number] for number in range(1, len(variables) + 1)]
        self.values = values
        if len(self.variables) == 2 and (len(values) != len(self.indices[0])
                                         or any(len(row) != len(self.indices[1]) for row in values)):
            raise CheckError(f"{path}: table {template} does not match its indices")

    def lookup(self, point):
        """Bilinear interpolation, linear beyond the last breakpoints as timers do."""
        if not self.variables:
            return self.values[0][0]
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise CheckError(f"no value for table variable {variable}")
            coordinates.append(point[variable])

        def bracket(index, x):
            if len(index) == 1:
                return 0, 0, 0.0
            low = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
            return low, low + 1, (x - index[low]) / (index[low + 1] - index[low])

        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            low, high, weight = bracket(self.indices[0], coordinates[0])
            return row[low] + weight * (row[high] - row[low])
        i0, i1, u = bracket(self.indices[0], coordinates[0])
        j0, j1, v = bracket(self.indices[1], coordinates[1])
        table = self.values
        near = table[i0][j0] + v * (table[i0][j1] - table[i0][j0])
        far = table[i1][j0] + v * (table[i1][j1] - table[i1][j0])
        return near + u * (far - near)


def pin_capacitance(group):
    """{(edge, side): fF}, from the edge's range where the view gives one."""
    plain = float(group.attributes.get("capacitance", "0"))
    found = {}
    for edge, name in (("r", "rise"), ("f", "fall")):
        single = float(group.attributes.get(f"{name}_capacitance", plain))
        low, high = single, single
        if f"{name}_capacitance_range" in group.attributes:
            low, high = (float(value) for value in group.attributes[f"{name}_capacitance_range"][0])
        found[(edge, "min")] = low
        found[(edge, "max")] = high
    return found


def read_view(path):
    """{pin: {"direction": d, "arcs": {(kind, clock, edge): Table}, "other": [types]}}"""
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise CheckError(f"{path}: time unit is {library.attributes.get('time_unit')}, not 1ps")
    load_unit = library.attributes.get("capacitive_load_unit")
    if load_unit != [["1", "fF"]]:
        raise CheckError(f"{path}: load unit is {load_unit}, not 1 fF")
    templates = {}
    for group in library.all("lu_table_template"):
        variables = [group.attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in group.attributes]
        indices = {n: numbers(group.attributes[f"index_{n}"][0][0])
                   for n in (1, 2, 3) if f"index_{n}" in group.attributes}
        templates[group.args[0]] = (variables, indices)
    cells = library.all("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    groups = list(cells[0].all("pin"))
    for bus in cells[0].all("bus"):
        groups += bus.all("pin")
    for group in groups:
        name = group.args[0]
        if ":" in name:
            raise CheckError(f"{path}: pin group {name} names a range")
        pin = pins.setdefault(name, {"direction": group.attributes.get("direction"), "arcs": {}, "other": [],
                                     "capacitance": pin_capacitance(group)})
        for timing in group.all("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in CHECK_ARCS:
                for edge, table in (("r", "rise_constraint"), ("f", "fall_constraint")):
                    if timing.first(table):
                        key = (CHECK_ARCS[kind], clock, edge)
                        if key in pin["arcs"]:
                            raise CheckError(f"{path}: pin {name} has two {kind} arcs from {clock}")
                        pin["arcs"][key] = Table(timing.first(table), templates, path)
            elif kind == "rising_edge":
                side = "min" if "sdf_cond" in timing.attributes else "max"
                for edge, table in (("r", "cell_rise"), ("f", "cell_fall")):
                    if timing.first(table):
                        key = ("output_" + side, clock, edge)
                        if key in pin["arcs"]:
                            raise CheckError(f"{path}: pin {name} has two {side} rising_edge arcs from {clock}")
                        pin["arcs"][key] = Table(timing.first(table), templates, path)
            else:
                pin["other"].append(kind)
    return pins


# flat figures

def read_figures(path):
    figures = {"clocks": {}, "ports": defaultdict(dict), "none": {}, "unclocked": [], "corner": None}
    complete = False
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if complete:
            raise CheckError(f"{path}:{number}: text after the end line")
        kind = fields[0]
        try:
            if kind == "corner" and len(fields) == 2:
                figures["corner"] = fields[1]
            elif kind == "clock" and len(fields) == 7:
                figures["clocks"][fields[1]] = fields[2]
            elif kind in ("setup", "hold") and len(fields) == 9:
                port, clock, edge = fields[1:4]
                figures["ports"][port][(kind, clock, edge)] = {
                    "value": float(fields[4]), "data_slew": float(fields[5]),
                    "clock_slew": float(fields[6]), "path": fields[7], "endpoint": fields[8]}
            elif kind in ("output_max", "output_min") and len(fields) == 7:
                port, clock, edge = fields[1:4]
                figures["ports"][port][(kind, clock, edge)] = {
                    "value": float(fields[4]), "clock_slew": float(fields[5]), "load": float(fields[6]),
                    "path": "check"}
            elif kind == "none" and len(fields) == 3:
                figures["none"][fields[1]] = fields[2]
            elif kind == "unclocked" and len(fields) == 5:
                figures["unclocked"].append(fields[1:])
            elif kind == "end" and len(fields) == 1:
                complete = True
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not complete:
        raise CheckError(f"{path}: ends before its end line")
    if not figures["clocks"]:
        raise CheckError(f"{path}: no clock line")
    return figures


def read_cell_derates(path):
    """The SDC's derates of every cell, early and late."""
    derates = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields or fields[0] != "set_timing_derate" or "-cell_delay" not in fields:
            continue
        if any(field.startswith("[") for field in fields):
            continue
        sides = [side for side in ("early", "late") if f"-{side}" in fields]
        try:
            value = float(fields[-1])
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read the derate in '{line.strip()}'")
        for side in sides or ("early", "late"):
            derates[side] = value
    for side in ("early", "late"):
        if side not in derates:
            raise CheckError(f"{path}: no {side} cell derate for the whole design")
    return derates


def view_value(key, figure, pin, table, derates):
    """What a timer at the next level takes from the view for this arc.

    A check arc is read at the slews of the clock pin and the data pin. A
    clock-to-output arc is read at the clock pin's slew and at the whole load
    of the net, which holds the view's own pin capacitance as well as the
    outside load, and it is derated as a cell is: late for the longest and
    early for the shortest.
    """
    if key[0] in ("setup", "hold"):
        return table.lookup({"related_pin_transition": figure["clock_slew"],
                             "constrained_pin_transition": figure["data_slew"]})
    side = key[0].split("_")[1]
    load = figure["load"] + pin["capacitance"][(key[2], side)]
    value = table.lookup({"input_net_transition": figure["clock_slew"], "total_output_net_capacitance": load})
    return value * derates["late" if side == "max" else "early"]


def group_name(port):
    match = BUS_BIT.match(port)
    return match.group(1) if match else port


def compare(corner, figures_path, view_path, derates, tolerance):
    figures = read_figures(figures_path)
    view = read_view(view_path)
    faults = []
    notes = []
    rows = []
    clock_ports = set(figures["clocks"].values())
    if figures["corner"] != corner:
        faults.append(f"{figures_path} holds corner {figures['corner']}, not {corner}")

    ports = set(figures["ports"]) | set(figures["none"])
    for port in sorted(set(view) - ports):
        faults.append(f"view pin {port} has no flat figure")
    for port in sorted(ports - set(view)):
        faults.append(f"port {port} is not in the view")

    for port in sorted(ports & set(view)):
        pin = view[port]
        skipped = sorted({kind for kind in pin["other"] if port in clock_ports and kind in CLOCK_ARCS})
        if skipped:
            notes.append(f"{port}: clock pin arcs not compared ({', '.join(skipped)})")
        for kind in pin["other"]:
            if kind not in skipped:
                faults.append(f"{port}: arc {kind} is not compared by this check")
        if port in figures["none"]:
            if pin["arcs"]:
                faults.append(f"{port}: flat timing has no path ({figures['none'][port]}) but the view has "
                              f"{len(pin['arcs'])} arcs")
            else:
                notes.append(f"{port}: no arc in the view and no path in flat timing ({figures['none'][port]})")
            continue
        flat = figures["ports"][port]
        for key in sorted(set(pin["arcs"]) - set(flat)):
            faults.append(f"{port}: the view has {key[0]} {key[2]} from {key[1]}, flat timing has none")
        for key in sorted(set(flat) - set(pin["arcs"])):
            faults.append(f"{port}: flat timing has {key[0]} {key[2]} from {key[1]}, the view has none")
        for key in sorted(set(flat) & set(pin["arcs"])):
            figure = flat[key]
            value = view_value(key, figure, pin, pin["arcs"][key], derates)
            difference = value - figure["value"]
            rows.append((port, key, figure, value, difference))
            if abs(difference) > tolerance:
                faults.append(f"{port}: {key[0]} {key[2]} from {key[1]} is {value:.2f} ps in the view and "
                              f"{figure['value']:.2f} ps flat ({difference:+.2f})")
    for port, check, edge, count in figures["unclocked"]:
        notes.append(f"{port}: {count} {check} path(s) on a {edge} edge end at no clocked pin and have no arc")
    for port in sorted({row[0] for row in rows if row[2]["path"] == "bound"}):
        notes.append(f"{port}: flat timing bounds it by set_max_delay; the figure is the same path read as a setup")
    return rows, faults, notes


# report

COLUMNS = [("setup", "setup needed"), ("hold", "hold needed"),
           ("output_max", "clock to output, max"), ("output_min", "clock to output, min")]


def summarize(rows):
    """Per port group and clock: worst flat figure, its view figure, and the largest difference."""
    groups = {}
    for port, key, figure, value, difference in rows:
        group = groups.setdefault((group_name(port), key[1]), {"ports": set(), "worst": {}, "spread": 0.0})
        group["ports"].add(port)
        group["spread"] = max(group["spread"], abs(difference))
        kind = key[0]
        # worst means largest, except the shortest clock-to-output
        sign = -1 if kind == "output_min" else 1
        current = group["worst"].get(kind)
        if current is None or sign * figure["value"] > sign * current[0]:
            group["worst"][kind] = (figure["value"], value)
    return groups


def print_table(corner, groups, tolerance):
    print(f"\n{corner}: worst figure of each port group in ps, flat / view, and the largest difference of any arc")
    header = f"{'group':<22} {'ports':>5} {'clock':<5}"
    for _, title in COLUMNS:
        header += f" {title:>23}"
    header += f" {'max |diff|':>10}  verdict"
    print(header)
    for name, clock in sorted(groups):
        group = groups[(name, clock)]
        line = f"{name:<22} {len(group['ports']):>5} {clock:<5}"
        for kind, _ in COLUMNS:
            if kind in group["worst"]:
                flat, view = group["worst"][kind]
                line += f" {flat:>11.1f} / {view:>9.1f}"
            else:
                line += f" {'-':>23}"
        verdict = "ok" if group["spread"] <= tolerance else "OFF"
        line += f" {group['spread']:>10.2f}  {verdict}"
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "FIGURES", "LIBERTY"),
                        help="corner name, flat figures from port_timing.tcl, and the view of that corner")
    parser.add_argument("--sdc", required=True, help="the SDC whose cell derates the next level applies")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="largest difference in ps")
    parser.add_argument("--detail", help="write every compared arc to this file")
    args = parser.parse_args()

    try:
        derates = read_cell_derates(args.sdc)
    except (CheckError, OSError) as error:
        print(f"BROKEN {error}")
        return 1
    total_faults = 0
    detail = open(args.detail, "w") if args.detail else None
    for corner, figures_path, view_path in args.corner:
        try:
            rows, faults, notes = compare(corner, figures_path, view_path, derates, args.tolerance)
        except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
            print(f"{corner}: BROKEN {error}")
            total_faults += 1
            continue
        if not rows:
            faults.append("no arc was compared")
        print_table(corner, summarize(rows), args.tolerance)
        differences = [row[4] for row in rows]
        if differences:
            print(f"{corner}: {len(rows)} arcs, difference from {min(differences):+.2f} to {max(differences):+.2f} ps")
        for note in notes:
            print(f"{corner}: note {note}")
        for fault in faults:
            print(f"{corner}: FAULT {fault}")
        total_faults += len(faults)
        if detail:
            for port, key, figure, value, difference in rows:
                inputs = " ".join(f"{name}={figure[name]:.3f}" for name in ("data_slew", "clock_slew", "load")
                                  if name in figure)
                detail.write(f"{corner} {port} {key[0]} {key[2]} {key[1]} flat={figure['value']:.3f} "
                             f"view={value:.3f} diff={difference:+.3f} {inputs} {figure['path']}\n")
    if detail:
        detail.close()
    print(f"\nliberty check: {total_faults} faults, tolerance {args.tolerance} ps")
    return 1 if total_faults else 0


if __name__ == "__main__":
    sys.exit(main())
