#!/usr/bin/env python3
"""Spare cells of a srs_tracker DEF with their ties, for the metal-only change hand-off."""

import argparse
import os
import re
import sys
from collections import Counter, namedtuple

PLATFORM = "/opt/orfs/flow/platforms/asap7"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(g\d+)_([a-z0-9_]+)_(\d+)$")
TIE_SUFFIX = "_tie"
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SUPPLY_USES = ("POWER", "GROUND")

Master = namedtuple("Master", "name cls width height pins")
Component = namedtuple("Component", "name master x y orient")
Spare = namedtuple("Spare", "name group cell number master x y orient tie")


class SpareError(Exception):
    pass


def open_text(path, what):
    try:
        return open(path, errors="replace")
    except OSError as error:
        raise SpareError("cannot read %s %s: %s" % (what, path, error.strerror))


def short_name(master):
    return CELL_SUFFIX.sub("", master)


def kind_name(master):
    """A spare's kind as the flow names it: INVx2 for an LVT cell, BUFx6f_SL for another."""
    return re.sub(r"_ASAP7_75t_", "_", re.sub(r"_ASAP7_75t_L$", "", master))


def signal_inputs(master):
    return sorted(pin for pin, info in master.pins.items()
                  if info["direction"] == "INPUT" and info["use"] not in SUPPLY_USES)


def read_lef(paths):
    """Macros of LEF files: class, size in um and signal pin directions."""
    masters = {}
    for path in paths:
        with open_text(path, "LEF") as lef:
            name = None
            pin = None
            fields = {}
            pins = {}
            for line in lef:
                tokens = line.split()
                if not tokens:
                    continue
                keyword = tokens[0]
                if keyword == "MACRO" and len(tokens) > 1:
                    name, fields, pins, pin = tokens[1], {}, {}, None
                elif name is None:
                    continue
                elif keyword == "CLASS" and pin is None and "class" not in fields:
                    fields["class"] = " ".join(tokens[1:]).rstrip(" ;")
                elif keyword == "SIZE" and len(tokens) >= 4 and pin is None:
                    fields["size"] = (float(tokens[1]), float(tokens[3]))
                elif keyword == "PIN" and len(tokens) > 1:
                    pin = tokens[1]
                    pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif keyword == "DIRECTION" and pin is not None:
                    pins[pin]["direction"] = tokens[1].rstrip(";")
                elif keyword == "USE" and pin is not None:
                    pins[pin]["use"] = tokens[1].rstrip(";")
                elif keyword == "END" and len(tokens) > 1:
                    if pin is not None and tokens[1] == pin:
                        pin = None
                    elif tokens[1] == name:
                        if "size" not in fields:
                            raise SpareError("LEF %s: macro %s has no SIZE" % (path, name))
                        masters[name] = Master(name, fields.get("class", ""), fields["size"][0],
                                               fields["size"][1], pins)
                        name = None
    return masters


def cell_lefs(platform):
    return [os.path.join(platform, "lef", name) for name in CELL_LEFS]


def read_masters(platform, layout, extra=()):
    """Cell LEFs of the kit, and the LEF of each block master that the DEF places."""
    masters = read_lef(cell_lefs(platform) + list(extra))
    missing = sorted({c.master for c in layout.components.values()} - set(masters))
    block_lefs = [os.path.join(platform, "lef", name + ".lef") for name in missing]
    masters.update(read_lef([path for path in block_lefs if os.path.exists(path)]))
    missing = sorted({c.master for c in layout.components.values()} - set(masters))
    if missing:
        raise SpareError("no LEF macro for %d masters of the DEF, such as %s"
                         % (len(missing), ", ".join(missing[:5])))
    return masters


class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.gcell_grid = {}
        self.components = {}
        self.connections = {}


def statements(lines):
    """Token lists of the '- ... ;' statements of one DEF section."""
    tokens = []
    for line in lines:
        if line.startswith("END "):
            if tokens:
                raise SpareError("DEF: unfinished statement %r" % " ".join(tokens[:6]))
            return
        parts = line.split()
        if not parts:
            continue
        tokens.extend(parts)
        if parts[-1] == ";":
            yield tokens
            tokens = []
    raise SpareError("DEF: a section has no END")


def read_components(layout, lines):
    for tokens in statements(lines):
        if tokens[0] != "-" or len(tokens) < 3:
            raise SpareError("DEF COMPONENTS: cannot read %r" % " ".join(tokens[:6]))
        x = y = None
        orient = ""
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                x = int(tokens[index + 2])
                y = int(tokens[index + 3])
                orient = tokens[index + 5]
                break
        if x is None:
            raise SpareError("DEF COMPONENTS: %s is not placed" % tokens[1])
        layout.components[tokens[1]] = Component(tokens[1], tokens[2], x, y, orient)


def read_nets(layout, lines, keep):
    """Pin connections of the nets, kept only for instances that keep() accepts.

    Routing is skipped line by line, which is what keeps a routed DEF quick to read.
    """
    net = None
    open_header = False
    for line in lines:
        text = line.lstrip()
        if text.startswith("END NETS"):
            return
        if text.startswith("- "):
            tokens = text.split()
            net = tokens[1]
            tokens = tokens[2:]
            open_header = True
        elif open_header:
            tokens = text.split()
        else:
            continue
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("+", ";"):
                open_header = False
                break
            if token == "(":
                if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                    raise SpareError("DEF NETS: cannot read a connection of net %s" % net)
                instance, pin = tokens[index + 1], tokens[index + 2]
                if instance != "PIN" and keep(instance):
                    layout.connections[(instance, pin)] = net
                index += 4
            else:
                raise SpareError("DEF NETS: cannot read net %s at %r" % (net, token))
    raise SpareError("DEF: the NETS section has no END")


def read_def(path, keep_connections=None):
    """Units, die, rows, gcell grid and placed components of a DEF; nets on request."""
    layout = Layout(path)
    found = set()
    with open_text(path, "DEF") as lines:
        for line in lines:
            tokens = line.split()
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "UNITS" and len(tokens) >= 4:
                layout.dbu = int(tokens[3])
            elif keyword == "DIEAREA":
                numbers = [int(t) for t in tokens if re.match(r"^-?\d+$", t)]
                if len(numbers) == 4:
                    layout.die = tuple(numbers)
            elif keyword == "ROW" and len(tokens) >= 12:
                layout.rows.append({"x": int(tokens[3]), "y": int(tokens[4]), "orient": tokens[5],
                                    "count": int(tokens[7]), "step": int(tokens[11])})
            elif keyword == "GCELLGRID":
                layout.gcell_grid[tokens[1]] = (int(tokens[2]), int(tokens[4]), int(tokens[6]))
            elif keyword == "COMPONENTS":
                read_components(layout, lines)
                found.add("COMPONENTS")
            elif keyword == "NETS":
                if keep_connections is None:
                    found.add("NETS")
                    break
                read_nets(layout, lines, keep_connections)
                found.add("NETS")
    if layout.dbu is None or layout.die is None:
        raise SpareError("%s is no DEF with UNITS and a rectangular DIEAREA" % path)
    if "COMPONENTS" not in found:
        raise SpareError("DEF %s has no COMPONENTS section" % path)
    if keep_connections is not None and "NETS" not in found:
        raise SpareError("DEF %s has no NETS section" % path)
    return layout


def find_spares(layout, masters):
    """Spares of the DEF paired with their ties, by name; the problems found on the way.

    A spare with no input (a tie cell kept as a spare) needs no tie of its own.
    """
    spares = []
    problems = []
    ties = set()
    for name, component in layout.components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        if name.endswith(TIE_SUFFIX):
            ties.add(name)
            continue
        match = SPARE_NAME.match(name)
        if not match:
            problems.append("%s: a name with the spare prefix that is no spare's name" % name)
            continue
        group, cell, number = match.groups()
        if kind_name(component.master).lower() != cell:
            problems.append("%s: the name says %s but the cell is %s" % (name, cell, component.master))
        tie = name + TIE_SUFFIX
        if tie not in layout.components:
            if signal_inputs(masters[component.master]):
                problems.append("%s: no tie %s" % (name, tie))
            tie = None
        spares.append(Spare(name, group, kind_name(component.master), int(number), component.master,
                            component.x, component.y, component.orient, tie))
    for tie in sorted(ties - {spare.tie for spare in spares}):
        problems.append("%s: a tie with no spare" % tie)
    spares.sort(key=lambda spare: (spare.group, spare.cell, spare.number))
    return spares, ties, problems


def check_ties(layout, masters, spares, used=None):
    """Every signal input of a spare on the output net of its own tie cell.

    With used given, a spare that a metal-only change has wired, with at least
    one input off its tie, goes into used instead.
    """
    problems = []
    for spare in spares:
        if spare.tie is None:
            continue
        tie_master = masters[layout.components[spare.tie].master]
        if tie_master.cls != "CORE TIELOW":
            problems.append("%s: %s is a %s, not a tie-low cell" % (spare.name, spare.tie, tie_master.name))
            continue
        outputs = [pin for pin, info in tie_master.pins.items()
                   if info["direction"] == "OUTPUT" and info["use"] not in SUPPLY_USES]
        tie_nets = {layout.connections.get((spare.tie, pin)) for pin in outputs} - {None}
        if len(tie_nets) != 1:
            problems.append("%s: its tie %s drives no net" % (spare.name, spare.tie))
            continue
        tie_net = tie_nets.pop()
        inputs = signal_inputs(masters[spare.master])
        if not inputs:
            problems.append("%s: %s has a tie but no input in the LEF" % (spare.name, spare.master))
        if used is not None and any(layout.connections.get((spare.name, pin)) not in (None, tie_net)
                                    for pin in inputs):
            used.add(spare.name)
            continue
        for pin in inputs:
            net = layout.connections.get((spare.name, pin))
            if net is None:
                problems.append("%s: input %s is not connected (tie net %s)" % (spare.name, pin, tie_net))
            elif net != tie_net:
                problems.append("%s: input %s is on net %s, not on its tie net %s"
                                % (spare.name, pin, net, tie_net))
    return problems


def fail_on(problems, what):
    if problems:
        for problem in problems[:20]:
            print("  " + problem, file=sys.stderr)
        if len(problems) > 20:
            print("  ... and %d more" % (len(problems) - 20), file=sys.stderr)
        raise SpareError("%d %s" % (len(problems), what))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the layout")
    parser.add_argument("-o", "--output", required=True, help="spare list to write (TSV)")
    parser.add_argument("--platform", default=PLATFORM, help="ASAP7 platform folder (default %(default)s)")
    parser.add_argument("--used", action="store_true",
                        help="mark the spares that a metal-only change has wired instead of failing on them")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file, keep_connections=lambda name: name.startswith(SPARE_PREFIX))
        masters = read_masters(args.platform, layout)
        spares, ties, problems = find_spares(layout, masters)
        if not spares:
            raise SpareError("DEF %s holds no spare cell (no instance named %s*)"
                             % (args.def_file, SPARE_PREFIX))
        fail_on(problems, "spare names or ties are wrong")
        used = set() if args.used else None
        fail_on(check_ties(layout, masters, spares, used), "spare inputs are not on their tie")
        if args.used and not used:
            raise SpareError("--used: no spare of %s is wired" % args.def_file)
    except SpareError as error:
        print("spare_list: %s" % error, file=sys.stderr)
        return 1

    scale = float(layout.dbu)
    try:
        with open(args.output, "w") as out:
            out.write("# Generated by scripts/spare_list.py from %s\n" % args.def_file)
            if used is None:
                out.write("# instance\tkind\tx_um\ty_um\torientation\ttie\n")
            else:
                out.write("# instance\tkind\tx_um\ty_um\torientation\ttie\tstate\n")
            for spare in spares:
                line = "%s\t%s\t%.3f\t%.3f\t%s\t%s" % (spare.name, spare.master, spare.x / scale,
                                                      spare.y / scale, spare.orient, spare.tie or "-")
                if used is not None:
                    line += "\t" + ("used" if spare.name in used else "free")
                out.write(line + "\n")
    except OSError as error:
        print("spare_list: cannot write %s: %s" % (args.output, error.strerror), file=sys.stderr)
        return 1

    counts = Counter(spare.cell for spare in spares)
    by_kind = ", ".join("%d %s" % (counts[cell], cell) for cell in sorted(counts, key=lambda c: (-counts[c], c)))
    print("spare_list: %d spares (%s) and %d ties in %s" % (len(spares), by_kind, len(ties), args.output))
    if used is not None:
        print("spare_list: %d spares used by a metal-only change, %d free" % (len(used), len(spares) - len(used)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
