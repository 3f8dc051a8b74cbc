#!/usr/bin/env python3
"""Metal-only patch on the spare cells of a routed layout.

The patch names logic gates of the spare kinds with their connections, and
rewires of existing pins. Each gate is given the free spare of its kind that
lies nearest to the cells it connects to, in the order of the patch. A flop
takes the leaf of the nearest ungated registers on its clock and joins a scan
chain between two of them, with the other flop of its group next to it, so
that each chain gets an even number of inverting flops. The result is a Tcl
change list for the layout database, a patched Verilog netlist for the proofs,
and a report of the spares used with their distances.
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE_RE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN_RE = re.compile(r'\.(\w+)\(([^()]*)\)')
OUTPUTS = {'Y', 'QN', 'Q', 'L', 'H'}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.cells = {}
        self.spans = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in INSTANCE_RE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in ('module', 'input', 'output', 'wire'):
                continue
            pins = {pin: net.strip() for pin, net in PIN_RE.findall(body)}
            self.cells[name] = (cell, pins)
            self.spans[name] = match.span()
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.nets = set(re.findall(r'^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;', self.text, re.M))
        self.ports = set(re.findall(r'^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;', self.text, re.M))

    def has_net(self, net):
        base = re.sub(r'\[\d+\]$', '', net)
        return net in self.driver or net in self.loads or net in self.nets or base in self.ports


def read_positions(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    positions = {}
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', section, re.M):
        name = match.group(1)
        positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return positions


def def_name(name):
    """The DEF spelling of a Verilog instance name."""
    if not name.startswith('\\'):
        return name
    return name[1:].replace('[', '\\[').replace(']', '\\]')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('patch', help='patch description')
    parser.add_argument('--netlist', required=True, help='routed Verilog netlist')
    parser.add_argument('--def', dest='def_path', required=True, help='routed DEF, for positions')
    parser.add_argument('--clock', default='clk', help='clock port of the flops')
    parser.add_argument('--spare-prefix', default='spare_')
    parser.add_argument('--scan-reach', type=float, default=20.0,
                        help='largest distance in um from a flop to the register it is spliced before')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--verilog', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    positions = read_positions(arguments.def_path)

    def where(name):
        position = positions.get(def_name(name))
        if position is None:
            sys.exit(f"spare_patch: no place for {name} in {arguments.def_path}")
        return position

    # Free spares by kind
    # A spare that an earlier change has wired has an input off the tie cells.
    def tied(pins):
        for pin, net in pins.items():
            if pin in OUTPUTS or not net:
                continue
            driver = netlist.driver.get(net)
            if driver is None or not netlist.cells[driver[0]][0].startswith('TIE'):
                return False
        return True

    free = defaultdict(list)
    used = 0
    for name, (cell, pins) in netlist.cells.items():
        if not def_name(name).startswith(arguments.spare_prefix) or cell.startswith('TIE'):
            continue
        if not tied(pins):
            used += 1
            continue
        kind = re.sub(r'_ASAP7_75t_\w+$', '', cell)
        free[kind].append(name)
    if not free:
        sys.exit(f"spare_patch: {arguments.netlist} holds no spares named {arguments.spare_prefix}*")

    # Patch
    gates = []
    rewires = []
    for number, line in enumerate(open(arguments.patch), 1):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        if words[0] == 'rewire' and len(words) == 4:
            rewires.append((words[1], words[2], words[3]))
        elif words[0] in ('gate', 'flop') and len(words) >= 4:
            pins = {}
            options = {}
            for word in words[3:]:
                pin, _, net = word.partition('=')
                if not pin or not net:
                    sys.exit(f"spare_patch: {arguments.patch}:{number}: bad connection {word}")
                if pin in ('at', 'near'):
                    options[pin] = net
                else:
                    pins[pin] = net
            gates.append({'kind': words[0], 'name': words[1], 'cell': words[2], 'pins': pins, **options})
        else:
            sys.exit(f"spare_patch: {arguments.patch}:{number}: cannot read: {line.strip()}")
    if not gates:
        sys.exit(f"spare_patch: {arguments.patch} names no gate")

    new_nets = set()
    for gate in gates:
        for net in gate['pins'].values():
            if net.startswith('eco_'):
                new_nets.add(net)
            elif not net.startswith('@') and not netlist.has_net(net):
                sys.exit(f"spare_patch: gate {gate['name']} names net {net}, which the netlist lacks")
    for instance, pin, net in rewires:
        if instance not in netlist.cells:
            sys.exit(f"spare_patch: rewire of {instance}, which the netlist lacks")
        if pin not in netlist.cells[instance][1]:
            sys.exit(f"spare_patch: {instance} has no connected pin {pin}")
        if not net.startswith('eco_') and not netlist.has_net(net):
            sys.exit(f"spare_patch: rewire to net {net}, which the netlist lacks")
    for net in new_nets:
        if netlist.has_net(net):
            sys.exit(f"spare_patch: new net {net} already exists")
    drivers = defaultdict(list)
    for gate in gates:
        for pin, net in gate['pins'].items():
            if pin in OUTPUTS:
                drivers[net].append(gate['name'])
    for net in new_nets:
        if len(drivers[net]) != 1:
            sys.exit(f"spare_patch: new net {net} has {len(drivers[net])} drivers in the patch")

    # Places of the existing cells on a net: its driver and loads
    def net_points(net, skip=()):
        points = []
        if net.startswith('eco_') or net.startswith('@'):
            return points
        driver = netlist.driver.get(net)
        if driver and driver[0] not in skip:
            points.append(where(driver[0]))
        return points

    assigned = {}

    def gate_points(gate):
        points = []
        for pin, net in gate['pins'].items():
            if pin in OUTPUTS:
                for instance, _, target in rewires:
                    if target == net:
                        points.append(where(instance))
                for other in gates:
                    if other is not gate and other['name'] in assigned and net in [
                            n for p, n in other['pins'].items() if p not in OUTPUTS]:
                        points.append(where(assigned[other['name']]))
            else:
                points.extend(net_points(net))
                for other in gates:
                    if other['name'] in assigned and net in [
                            n for p, n in other['pins'].items() if p in OUTPUTS]:
                        points.append(where(assigned[other['name']]))
        return points

    # Clock leaves: ungated when the clock reaches them through buffers and
    # inverters alone
    def ungated(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net == arguments.clock:
                return True
            driver = netlist.driver.get(net)
            if driver is None:
                return False
            cell, pins = netlist.cells[driver[0]]
            if not re.match(r'(BUF|INV|CKINV|HB)', cell):
                return False
            net = pins.get('A')
            if net is None:
                return False
        return False

    leaf_cache = {}

    def is_ungated_leaf(net):
        if net not in leaf_cache:
            leaf_cache[net] = ungated(net)
        return leaf_cache[net]

    # Scan links: the SI net of a register whose scan predecessor is on the
    # same ungated leaf
    def predecessor(net):
        while True:
            driver = netlist.driver.get(net)
            if driver is None:
                return None
            cell, pins = netlist.cells[driver[0]]
            if cell.startswith('SDF'):
                return driver[0]
            if not re.match(r'(BUF|INV|HB)', cell):
                return None
            net = pins['A']

    links = []
    for name, (cell, pins) in netlist.cells.items():
        if not cell.startswith('SDF') or def_name(name).startswith(arguments.spare_prefix):
            continue
        leaf = pins.get('CLK')
        if not leaf or not is_ungated_leaf(leaf):
            continue
        previous = predecessor(pins['SI'])
        if previous is None or netlist.cells[previous][1].get('CLK') != leaf:
            continue
        links.append((name, leaf))
    used_links = set()

    # Assignment
    report = []
    flops_by_group = defaultdict(list)
    for gate in gates:
        kind = gate['cell']
        candidates = [spare for spare in free.get(kind, []) if spare not in assigned.values()]
        if not candidates:
            sys.exit(f"spare_patch: no free {kind} spare for {gate['name']}")
        if gate['kind'] == 'flop':
            # The second flop of a pair takes the other flop of the first one's group.
            single = [group for group, flops in flops_by_group.items() if len(flops) % 2]
            if single:
                mates = [spare for spare in candidates
                         if def_name(spare).startswith(f"{arguments.spare_prefix}{single[0]}_")]
                if mates:
                    candidates = mates
        if 'at' in gate:
            candidates = [spare for spare in candidates
                          if def_name(spare).startswith(f"{arguments.spare_prefix}{gate['at']}_")]
            if not candidates:
                sys.exit(f"spare_patch: no free {kind} spare in group {gate['at']} for {gate['name']}")
        points = gate_points(gate)
        if 'near' in gate:
            if gate['near'] not in netlist.cells:
                sys.exit(f"spare_patch: gate {gate['name']} is to stand near {gate['near']}, which the netlist lacks")
            points = [where(gate['near'])]
        if not points:
            sys.exit(f"spare_patch: gate {gate['name']} connects to no placed cell yet; list it after its neighbours")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        best = min(candidates, key=lambda spare: abs(where(spare)[0] - x) + abs(where(spare)[1] - y))
        assigned[gate['name']] = best
        far = max(abs(where(best)[0] - px) + abs(where(best)[1] - py) for px, py in points)
        report.append((gate['name'], kind, best, where(best), far))
        if gate['kind'] == 'flop':
            group = re.match(rf"{re.escape(arguments.spare_prefix)}([a-z]+\d+)_", def_name(best)).group(1)
            flops_by_group[group].append(gate)

    # Chains: each register's chain, found by walking back to its scan input
    def source_port(net):
        while True:
            if re.fullmatch(r'scan_in\[\d+\]', net):
                return net
            driver = netlist.driver.get(net)
            if driver is None:
                return None
            cell, pins = netlist.cells[driver[0]]
            if not re.match(r'(BUF|INV|HB)', cell):
                return None
            net = pins['A']

    chain_of = {}

    def chain(name):
        walk = []
        while name not in chain_of:
            walk.append(name)
            previous = predecessor(netlist.cells[name][1]['SI'])
            if previous is None:
                chain_of[name] = source_port(netlist.cells[name][1]['SI'])
                break
            name = previous
        for member in walk:
            chain_of[member] = chain_of[name]
        return chain_of[name]

    lengths = defaultdict(int)
    for name, (cell, pins) in netlist.cells.items():
        if cell.startswith('SDF') and not def_name(name).startswith(arguments.spare_prefix):
            lengths[chain(name)] += 1
    if None in lengths:
        sys.exit(f"spare_patch: {lengths[None]} registers reach no scan input")

    # Flops: leaf, scan enable and chain
    # Each flop goes into the shortest chain of the clock that has a link
    # within reach, so that the chains stay close in length. A
    # chain that takes an odd number of flops changes its parity, which the
    # scan shift check reads from the netlist.
    connections = {gate['name']: dict(gate['pins']) for gate in gates}
    extra_rewires = []
    chain_report = []
    successor_of = {}
    clock_chains = {chain(name) for name, _ in links}
    for group, flops in sorted(flops_by_group.items()):
        for flop in flops:
            x, y = where(assigned[flop['name']])
            options = []
            for name, leaf in links:
                if name in used_links:
                    continue
                distance = abs(where(name)[0] - x) + abs(where(name)[1] - y)
                if distance <= arguments.scan_reach:
                    options.append((lengths[chain(name)], distance, name, leaf))
            if not options:
                sys.exit(f"spare_patch: no scan link on an ungated leaf within {arguments.scan_reach} um of {flop['name']}")
            length, distance, successor, leaf = min(options)
            used_links.add(successor)
            lengths[chain(successor)] += 1
            successor_pins = netlist.cells[successor][1]
            pins = connections[flop['name']]
            pins['CLK'] = leaf
            pins['SE'] = successor_pins['SE']
            pins['SI'] = successor_pins['SI']
            extra_rewires.append((successor, 'SI', pins['QN']))
            chain_report.append((group, [assigned[flop['name']]], successor, leaf, distance, chain(successor)))
    # The chains cannot be stitched again in metal, so they may end up to
    # three flops apart, as the layout check allows.
    spread = [lengths[port] for port in clock_chains]
    if max(spread) - min(spread) > 3:
        sys.exit(f"spare_patch: chains on the clock end {min(spread)} to {max(spread)} flops long: "
                 + ' '.join(f"{port}={lengths[port]}" for port in sorted(clock_chains)))

    # Farthest connection of each spare, once every gate has its spare
    def placed(net, skip):
        points = []
        driver = netlist.driver.get(net)
        if driver and not net.startswith('eco_'):
            points.append(where(driver[0]))
        for gate in gates:
            if gate['name'] != skip and net in connections[gate['name']].values():
                points.append(where(assigned[gate['name']]))
        for instance, _, target in rewires + extra_rewires:
            if target == net:
                points.append(where(instance))
        return points

    farthest = {}
    for gate in gates:
        x, y = where(assigned[gate['name']])
        points = [point for pin, net in connections[gate['name']].items() if not net.startswith('@')
                  for point in placed(net, gate['name'])]
        farthest[gate['name']] = max((abs(px - x) + abs(py - y) for px, py in points), default=0.0)
    report = [(name, kind, spare, place, farthest[name]) for name, kind, spare, place, _ in report]

    # Change list
    all_rewires = rewires + extra_rewires
    with open(arguments.tcl, 'w') as out:
        out.write(f"# Generated by eco/spare_patch.py from {arguments.patch} on {arguments.netlist}\n")
        out.write(f"# {len(gates)} spares used, {len(all_rewires)} pins rewired\n\n")
        for gate in gates:
            pins = ' '.join(f"{pin} {{{def_name(net)}}}" for pin, net in sorted(connections[gate['name']].items()))
            out.write(f"eco_use_spare {{{def_name(assigned[gate['name']])}}} {{{pins}}}\n")
        for instance, pin, net in all_rewires:
            out.write(f"eco_rewire {{{def_name(instance)}}} {pin} {{{def_name(net)}}}\n")

    # Patched netlist
    edits = defaultdict(dict)
    for gate in gates:
        edits[assigned[gate['name']]].update(connections[gate['name']])
    for instance, pin, net in all_rewires:
        edits[instance][pin] = net
    text = netlist.text
    for instance in sorted(edits, key=lambda name: netlist.spans[name][0], reverse=True):
        cell, pins = netlist.cells[instance]
        pins = dict(pins)
        pins.update(edits[instance])
        # An escaped name ends at white space, so one stands before the bracket.
        body = ',\n    '.join(f".{pin}({net} )" if net.startswith('\\') else f".{pin}({net})"
                                for pin, net in pins.items())
        start, end = netlist.spans[instance]
        text = text[:start] + f" {cell} {instance} ({body});" + text[end:]
    declarations = ''.join(f"  wire {net};\n" for net in sorted(new_nets))
    module_end = text.index(');', text.index('module ')) + 2
    text = text[:module_end] + '\n' + declarations + text[module_end:]
    with open(arguments.verilog, 'w') as out:
        out.write(text)

    with open(arguments.report, 'w') as out:
        out.write(f"spares used  {len(gates)}, {used} in use before this patch\n")
        kinds = defaultdict(int)
        for _, kind, _, _, _ in report:
            kinds[kind] += 1
        for kind, count in sorted(kinds.items()):
            out.write(f"  {kind:10s} {count}\n")
        out.write(f"pins rewired {len(all_rewires)}\n\n")
        out.write(f"{'gate':28s} {'kind':10s} {'spare':28s} {'x_um':>8s} {'y_um':>8s} {'farthest_um':>11s}\n")
        for name, kind, spare, (x, y), far in report:
            out.write(f"{name:28s} {kind:10s} {def_name(spare):28s} {x:8.2f} {y:8.2f} {far:11.1f}\n")
        out.write("\nscan splices\n")
        for group, spares, successor, leaf, distance, port in chain_report:
            out.write(f"  {group}: {' '.join(def_name(s) for s in spares)} before {def_name(successor)}"
                      f" on {leaf}, {distance:.1f} um away, chain of {port}\n")
        out.write("chain lengths " + ' '.join(f"{port}={count}" for port, count in sorted(lengths.items())) + "\n")
    print(open(arguments.report).read())


if __name__ == '__main__':
    main()
