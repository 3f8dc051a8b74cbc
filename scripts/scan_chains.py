#!/usr/bin/env python3
"""Scan chains of a flat ASAP7 netlist: length, inversion parity and clock of each."""

import argparse
import re
import sys

# chains 0 to 6 on clk, chain 7 on hclk
CHAIN_CLOCKS = ["clk"] * 7 + ["hclk"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"wire", "tri", "supply0", "supply1"}

# cell families, by ASAP7 master name
STANDARD_CELL = re.compile(r"^([A-Za-z0-9]+?)x[0-9p]+[A-Za-z]*_ASAP7_75t_(L|R|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                raise NetlistError("statement not ended before endmodule: " + " ".join(statement[:6]))
            yield [token]
        elif token == "module" and statement:
            raise NetlistError("statement not ended before module: " + " ".join(statement[:6]))
        else:
            statement.append(token)
    if statement:
        raise NetlistError("text after the last statement: " + " ".join(statement[:6]))


def net_name(tokens):
    """One net from the tokens of a connection: name, or name and bit."""
    if len(tokens) == 1 and (tokens[0].startswith("\\") or IDENTIFIER.match(tokens[0])):
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return f"{tokens[0]}[{tokens[2]}]"
    return None


def parse_connections(tokens, where):
    """Pin to net of '.PIN(NET), ...'; a bus or concatenation maps to None."""
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise NetlistError(f"unparsed connection in {where}: " + " ".join(tokens[position:position + 6]))
        pin = tokens[position + 1]
        depth = 0
        end = position + 2
        while True:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        inner = tokens[position + 3:end]
        pins[pin] = net_name(inner) if inner else None
        position = end + 1
        if position < len(tokens):
            if tokens[position] != ",":
                raise NetlistError(f"unparsed connection in {where}: " + " ".join(tokens[position:position + 6]))
            position += 1
    return pins


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    instances = {}
    modules = 0
    ended = 0
    for statement in statements(text):
        head = statement[0] if statement else ""
        if head == "module":
            modules += 1
            continue
        if head == "endmodule":
            ended += 1
            continue
        if head in ("input", "output", "inout"):
            width = 1
            names = statement[1:]
            if names and names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                width = abs(msb - lsb) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    ports[name] = (head, width)
            continue
        if head in DECLARATIONS:
            continue
        if (len(statement) >= 4 and IDENTIFIER.match(head)
                and (IDENTIFIER.match(statement[1]) or statement[1].startswith("\\"))
                and statement[2] == "(" and statement[-1] == ")"):
            name = statement[1]
            if name in instances:
                raise NetlistError(f"instance {name} appears twice")
            instances[name] = (head, parse_connections(statement[3:-1], name))
            continue
        raise NetlistError("unparsed statement: " + " ".join(statement[:8]))
    if modules != 1 or ended != 1:
        raise NetlistError(f"expected one flat module, found {modules} begun and {ended} ended")
    return ports, instances


def family(master):
    match = STANDARD_CELL.match(master)
    return match.group(1) if match else None


class Netlist:
    def __init__(self, path):
        self.ports, self.instances = read_netlist(path)
        self.drivers = {}
        for name, (direction, width) in self.ports.items():
            if direction != "input":
                continue
            for bit in ([name] if width == 1 else [f"{name}[{index}]" for index in range(width)]):
                self.drivers[bit] = ("port", name)
        for name, (master, pins) in self.instances.items():
            if family(master) is None:
                continue
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net is not None:
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin)
        self.clock_of = {}
        self.enable_of = {}

    def driver(self, net):
        return self.drivers.get(net)

    def trace_clock(self, net):
        """Clock port behind a CLK net, through buffers, inverters and clock gates."""
        path = []
        while net not in self.clock_of:
            path.append(net)
            source = self.driver(net)
            if source is None:
                result = None
                break
            name, pin = source
            if name == "port":
                result = pin
                break
            master, pins = self.instances[name]
            kind = family(master)
            if BUFFER.match(kind) or INVERTER.match(kind):
                net = pins.get("A")
            elif CLOCK_GATE.match(kind):
                net = pins.get("CLK")
            else:
                result = None
                break
            if net is None or net in path:
                result = None
                break
        else:
            result = self.clock_of[net]
        for seen in path:
            self.clock_of[seen] = result
        return result

    def trace_enable(self, net):
        """Port and inversion count behind an SE net, through buffers and inverters."""
        path = []
        inversions = 0
        port = None
        while True:
            if net in self.enable_of:
                port, below = self.enable_of[net]
                inversions += below
                break
            if net is None or net in path:
                break
            path.append((net, inversions))
            source = self.driver(net)
            if source is None:
                break
            name, pin = source
            if name == "port":
                port = pin
                break
            master, pins = self.instances[name]
            kind = family(master)
            if BUFFER.match(kind):
                net = pins.get("A")
            elif INVERTER.match(kind):
                net = pins.get("A")
                inversions += 1
            else:
                break
        for seen, depth in path:
            self.enable_of[seen] = (port, inversions - depth)
        return port, inversions


def trace_chain(netlist, index, owner):
    """Walks chain index back from scan_out; returns flops in shift order and the counts.

    The walk goes backwards because every net has exactly one driver, while a QN
    also feeds the logic around the flop.
    """
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    buffers = 0
    visited = set()
    while True:
        if net in visited:
            raise NetlistError(f"chain {index}: net {net} closes a loop")
        visited.add(net)
        source = netlist.driver(net)
        if source is None:
            raise NetlistError(f"chain {index}: net {net} has no driver")
        name, pin = source
        if name == "port":
            if net != f"scan_in[{index}]":
                raise NetlistError(f"chain {index}: starts at port {net}, not scan_in[{index}]")
            break
        master, pins = netlist.instances[name]
        kind = family(master)
        if SCAN_FLOP.match(master) and pin == "QN":
            if name in owner:
                raise NetlistError(f"chain {index}: flop {name} is met twice (chain {owner[name]} holds it)")
            owner[name] = index
            flops.append(name)
            net = pins.get("SI")
        elif BUFFER.match(kind) and pin == "Y":
            buffers += 1
            net = pins.get("A")
        elif INVERTER.match(kind) and pin == "Y":
            inverters += 1
            net = pins.get("A")
        else:
            raise NetlistError(f"chain {index}: net {net} is driven by {master} {name}, pin {pin}, "
                               f"which cannot carry the scan data")
        if net is None:
            raise NetlistError(f"chain {index}: {master} {name} has an unconnected input on the scan path")
    flops.reverse()
    return flops, inverters, buffers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lengths", help="file of 'chain length parity' lines for the testbench")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="name prefix of spare cells; a spare flop with no clock may stand off the chains")
    args = parser.parse_args()

    faults = []
    try:
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError, IndexError, ValueError) as error:
        print(f"scan chains: cannot read {args.netlist}: {error}")
        return 1

    # ports
    chain_count = len(CHAIN_CLOCKS)
    for port, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input")):
        expected = 1 if port == "scan_en" else chain_count
        if netlist.ports.get(port) != (direction, expected):
            faults.append(f"port {port} is {netlist.ports.get(port)}, expected {direction} of {expected} bits")
    if faults:
        for fault in faults:
            print("FAULT:", fault)
        return 1

    # chains
    owner = {}
    chains = []
    for index in range(chain_count):
        try:
            flops, inverters, buffers = trace_chain(netlist, index, owner)
        except NetlistError as error:
            faults.append(str(error))
            chains.append(None)
            continue
        if not flops:
            faults.append(f"chain {index} holds no flop")
            chains.append(None)
            continue
        chains.append((flops, inverters, buffers))

    # clock and scan enable of every chained flop
    rows = []
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        flops, inverters, buffers = chain
        clocks = {}
        for flop in flops:
            pins = netlist.instances[flop][1]
            clock = netlist.trace_clock(pins.get("CLK"))
            clocks.setdefault(clock, flop)
            port, enable_inversions = netlist.trace_enable(pins.get("SE"))
            if port != "scan_en" or enable_inversions % 2:
                faults.append(f"chain {index}: SE of {flop} is not driven by scan_en through buffers")
        if set(clocks) != {CHAIN_CLOCKS[index]}:
            found = ", ".join(f"{clock} (at {flop})" for clock, flop in clocks.items())
            faults.append(f"chain {index}: clocked by {found}, expected {CHAIN_CLOCKS[index]} alone")
        parity = (len(flops) + inverters) % 2
        rows.append((index, CHAIN_CLOCKS[index], len(flops), inverters, buffers, parity, flops[0], flops[-1]))

    # flops off every chain
    plain = []
    loose = []
    spares = []
    for name, (master, pins) in netlist.instances.items():
        if SCAN_FLOP.match(master) and name not in owner:
            if name.lstrip("\\").startswith(args.spare_prefix) and netlist.trace_clock(pins.get("CLK")) is None:
                spares.append(name)
            else:
                loose.append(name)
        elif PLAIN_FLOP.match(master):
            plain.append(name)
    if loose:
        faults.append(f"{len(loose)} scan flops are on no chain, for example {', '.join(sorted(loose)[:4])}")

    # test enable of the clock gates
    gates = 0
    for name, (master, pins) in netlist.instances.items():
        if CLOCK_GATE.match(family(master) or ""):
            gates += 1
            port, inversions = netlist.trace_enable(pins.get("SE"))
            if port != "scan_en" or inversions % 2:
                faults.append(f"clock gate {name}: SE is not driven by scan_en through buffers")

    # report
    print(f"{'chain':>5} {'clock':>5} {'flops':>6} {'inverters':>9} {'buffers':>7} {'parity':>6}  first and last flop")
    for index, clock, length, inverters, buffers, parity, first, last in rows:
        print(f"{index:>5} {clock:>5} {length:>6} {inverters:>9} {buffers:>7} {parity:>6}  {first} ... {last}")
    print(f"scan flops on chains: {len(owner)}, plain flops: {len(plain)}, clock gates: {gates}, "
          f"unused spare flops off the chains: {len(spares)}")
    for name in sorted(plain):
        print(f"  plain flop {name}")
    for fault in faults:
        print("FAULT:", fault)
    if faults:
        print(f"scan chains: FAIL ({len(faults)} faults)")
        return 1

    if args.lengths:
        with open(args.lengths, "w") as handle:
            for index, _, length, _, _, parity, _, _ in rows:
                handle.write(f"{index} {length} {parity}\n")
    print(f"scan chains: PASS ({chain_count} chains)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
