#!/usr/bin/env python3
"""Hold buffers of a layout by the endpoints they serve, with their area and power."""

import argparse
import collections
import os
import re
import sys

HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
SRAM_MASTERS = {"fakeram_256x128", "fakeram7_64x256"}
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_64x256.lef"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# endpoint kinds
SRAM = "SRAM input"
DATA = "flop D"
SCAN = "flop SI"
PORT = "output port"
OTHER = "other"
MIXED = "mixed"
KINDS = [SRAM, DATA, SCAN, PORT, OTHER, MIXED]
MODES = ["func", "shift", "both", "undecided"]
VTS = ["L", "R", "SL"]

SRAM_GROUPS = {"addr_in": "address", "wd_in": "data", "we_in": "write enable", "ce_in": "chip enable"}
GROUPS = ["address", "data", "write enable", "chip enable"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ASYNC", "ICG")


class InputError(Exception):
    pass


def fail(message):
    print(f"hold report: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# LEF macros

def read_lef(path, macros):
    """Adds each macro's size in um and the direction of each pin bit."""
    macro = None
    pin = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"area": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: unparsed SIZE line")
                macro["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                macro["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
    return macros


def pin_widths(macro):
    """Scalar pins and bus pins of a macro: name -> width, 0 for a scalar."""
    if "widths" in macro:
        return macro["widths"]
    widths = macro["widths"] = {}
    for name in macro["pins"]:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
        else:
            widths[name] = 0
    return widths


# Netlist

def statements(path):
    """Token lists of the statements of a structural netlist, escaped names kept whole."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//[^\n]*", " ", text)
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise InputError("netlist ends inside a statement: " + " ".join(statement[:8]))


def name_of(token):
    if token.startswith("\\"):
        return token[1:]
    if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", token):
        raise InputError(f"not a name: {token}")
    return token


class Netlist:
    def __init__(self):
        self.module = None
        self.ranges = {}
        self.scalars = set()
        self.inputs = set()
        self.outputs = set()
        self.cells = {}

    def bits(self, tokens, position):
        """Net bits of one connection expression, most significant first, and the next position."""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while True:
                part, position = self.bits(tokens, position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
                elif tokens[position] == "}":
                    return bits, position + 1
                else:
                    raise InputError(f"unexpected {tokens[position]} in a concatenation")
        if "'" in token:
            width = int(token.split("'")[0])
            return [None] * width, position + 1
        name = name_of(token)
        if name not in self.scalars and name not in self.ranges:
            raise InputError(f"net {name} is not declared")
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == "]":
                return [f"{name}[{int(tokens[position + 1])}]"], position + 3
            if tokens[position + 2] == ":" and tokens[position + 4] == "]":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
            raise InputError(f"unparsed select after {name}")
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position
        return [name], position

    def declare(self, tokens):
        kind = tokens[0]
        position = 1
        span = None
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] != ":" or tokens[position + 4] != "]":
                raise InputError("unparsed range: " + " ".join(tokens[:8]))
            span = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        for token in tokens[position:]:
            if token == ",":
                continue
            name = name_of(token)
            if span:
                self.ranges[name] = span
            else:
                self.scalars.add(name)
            if kind in {"input", "output", "inout"}:
                names = [name]
                if span:
                    step = -1 if span[0] >= span[1] else 1
                    names = [f"{name}[{index}]" for index in range(span[0], span[1] + step, step)]
                (self.inputs if kind == "input" else self.outputs).update(names)

    def instance(self, tokens):
        master, name = tokens[0], name_of(tokens[1])
        if tokens[2] != "(" or tokens[-1] != ")":
            raise InputError("unparsed statement: " + " ".join(tokens[:8]))
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise InputError(f"unparsed connection in {name}: " + " ".join(tokens[position:position + 6]))
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                bits = []
            else:
                bits, position = self.bits(tokens, position)
                if tokens[position] != ")":
                    raise InputError(f"unparsed connection {name}/{pin}")
            pins[pin] = bits
            position += 1
            if tokens[position] == ",":
                position += 1
            elif position != len(tokens) - 1:
                raise InputError(f"no comma after {name}/{pin}")
        if name in self.cells:
            raise InputError(f"instance {name} appears twice")
        self.cells[name] = (master, pins)


def read_netlist(path):
    netlist = Netlist()
    ended = False
    for tokens in statements(path):
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            if netlist.module is not None:
                raise InputError("more than one module; the netlist must be flat")
            netlist.module = name_of(tokens[1])
        elif head in DECLARATIONS:
            netlist.declare(tokens)
        elif head == "endmodule":
            ended = True
        elif len(tokens) >= 4 and re.match(r"^[A-Za-z_]\w*$", head):
            netlist.instance(tokens)
        else:
            raise InputError("unparsed statement: " + " ".join(tokens[:8]))
    if netlist.module is None:
        raise InputError("no module in the netlist")
    if not ended:
        raise InputError("the netlist has no endmodule; it may be cut short")
    return netlist


def connect(netlist, macros):
    """Driver and loads of every net, with the pin bits named as in the LEF."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        macro = macros.get(master)
        if macro is None:
            raise InputError(f"no LEF macro for {master} ({name})")
        widths = pin_widths(macro)
        for pin, bits in pins.items():
            if pin not in widths:
                raise InputError(f"{master} has no pin {pin} ({name})")
            width = widths[pin]
            if width and bits and len(bits) != width:
                raise InputError(f"{name}/{pin} connects {len(bits)} bits to a {width}-bit pin")
            if not width and len(bits) > 1:
                raise InputError(f"{name}/{pin} connects {len(bits)} bits to a scalar pin")
            for position, net in enumerate(bits):
                if net is None:
                    continue
                bit = f"{pin}[{width - 1 - position}]" if width else pin
                direction = macro["pins"][bit]
                if direction == "OUTPUT":
                    drivers[net] = (name, bit)
                else:
                    loads[net].append((name, bit))
    for port in netlist.inputs:
        drivers[port] = (None, port)
    for port in netlist.outputs:
        loads[port].append((None, port))
    return drivers, loads


# Hold buffers

def endpoint_kind(netlist, instance, pin):
    if instance is None:
        return PORT, "output port"
    master = netlist.cells[instance][0]
    if master in SRAM_MASTERS:
        base = pin.split("[")[0]
        if base in SRAM_GROUPS:
            return SRAM, SRAM_GROUPS[base]
        return OTHER, f"SRAM {base}"
    if master.startswith("SDF"):
        if pin == "SI":
            return SCAN, "SI"
        if pin == "D":
            return DATA, "D"
        return OTHER, f"scan flop {pin}"
    if master.startswith("ICG"):
        return OTHER, f"clock gate {pin}"
    if pin == "D":
        return DATA, "D"
    return OTHER, f"flop {pin}"


def output_nets(netlist, macros, name):
    master, pins = netlist.cells[name]
    nets = []
    for pin, bits in pins.items():
        width = pin_widths(macros[master])[pin]
        for position, net in enumerate(bits):
            bit = f"{pin}[{width - 1 - position}]" if width else pin
            if net is not None and macros[master]["pins"][bit] == "OUTPUT":
                nets.append(net)
    return nets


def stops_search(master):
    return master in SRAM_MASTERS or master.startswith(SEQUENTIAL)


def trace(netlist, macros, loads, holds):
    """Timing endpoints behind each hold buffer, each marked if logic lies between them.

    The search runs through further hold buffers first, then through any
    combinational cell, and ends at flop, clock gate and SRAM pins and at
    output ports. Logic must be crossed, because the repair often pads a
    flop's QN ahead of the inverter that feeds an SRAM pin.
    """
    outputs = {}
    ends = {}
    for buffer in holds:
        reached = {}
        logic = []
        stack = [buffer]
        seen = set()
        for via_logic in (False, True):
            while stack:
                cell = stack.pop()
                if cell in seen:
                    continue
                seen.add(cell)
                if cell not in outputs:
                    outputs[cell] = output_nets(netlist, macros, cell)
                for net in outputs[cell]:
                    for instance, pin in loads.get(net, []):
                        if instance is None or stops_search(netlist.cells[instance][0]):
                            reached.setdefault((instance, pin), via_logic)
                        elif via_logic or instance in holds:
                            stack.append(instance)
                        else:
                            logic.append(instance)
            stack = logic
        ends[buffer] = reached
    return ends


def mode_of(kinds):
    """Mode by endpoint kind: scan pins are taken as shift, data, SRAM and port pins as func.

    The flops' SI and D pins keep an unconditioned hold check, so both modes
    time both pins. The mode named here is that of the path, not the only
    scene in which the buffer is needed.
    """
    shift = SCAN in kinds
    func = bool(kinds & {SRAM, DATA, PORT})
    if shift and func:
        return "both"
    if shift:
        return "shift"
    if func:
        return "func"
    return "undecided"


def read_power(path, holds, netlist):
    power = {}
    total = 0.0
    with open_text(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: unparsed row: {line[:120].rstrip()}")
            try:
                value = float(fields[5])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed power {fields[5]}")
            total += value
            # the netlist leaves out the fill, tap and decap cells
            if fields[0] not in netlist.cells:
                if PHYSICAL_ONLY.match(fields[1]):
                    continue
                raise InputError(f"{path}:{number}: {fields[0]} is not in the netlist")
            if fields[0] in holds:
                if fields[1] != netlist.cells[fields[0]][0]:
                    raise InputError(f"{fields[0]} is {fields[1]} in the power table but "
                                     f"{netlist.cells[fields[0]][0]} in the netlist")
                power[fields[0]] = value
    missing = sorted(name for name in holds if name not in power)
    if missing:
        raise InputError(f"{len(missing)} hold buffers are not in the power table, {missing[0]} first")
    return power, total


# Report

class Tally:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.power = 0.0
        self.via_logic = 0
        self.vts = collections.Counter()

    def add(self, area, power, vt, via_logic):
        self.count += 1
        self.area += area
        self.power += power
        self.via_logic += via_logic
        self.vts[vt] += 1

    def row(self, label):
        mix = "".join(f"{self.vts[vt]:7d}" for vt in VTS)
        return (f"  {label:14s} {self.count:7d} {self.via_logic:9d} {self.area:9.2f} "
                f"{self.power * 1e3:9.3f}{mix}")


HEADING = (f"  {'':14s} {'buffers':>7s} {'via logic':>9s} {'area um2':>9s} {'power mW':>9s}"
           + "".join(f"{vt:>7s}" for vt in VTS))


def lef_paths(args):
    if args.lef:
        return args.lef
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise InputError("FLOW_HOME is not set and no --lef is given")
    return [os.path.join(flow_home, "platforms", "asap7", "lef", name) for name in LEF_FILES]


def report(args):
    macros = {}
    for path in lef_paths(args):
        read_lef(path, macros)
    for master in SRAM_MASTERS:
        if master not in macros:
            raise InputError(f"no LEF macro for the SRAM {master}")

    netlist = read_netlist(args.netlist)
    drivers, loads = connect(netlist, macros)

    holds = {name for name in netlist.cells if HOLD_NAME.match(name)}
    if not holds:
        raise InputError(f"no hold buffers (hold<N>) in {args.netlist}")
    for name in holds:
        master, pins = netlist.cells[name]
        if not BUFFER_MASTER.match(master) or set(pins) != {"A", "Y"} or len(pins["Y"]) != 1:
            raise InputError(f"{name} is a {master}, not a buffer")
        if macros[master]["area"] is None:
            raise InputError(f"no SIZE for {master} in the LEF files")
    ends = trace(netlist, macros, loads, holds)
    power, table_total = read_power(args.instances, holds, netlist)

    # buffers by kind and by mode
    by_kind = collections.defaultdict(Tally)
    by_mode = collections.defaultdict(Tally)
    mixes = collections.Counter()
    others = collections.Counter()
    sram_buffers = collections.defaultdict(set)
    sram_pins = collections.defaultdict(set)
    for name in sorted(holds):
        master = netlist.cells[name][0]
        kinds = set()
        for (instance, pin), via_logic in ends[name].items():
            kind, detail = endpoint_kind(netlist, instance, pin)
            kinds.add(kind)
            if kind == OTHER:
                others[detail] += 1
            if kind == SRAM:
                sram_buffers[(instance, detail)].add(name)
                sram_pins[(instance, detail)].add(pin)
        if not kinds:
            kinds.add(OTHER)
            others["no endpoint"] += 1
        kind = next(iter(kinds)) if len(kinds) == 1 else MIXED
        if kind == MIXED:
            mixes[" + ".join(entry for entry in KINDS if entry in kinds)] += 1
        via_logic = any(ends[name].values())
        vt = VT_SUFFIX.search(master).group(1)
        for tally in (by_kind[kind], by_mode[mode_of(kinds)], by_kind["all"]):
            tally.add(macros[master]["area"], power[name], vt, via_logic)

    # chains of hold buffers
    def follower_holds(buffer):
        return [instance for instance, _ in loads.get(netlist.cells[buffer][1]["Y"][0], []) if instance in holds]

    def first_in_chain(buffer):
        net = netlist.cells[buffer][1]["A"][0] if netlist.cells[buffer][1]["A"] else None
        return drivers.get(net, (None,))[0] not in holds

    length = {}
    for buffer in holds:
        pending = [buffer]
        while pending:
            current = pending[-1]
            waiting = [follower for follower in follower_holds(current) if follower not in length]
            if any(follower in pending for follower in waiting):
                raise InputError(f"hold buffers form a loop at {current}")
            if waiting:
                pending.extend(waiting)
                continue
            pending.pop()
            length[current] = 1 + max((length[follower] for follower in follower_holds(current)), default=0)
    lengths = collections.Counter(length[name] for name in holds if first_in_chain(name))

    cell_area = sum(macros[master]["area"] for master, _ in netlist.cells.values()
                    if master not in SRAM_MASTERS and not PHYSICAL_ONLY.match(master))
    total = by_kind["all"]

    lines = [
        f"Hold buffers of {netlist.module}",
        f"  netlist      {args.netlist}",
        f"  power table  {args.instances}",
        f"  counted      cells named hold<N>, which the hold repair inserts",
        f"  {total.count} buffers in {sum(lengths.values())} chains, {total.area:.2f} um2 "
        f"({total.area / cell_area * 100:.2f}% of the {cell_area:.2f} um2 of standard cells), "
        f"{total.power * 1e3:.3f} mW ({total.power / table_total * 100:.2f}% of the table's "
        f"{table_total * 1e3:.3f} mW)",
        "",
        "By endpoint kind (via logic: buffers that reach an endpoint through other cells)",
        HEADING,
    ]
    lines += [by_kind[kind].row(kind) for kind in KINDS]
    lines.append(total.row("all"))
    lines += [
        "",
        "By mode, from the endpoints (SI only: shift; D, SRAM and port pins only: func; SI and either: both)",
        "  The SI and D hold checks carry no mode condition, so shift names the scan path, not the only scene that needs it.",
        HEADING,
    ]
    lines += [by_mode[mode].row(mode) for mode in MODES]
    lines += ["", "Mixed buffers by the kinds they reach"]
    lines += [f"  {combination:40s} {count:7d}" for combination, count in mixes.most_common()] or ["  none"]
    lines += ["", "Other endpoint pins (one count per buffer and pin)"]
    lines += [f"  {detail:40s} {count:7d}" for detail, count in others.most_common()] or ["  none"]
    lines += ["", "Chains by length in buffers"]
    lines.append("  " + "  ".join(f"{size}: {count}" for size, count in sorted(lengths.items())))

    # SRAM inputs
    lines += ["", "SRAM inputs by macro: hold buffers, and pins behind them of the group's pins"]
    lines.append(f"  {'macro':24s} {'master':16s}" + "".join(f"{group:>18s}" for group in GROUPS))
    group_total = collections.Counter()
    for instance in sorted(name for name, (master, _) in netlist.cells.items() if master in SRAM_MASTERS):
        master = netlist.cells[instance][0]
        widths = pin_widths(macros[master])
        cells = []
        for group in GROUPS:
            base = next(pin for pin, label in SRAM_GROUPS.items() if label == group)
            buffers = len(sram_buffers[(instance, group)])
            group_total[group] += buffers
            pins = f"{len(sram_pins[(instance, group)])} of {widths.get(base) or 1}"
            cells.append(f"{buffers:5d} {pins:>10s}")
        lines.append(f"  {instance:24s} {master:16s}" + "".join(f"{cell:>18s}" for cell in cells))
    lines.append(f"  {'all macros':41s}" + "".join(f"{group_total[group]:7d}{'':11s}" for group in GROUPS))
    sram_all = set().union(*sram_buffers.values())
    lines.append(f"  {len(sram_all)} buffers reach SRAM inputs, and one that reaches several groups or macros "
                 f"is counted in each.")
    return "\n".join(line.rstrip() for line in lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the final netlist that sign-off judged")
    parser.add_argument("--lef", action="append", help="LEF file with cell sizes and pins (repeat); "
                        "the ASAP7 standard-cell and SRAM LEFs under $FLOW_HOME by default")
    parser.add_argument("-o", "--output", required=True, help="file for the report")
    args = parser.parse_args()

    # A report left from an earlier run goes, so that no stale table stands beside a failure.
    try:
        text = report(args)
    except InputError as error:
        if os.path.exists(args.output):
            os.remove(args.output)
        fail(str(error))
    sys.stdout.write(text)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
