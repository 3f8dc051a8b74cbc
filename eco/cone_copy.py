#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Both netlists are simulated on the same random values of their inputs,
register states and macro outputs, so every net gets a signature. A register
D pin, clock gate enable, macro input or output port whose signature differs
between the two netlists has changed function. The patch first looks for old
nets whose replacement by a new net, alone or gating the old one, corrects
every endpoint they reach. What is left is corrected by copying the changed
endpoints' cones from the new netlist, cut wherever a new net has the
signature of an old one. The copied logic is taken from the new netlist, and
registers that only the new netlist has are copied with it. The result is a
Tcl file of changes for the layout database and a report. The patched netlist
must then be proved equal to the new one, because equal signatures only make
that likely.
"""

import argparse
import gzip
import os
import random
import re
import sys
from collections import defaultdict

# Liberty

CELL_RE = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
PIN_RE = re.compile(r'\b(pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        character = text[position]
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces in Liberty")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in CELL_RE.finditer(text):
            name = match.group(1)
            end = block_end(text, match.end() - 1)
            body = text[match.end():end]
            cell = {'pins': {}, 'sequential': bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))}
            position = 0
            while True:
                pin = PIN_RE.search(body, position)
                if not pin:
                    break
                pin_end = block_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                cell['pins'][pin.group(2)] = {
                    'direction': direction.group(1) if direction else None,
                    'function': function.group(1) if function else None,
                }
                position = pin_end + 1
            cells.setdefault(name, cell)
    return cells


def compile_function(text, mask):
    """A Liberty function as a Python lambda over masked integers."""
    expression = text.strip()
    names = sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', expression)))
    python = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    python = re.sub(r'\s+', ' ', python)
    # Liberty allows juxtaposition for AND; the ASAP7 views use '*' throughout.
    if re.search(r'[A-Za-z0-9_)]\s+[A-Za-z_(~]', python):
        raise ValueError(f"unsupported Liberty function '{text}'")
    python = python.replace("1'b0", '0').replace("1'b1", '-1')
    if python in ('0', '1'):
        value = 0 if python == '0' else mask
        return names, (lambda *args: value)
    function = eval(f"lambda {', '.join(names)}: ({python}) & {mask}") if names else None
    return names, function


# Netlist

TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                      re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}          # bit net -> direction
        self.buses = {}          # name -> (msb, lsb)
        self.instances = {}      # name -> (cell, {pin: [bit nets, msb first]})
        self.order = []
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        tokens = [token for token in TOKEN_RE.findall(text) if not token.startswith(('//', '/*'))]
        statements = []
        current = []
        for token in tokens:
            if token == ';':
                statements.append(current)
                current = []
            elif token == 'endmodule':
                current = []
            else:
                current.append(token)
        modules = [index for index, statement in enumerate(statements) if statement and statement[0] == 'module']
        if len(modules) != 1:
            raise SystemExit(f"{path}: expected one flat module, found {len(modules)}")
        for statement in statements[modules[0] + 1:]:
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ('input', 'output', 'inout', 'wire'):
                self.declare(statement)
            elif keyword == 'assign':
                raise SystemExit(f"{path}: assign statements are not handled")
            else:
                self.instance(statement)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith('\\') else token

    def declare(self, statement):
        keyword = statement[0]
        position = 1
        bounds = None
        if statement[position] == '[':
            bounds = (int(statement[position + 1]), int(statement[position + 3]))
            position += 5
        names = [self.name(token) for token in statement[position:] if token != ',']
        for name in names:
            if bounds:
                self.buses[name] = bounds
            if keyword in ('input', 'output', 'inout'):
                for bit in self.bits(name, bounds):
                    self.ports[bit] = keyword

    @staticmethod
    def bits(name, bounds):
        if not bounds:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, tokens):
        """Bit nets of a connection, most significant first."""
        if not tokens:
            return []
        if tokens[0] == '{':
            inner = tokens[1:-1]
            parts, part, depth = [], [], 0
            for token in inner:
                if token == ',' and depth == 0:
                    parts.append(part)
                    part = []
                    continue
                depth += token in '{['
                depth -= token in '}]'
                part.append(token)
            parts.append(part)
            return [bit for piece in parts for bit in self.expression(piece)]
        if "'" in tokens[0]:
            match = re.fullmatch(r"(\d+)'([bB])([01]+)", tokens[0])
            if not match:
                raise SystemExit(f"{self.path}: constant {tokens[0]} is not handled")
            return [f"1'b{bit}" for bit in match.group(3).zfill(int(match.group(1)))]
        name = self.name(tokens[0])
        if len(tokens) == 1:
            return self.bits(name, self.buses.get(name))
        if tokens[1] == '[' and tokens[3] == ']':
            return [f"{name}[{tokens[2]}]"]
        if tokens[1] == '[' and tokens[3] == ':':
            return self.bits(name, (int(tokens[2]), int(tokens[4])))
        raise SystemExit(f"{self.path}: connection {' '.join(tokens)} is not handled")

    def instance(self, statement):
        cell, name = statement[0], self.name(statement[1])
        if statement[2] != '(' or statement[-1] != ')':
            raise SystemExit(f"{self.path}: statement '{' '.join(statement[:6])} ...' is not handled")
        body = statement[3:-1]
        pins = {}
        position = 0
        while position < len(body):
            if body[position] == ',':
                position += 1
                continue
            if body[position] != '.':
                raise SystemExit(f"{self.path}: instance {name} has a connection by order")
            pin = self.name(body[position + 1])
            depth = 0
            start = position + 2
            for end in range(start, len(body)):
                depth += body[end] == '('
                depth -= body[end] == ')'
                if depth == 0:
                    break
            pins[pin] = self.expression(body[start + 1:end])
            position = end + 1
        self.instances[name] = (cell, pins)
        self.order.append(name)


# Simulation

class Model:
    """Net signatures of one netlist over shared random sources."""

    def __init__(self, netlist, library, sources, mask, held):
        self.netlist = netlist
        self.library = library
        self.sources = sources
        self.mask = mask
        self.held = held
        self.driver = {}            # net -> (instance, pin)
        self.loads = defaultdict(list)
        self.signature = {}
        self.level = {}
        for name in netlist.order:
            cell, pins = netlist.instances[name]
            liberty = library.get(cell)
            if liberty is None:
                raise SystemExit(f"{netlist.path}: cell {cell} of {name} has no Liberty view")
            for pin, nets in pins.items():
                direction = self.direction(cell, pin)
                for index, net in enumerate(nets):
                    if net.startswith("1'b"):
                        continue
                    bit = self.pin_bit(pin, nets, index)
                    if direction == 'output':
                        if net in self.driver:
                            raise SystemExit(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
        for net, direction in netlist.ports.items():
            if direction == 'output':
                self.loads[net].append(('port', net))

    @staticmethod
    def pin_bit(pin, nets, index):
        return pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"

    def direction(self, cell, pin):
        entry = self.library[cell]['pins'].get(pin)
        if entry is None:
            raise SystemExit(f"{self.netlist.path}: cell {cell} has no pin {pin}")
        return entry['direction']

    def source(self, key):
        if key not in self.sources:
            word = self.random_word()
            focus = self.sources.get('__focus__')
            if focus is not None:
                word = focus(key, word)
            self.sources[key] = word
        return self.sources[key]

    def random_word(self):
        return self.sources['__random__'](self.mask)

    def value(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signature:
                stack.pop()
                continue
            pending = self.evaluate(top)
            if pending is None:
                stack.pop()
            else:
                stack.extend(pending)
                if len(stack) > 1_000_000:
                    raise SystemExit("combinational loop or runaway evaluation")
        return self.signature[net]

    def evaluate(self, net):
        """Sets the net's signature, or returns the nets it still needs."""
        self.level[net] = 0
        if net in self.held:
            self.signature[net] = self.held[net]
            return None
        if net not in self.driver:
            if self.netlist.ports.get(net) == 'input':
                self.signature[net] = self.source(('port', net))
            else:
                self.signature[net] = self.source(('floating', self.netlist.path, net))
            return None
        name, pin = self.driver[net]
        cell, pins = self.netlist.instances[name]
        liberty = self.library[cell]
        if liberty['sequential'] or pin not in liberty['pins'] or '[' in pin:
            function = liberty['pins'].get(pin.split('[')[0], {}).get('function')
            if liberty['sequential'] and function and function.strip() in ('IQ', 'IQN', '!IQ', '!IQN'):
                state = self.source(('register', register_key(name)))
                inverted = function.strip() in ('IQN', '!IQ')
                self.signature[net] = (~state & self.mask) if inverted else state
            else:
                self.signature[net] = self.source(('output', name, pin))
            return None
        names, function = compiled(cell, pin, liberty, self.mask)
        pending = [pins[input_pin][0] for input_pin in names
                   if pins[input_pin][0] not in self.signature and not pins[input_pin][0].startswith("1'b")]
        if pending:
            return pending
        arguments = [self.value(pins[input_pin][0]) for input_pin in names]
        self.signature[net] = function(*arguments)
        inputs = [self.level.get(pins[input_pin][0], 0) for input_pin in names]
        self.level[net] = max(inputs, default=0) + (1 if is_buffer(cell) or cell.startswith('INV') else 2)
        return None


COMPILED = {}


def compiled(cell, pin, liberty, mask):
    key = (cell, pin)
    if key not in COMPILED:
        text = liberty['pins'][pin]['function']
        if text is None:
            raise SystemExit(f"cell {cell} output {pin} has no function")
        COMPILED[key] = compile_function(text, mask)
    return COMPILED[key]


def register_key(name):
    """A register's name without the synthesis suffix of its flop kind."""
    return re.sub(r'\$_[A-Z0-9_]+$', '', name)


# Endpoints

def endpoints(model, library):
    """{key: (instance, pin, net)} for every D pin, clock gate enable, macro
    input and output port."""
    found = {}
    netlist = model.netlist

    def add(key, entry):
        if key in found:
            raise SystemExit(f"{netlist.path}: two endpoints share the key {key}")
        found[key] = entry

    for name in netlist.order:
        cell, pins = netlist.instances[name]
        liberty = library[cell]
        is_macro = cell.startswith('fakeram')
        if not (liberty['sequential'] or is_macro):
            continue
        for pin, nets in pins.items():
            if model.direction(cell, pin) != 'input' or pin in ('CLK', 'clk', 'SI', 'SE'):
                continue
            for index, net in enumerate(nets):
                bit = model.pin_bit(pin, nets, index)
                if is_macro:
                    add(('macro', name, bit), (name, bit, net))
                elif pin == 'ENA':
                    add(('gate', name, bit), (name, bit, net))
                elif pin == 'D':
                    add(('register', register_key(name)), (name, bit, net))
                else:
                    raise SystemExit(f"{netlist.path}: sequential pin {name}/{bit} ({cell}) is not handled")
    for net, direction in netlist.ports.items():
        if direction == 'output' and not net.startswith('scan_out'):
            add(('port', net), ('port', net, net))
    return found


def fanout(model, nets):
    """Nets reached from the given nets through combinational cells."""
    reached = set(nets)
    work = list(nets)
    library = model.library
    while work:
        net = work.pop()
        for name, pin in model.loads.get(net, []):
            if name == 'port':
                continue
            cell, pins = model.netlist.instances[name]
            if library[cell]['sequential'] or cell.startswith('fakeram'):
                continue
            for output_pin, output_nets in pins.items():
                if model.direction(cell, output_pin) == 'output':
                    for output_net in output_nets:
                        if output_net not in reached:
                            reached.add(output_net)
                            work.append(output_net)
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='routed netlist to patch')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--lib', action='append', required=True, help='Liberty file (repeat)')
    parser.add_argument('--hold', action='append', default=[], help='input port held at 0 (repeat)')
    parser.add_argument('--width', type=int, default=4096, help='simulated patterns')
    parser.add_argument('--focus', action='append', default=[], metavar='NAME=VALUE',
                        help='register or input bus held at VALUE in half of the uniform patterns (repeat)')
    parser.add_argument('--tcl', required=True, help='changes for the layout database')
    parser.add_argument('--report', required=True)
    parser.add_argument('--removed', required=True, help='names of removed cells, one a line')
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)

    # Sources
    # A quarter of the patterns are uniform, and the rest lean towards ones
    # (15/16 and 127/128) or zeros (1/16), so that wide AND and OR terms (a full
    # counter, say) take both values.
    width = arguments.width
    mask = (1 << width) - 1
    generator = random.Random(1)
    slice_width = width // 4

    def random_word(mask_value):
        uniform = generator.getrandbits(slice_width)
        ones = 0
        zeros = -1
        strong_ones = 0
        for _ in range(4):
            ones |= generator.getrandbits(slice_width)
            zeros &= generator.getrandbits(slice_width)
        for _ in range(7):
            strong_ones |= generator.getrandbits(slice_width)
        word = 0
        for index, part in enumerate((uniform, ones, zeros & ((1 << slice_width) - 1), strong_ones)):
            word |= part << (index * slice_width)
        return word

    sources = {'__random__': random_word}

    # Focus
    # A change that shows only at one value of a wide field (one address, say)
    # is seldom met by random patterns. Each --focus NAME=VALUE sets the bits
    # NAME[i] of a register or input port to VALUE's bits in half of the
    # uniform patterns, the same half for every focus, and leaves the rest
    # random.
    focus_values = {}
    for entry in arguments.focus:
        name, _, value = entry.partition('=')
        if not name or not value:
            raise SystemExit(f"--focus {entry}: expected NAME=VALUE")
        focus_values[name] = int(value, 0)
    if focus_values:
        focus_mask = generator.getrandbits(slice_width)
        focused = set()

        def focus(key, word):
            name = key[-1] if key[0] in ('register', 'port') else None
            match = re.fullmatch(r'\\?(.*)\[(\d+)\]', name) if name else None
            if match and match.group(1) in focus_values:
                focused.add(match.group(1))
                if focus_values[match.group(1)] >> int(match.group(2)) & 1:
                    return word | focus_mask
                return word & ~focus_mask & mask
            return word
        sources['__focus__'] = focus
    held = {port: 0 for port in arguments.hold}
    old_model = Model(old, library, sources, mask, held)
    new_model = Model(new, library, sources, mask, held)

    # Changed endpoints
    old_ends = endpoints(old_model, library)
    new_ends = endpoints(new_model, library)
    missing = sorted(set(new_ends) - set(old_ends))
    if any(key[0] != 'register' for key in missing):
        raise SystemExit(f"endpoints of the new netlist that the old one lacks: {missing[:10]}")
    added_registers = {key[1] for key in missing}
    changed = []
    for key, (_, _, net) in sorted(new_ends.items()):
        if key in old_ends and new_model.value(net) != old_model.value(old_ends[key][2]):
            changed.append(key)
    if focus_values and set(focus_values) - focused:
        raise SystemExit(f"--focus names that match no register or input: {sorted(set(focus_values) - focused)}")
    if not changed:
        raise SystemExit("no endpoint changed function: nothing to patch")

    # Old nets by signature
    # Among old nets of one function the one with the fewest logic levels is
    # taken, a net driven by logic before one driven by a buffer, and then the
    # first in the netlist. Nets that a held port reaches (the scan enable
    # tree) are left out, since they change in test. Levels count two for a
    # gate and one for a buffer or an inverter.
    for name in old.order:
        cell, pins = old.instances[name]
        for pin, nets in pins.items():
            if old_model.direction(cell, pin) == 'output':
                for net in nets:
                    old_model.value(net)
    for net in old.ports:
        old_model.value(net)
    excluded = fanout(old_model, [port for port in arguments.hold])
    by_signature = defaultdict(list)
    for net, signature in old_model.signature.items():
        if net in excluded:
            continue
        driver = old_model.driver.get(net)
        buffered = driver is not None and is_buffer(old.instances[driver[0]][0])
        by_signature[signature].append(((old_model.level.get(net, 0), 1 if buffered else 0), net))
    for entries in by_signature.values():
        entries.sort()

    # Nets whose function a patch point has changed, and so no longer serve as
    # twins of new nets
    stale = set()

    def old_twin(net, forbidden):
        # An old net is taken only where it is at most one gate deeper than the
        # new one: a net of the old cones can be far slower, such as the top
        # byte compare that an old ripple carry held.
        signature = new_model.value(net)
        limit = new_model.level[net] + 2
        for (level, _), old_net in by_signature.get(signature, []):
            if level > limit:
                return None
            if old_net not in stale and old_net not in forbidden:
                return old_net
        return None

    # Cones
    net_map = {}         # new net -> net in the patched netlist
    new_cells = []
    counter = [0]

    def map_net(net, forbidden=frozenset()):
        if net.startswith("1'b"):
            return net
        if net in net_map and net_map[net] not in forbidden and net_map[net] not in stale:
            return net_map[net]
        if new.ports.get(net) == 'input' and old.ports.get(net) == 'input':
            net_map[net] = net
            return net
        twin = old_twin(net, forbidden)
        if twin is not None:
            net_map[net] = twin
            return twin
        driver = new_model.driver.get(net)
        if driver is None:
            raise SystemExit(f"new net {net} has no driver and no old twin")
        name, _ = driver
        cell, pins = new.instances[name]
        added_register = library[cell]['sequential'] and register_key(name) in added_registers
        if (library[cell]['sequential'] and not added_register) or cell.startswith('fakeram'):
            raise SystemExit(f"new net {net} comes from {name} ({cell}), which has no old twin")
        counter[0] += 1
        # An added register keeps its name, with the brackets escaped as the
        # layout database holds the names of the other flops; an unescaped name
        # does not match the parasitics that sign-off extracts.
        eco_name = name.replace('[', '\\[').replace(']', '\\]') if added_register else f"eco_cell_{counter[0]}"
        outputs = {}
        for pin, nets in pins.items():
            if new_model.direction(cell, pin) == 'output':
                for output_net in nets:
                    counter[0] += 1
                    net_map[output_net] = f"eco_net_{counter[0]}"
                    outputs[pin] = net_map[output_net]
        connections = {}
        for pin, nets in pins.items():
            if new_model.direction(cell, pin) == 'output':
                connections[pin] = outputs[pin]
            elif added_register and pin == 'CLK':
                connections[pin] = clock_twin(name, nets[0])
            else:
                connections[pin] = map_net(nets[0], forbidden)
        new_cells.append((eco_name, cell, name, connections))
        return net_map[net]

    # Clock of an added register
    # It joins the clock net of the old register whose name shares the longest
    # start with its own, provided that both clocks come from the same port or
    # clock gate through buffers and inverters alone.
    def clock_root(model, net):
        while True:
            driver = model.driver.get(net)
            if driver is None:
                return ('port', net)
            cell, pins = model.netlist.instances[driver[0]]
            if not (is_buffer(cell) or cell.startswith('INV')):
                return ('cell', driver[0])
            net = next(nets[0] for pin, nets in pins.items() if model.direction(cell, pin) == 'input')

    old_registers = {register_key(name): name for name in old.order if library[old.instances[name][0]]['sequential']
                     and 'CLK' in old.instances[name][1] and 'D' in old.instances[name][1]}
    clock_joins = []

    def clock_twin(name, new_clock):
        key = register_key(name)
        root = clock_root(new_model, new_clock)
        best = None
        for other_key, other in old_registers.items():
            common = len(os.path.commonprefix([key, other_key]))
            if best is None or common > best[0]:
                old_clock = old.instances[other][1]['CLK'][0]
                if clock_root(old_model, old_clock) == root:
                    best = (common, other, old_clock)
        if best is None:
            raise SystemExit(f"no old register shares the clock of {name}")
        clock_joins.append((name, best[1], best[2]))
        return best[2]

    sys.setrecursionlimit(100000)
    # Substitutions
    # Before any cone is copied, each old net x in the fan-in of the changed
    # endpoints is tried as a patch point: its fan-out is simulated with x at 0
    # and at 1, which gives the value x must take in each pattern for every
    # endpoint it reaches to match the new netlist. Where one exists, it is
    # looked for among the new nets of those endpoints' cones, alone or as x
    # gated by one of them (x and n, x and not n, x or n, x or not n). The
    # point that fixes the most endpoints at the least copied logic is taken,
    # all loads of x move to the patch, and the search repeats.
    old_endpoint_at = {}
    for key, (instance, pin, net) in old_ends.items():
        old_endpoint_at[(instance, pin)] = key

    def comb_driver(model, net):
        driver = model.driver.get(net)
        if driver is None:
            return None
        cell = model.netlist.instances[driver[0]][0]
        if library[cell]['sequential'] or cell.startswith('fakeram') or '[' in driver[1]:
            return None
        return driver

    def cone_nets(model, nets):
        found = set()
        work = list(nets)
        while work:
            net = work.pop()
            if net in found or net.startswith("1'b"):
                continue
            found.add(net)
            driver = comb_driver(model, net)
            if driver:
                cell, pins = model.netlist.instances[driver[0]]
                names, _ = compiled(cell, driver[1], library[cell], mask)
                work.extend(pins[pin][0] for pin in names)
        return found

    def reached(x):
        nets = fanout(old_model, [x])
        ends = set()
        for net in nets:
            for entry in old_model.loads.get(net, []):
                if entry[0] == 'port':
                    ends.add(('port', entry[1]))
                elif entry in old_endpoint_at:
                    ends.add(old_endpoint_at[entry])
        return nets, ends

    def resimulate(nets, overrides):
        values = dict(overrides)
        for net in sorted(nets - set(overrides), key=lambda item: old_model.level.get(item, 0)):
            driver = comb_driver(old_model, net)
            if driver is None:
                values[net] = old_model.signature[net]
                continue
            cell, pins = old.instances[driver[0]]
            names, function = compiled(cell, driver[1], library[cell], mask)
            arguments = []
            for pin in names:
                input_net = pins[pin][0]
                if input_net.startswith("1'b"):
                    arguments.append(0 if input_net == "1'b0" else mask)
                else:
                    arguments.append(values.get(input_net, old_model.signature.get(input_net)))
            values[net] = function(*arguments)
        return values

    def endpoint_value(values, key):
        net = old_ends[key][2]
        return values.get(net, old_model.signature[net])

    cost_memo = {}

    def copy_cost(net, forbidden, seen=None):
        # cells that copying net's cone would add, counted once each
        if seen is None:
            seen = set()
        if net.startswith("1'b") or net in seen:
            return 0
        seen.add(net)
        if net in net_map and net_map[net] not in forbidden and net_map[net] not in stale:
            return 0
        if new.ports.get(net) == 'input' and old.ports.get(net) == 'input':
            return 0
        if old_twin(net, forbidden) is not None:
            return 0
        driver = new_model.driver.get(net)
        if driver is None:
            return 10 ** 6
        cell, pins = new.instances[driver[0]]
        if library[cell]['sequential'] and register_key(driver[0]) not in added_registers:
            return 10 ** 6
        total = 1
        for pin, nets in pins.items():
            if new_model.direction(cell, pin) != 'output' and not (library[cell]['sequential'] and pin == 'CLK'):
                total += copy_cost(nets[0], forbidden, seen)
        return total

    gate_cells = {'and': 'AND2x2_ASAP7_75t_L', 'or': 'OR2x2_ASAP7_75t_L', 'not': 'INVx1_ASAP7_75t_L'}
    forms = (('net', 0), ('and', 1), ('and_not', 2), ('or', 1), ('or_not', 2))

    def form_value(form, x_value, n_value):
        if form == 'net':
            return n_value
        if form == 'and':
            return x_value & n_value
        if form == 'and_not':
            return x_value & ~n_value & mask
        if form == 'or':
            return x_value | n_value
        return (x_value | (~n_value & mask)) & mask

    # Scan paths
    # A net from which buffers and inverters alone lead to a scan input carries
    # the chain. No patch point may move a load that stands on such a path, or
    # the chain would shift through the patch.
    scan_path = set()
    for name in old.order:
        cell, pins = old.instances[name]
        if 'SI' not in pins:
            continue
        net = pins['SI'][0]
        while net not in scan_path:
            scan_path.add(net)
            driver = old_model.driver.get(net)
            if driver is None:
                break
            driver_cell, driver_pins = old.instances[driver[0]]
            if not (is_buffer(driver_cell) or driver_cell.startswith('INV')):
                break
            net = driver_pins['A'][0]

    def moves_scan_path(x):
        for instance, pin in old_model.loads.get(x, []):
            if instance == 'port' or pin in ('SI', 'SE'):
                continue
            cell, pins = old.instances[instance]
            if (is_buffer(cell) or cell.startswith('INV')) and pins['Y'][0] in scan_path:
                return True
        return False

    def rectify(remaining, rewires):
        substitutions = []
        blocked = set()
        remaining = set(remaining)
        while remaining:
            changed_nets = [old_ends[key][2] for key in remaining]
            candidates = cone_nets(old_model, changed_nets) - excluded
            best = None
            for x in sorted(candidates):
                if x in blocked or any(entry[0] == 'port' for entry in old_model.loads.get(x, [])):
                    continue
                if moves_scan_path(x):
                    continue
                nets, ends = reached(x)
                covered = ends & remaining
                if not covered or len(nets) > 4000 or nets & blocked:
                    continue
                if best is not None and len(covered) < best[0]:
                    continue
                # A net that reaches a scan output reaches an endpoint that
                # only the old netlist has; it is left as it is.
                if any(key not in new_ends for key in ends):
                    continue
                targets = {key: new_model.value(new_ends[key][2]) for key in ends}
                low = resimulate(nets, {x: 0})
                high = resimulate(nets, {x: mask})
                good_low = mask
                good_high = mask
                for key in ends:
                    good_low &= ~(endpoint_value(low, key) ^ targets[key])
                    good_high &= ~(endpoint_value(high, key) ^ targets[key])
                good_low &= mask
                good_high &= mask
                if (good_low | good_high) != mask:
                    continue
                care = good_low ^ good_high
                required = good_high & ~good_low & mask
                x_value = old_model.signature[x]
                forbidden = nets - {x}
                new_nets = cone_nets(new_model, [new_ends[key][2] for key in covered])
                for n in sorted(new_nets):
                    n_value = new_model.value(n)
                    for form, gates in forms:
                        if (form_value(form, x_value, n_value) ^ required) & care:
                            continue
                        cost = copy_cost(n, forbidden) + gates
                        rank = (len(covered), -cost)
                        if best is None or rank > best[0:2]:
                            best = (len(covered), -cost, x, form, n, nets)
            if best is None:
                break
            _, negative_cost, x, form, n, nets = best
            patch = map_net(n, nets - {x})
            if form != 'net':
                gate_input = patch
                if form.endswith('_not'):
                    counter[0] += 1
                    inverted = f"eco_net_{counter[0]}"
                    counter[0] += 1
                    new_cells.append((f"eco_cell_{counter[0]}", gate_cells['not'], None, {'A': patch, 'Y': inverted}))
                    gate_input = inverted
                counter[0] += 1
                output = f"eco_net_{counter[0]}"
                counter[0] += 1
                kind = 'and' if form.startswith('and') else 'or'
                new_cells.append((f"eco_cell_{counter[0]}", gate_cells[kind], None,
                                  {'A': x, 'B': gate_input, 'Y': output}))
                patch = output
            # Scan inputs stay on x, so that the chains shift as before.
            for instance, pin in list(old_model.loads.get(x, [])):
                if pin not in ('SI', 'SE'):
                    rewires.append((instance, pin, x, patch))
            x_value = old_model.signature[x]
            values = resimulate(nets, {x: form_value(form, x_value, new_model.value(n))})
            for net, value in values.items():
                if net != x:
                    old_model.signature[net] = value
            blocked |= nets
            stale.update(nets - {x})
            fixed = {key for key in remaining if endpoint_value(values, key) == new_model.value(new_ends[key][2])}
            substitutions.append((x, form, n, -negative_cost, len(fixed)))
            remaining -= fixed
        rectify.substitutions = substitutions
        return sorted(remaining)

    rewires = []
    all_changed = list(changed)
    changed = rectify(changed, rewires)
    for key in changed:
        if key[0] == 'port':
            raise SystemExit(f"output port {key[1]} changed function; the ECO does not patch ports")
        target = map_net(new_ends[key][2])
        instance, pin, old_net = old_ends[key]
        rewires.append((instance, pin, old_net, target))

    # Scan chains
    # Each added register becomes a scan flop and joins a chain on its clock:
    # the shortest one, after the chain's flop whose name shares the longest
    # start with its own, so that the chains stay within one flop of each
    # other and the new flop sits among its neighbours.
    def chain_successor(net):
        seen = set()
        work = [net]
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in old_model.loads.get(current, []):
                if instance == 'port':
                    if pin.startswith('scan_out'):
                        return ('port', pin)
                    continue
                cell, pins = old.instances[instance]
                if pin == 'SI':
                    return (instance, current)
                if (is_buffer(cell) or cell.startswith('INV')) and pin == 'A':
                    work.append(pins['Y'][0])
        return None

    chains = []
    for index in range(8):
        flops = []
        step = chain_successor(f"scan_in[{index}]")
        while step is not None and step[0] != 'port':
            flops.append(step)
            step = chain_successor(old.instances[step[0]][1]['QN'][0])
        if step is None:
            raise SystemExit(f"scan chain {index} does not reach scan_out[{index}]")
        chains.append(flops)

    def clock_source(model, net):
        # the clock port, through buffers, inverters and clock gates
        while True:
            driver = model.driver.get(net)
            if driver is None:
                return net
            cell, pins = model.netlist.instances[driver[0]]
            net = pins['CLK'][0] if 'CLK' in pins else next(
                nets[0] for pin, nets in pins.items() if model.direction(cell, pin) == 'input')

    stitched = []
    for position, (eco_name, cell, source, connections) in enumerate(new_cells):
        if source is None or not library[cell]['sequential']:
            continue
        clock_port = clock_source(old_model, connections['CLK'])
        clock_chains = [index for index, flops in enumerate(chains)
                        if flops and clock_source(old_model, old.instances[flops[0][0]][1]['CLK'][0]) == clock_port]
        if not clock_chains:
            raise SystemExit(f"no scan chain runs on the clock of {source}")
        key = register_key(source)

        def likeness(chain):
            return max(len(os.path.commonprefix([key, register_key(flop)])) for flop, _ in chains[chain])

        index = min(clock_chains, key=lambda item: (len(chains[item]), -likeness(item), item))
        flops = chains[index]
        places = [item for item in range(len(flops) - 1)
                  if flops[item][0] in old.instances and flops[item + 1][0] in old.instances]
        after = max(places, key=lambda item: (len(os.path.commonprefix([key, register_key(flops[item][0])])), -item))
        successor, scan_net = flops[after + 1]
        successor_pins = old.instances[successor][1]
        scan_cell = 'SDFHx1_ASAP7_75t_L'
        if scan_cell not in library:
            raise SystemExit(f"no Liberty view of {scan_cell}")
        connections = dict(connections)
        connections['SI'] = scan_net
        connections['SE'] = successor_pins['SE'][0]
        new_cells[position] = (eco_name, scan_cell, source, connections)
        rewires.append((successor, 'SI', scan_net, connections['QN']))
        flops.insert(after + 1, (eco_name, scan_net))
        stitched.append((eco_name, index, flops[after][0], successor))

    # Dead cells
    # Loads are counted with the rewired pins taken off their old nets, and
    # cells whose outputs then drive nothing go, repeatedly. Cells that drove
    # nothing before the change are left as they were.
    loads = {net: list(entries) for net, entries in old_model.loads.items()}
    for instance, pin, old_net, target in rewires:
        loads[old_net] = [entry for entry in loads[old_net] if entry != (instance, pin)]
    for eco_name, cell, _, connections in new_cells:
        for pin, net in connections.items():
            if new_model.direction(cell, pin) != 'output':
                loads.setdefault(net, []).append((eco_name, pin))
    for instance, pin, old_net, target in rewires:
        loads.setdefault(target, []).append((instance, pin))

    def removable(name):
        cell, pins = old.instances[name]
        liberty = library[cell]
        if liberty['sequential'] or cell.startswith(('fakeram', 'TAPCELL', 'FILLER', 'DECAP', 'TIE')):
            return False
        return any(old_model.direction(cell, pin) == 'output' for pin in pins)

    def unloaded(name, load_table):
        cell, pins = old.instances[name]
        return all(not load_table.get(net) for pin, nets in pins.items()
                   if old_model.direction(cell, pin) == 'output' for net in nets)

    dead_before = {name for name in old.order if removable(name) and unloaded(name, old_model.loads)}
    removed = set()
    work = [old_net for _, _, old_net, _ in rewires]
    while work:
        net = work.pop()
        if net in old_model.driver:
            name, _ = old_model.driver[net]
            if name in removed or name in dead_before or not removable(name) or not unloaded(name, loads):
                continue
            removed.add(name)
            cell, pins = old.instances[name]
            for pin, nets in pins.items():
                if old_model.direction(cell, pin) != 'output':
                    for input_net in nets:
                        loads[input_net] = [entry for entry in loads.get(input_net, []) if entry[0] != name]
                        work.append(input_net)

    # A copied cell must not read a removed cell's output
    for eco_name, cell, _, connections in new_cells:
        for pin, net in connections.items():
            driver = old_model.driver.get(net)
            if driver and driver[0] in removed:
                raise SystemExit(f"{eco_name} reads {net}, whose driver {driver[0]} is removed")

    # Changes
    with open(arguments.tcl, 'w') as handle:
        handle.write(f"# Generated by eco/cone_copy.py from {os.path.relpath(arguments.new)} and {os.path.relpath(arguments.old)}\n")
        handle.write(f"# {len(all_changed)} endpoints changed, {len(new_cells)} cells copied, {len(removed)} cells removed\n\n")
        for eco_name, cell, source_name, connections in new_cells:
            pairs = ' '.join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            handle.write(f"eco_add_cell {{{eco_name}}} {cell} {{{pairs}}}\n")
        for instance, pin, old_net, target in rewires:
            handle.write(f"eco_rewire {{{instance}}} {pin} {{{target}}}\n")
        for name in sorted(removed):
            handle.write(f"eco_remove_cell {{{name}}}\n")
    with open(arguments.removed, 'w') as handle:
        for name in sorted(removed):
            handle.write(name + '\n')

    cells_by_kind = defaultdict(int)
    for _, cell, _, _ in new_cells:
        cells_by_kind[cell] += 1
    removed_by_kind = defaultdict(int)
    for name in removed:
        removed_by_kind[old.instances[name][0]] += 1
    groups = defaultdict(int)
    for key in all_changed:
        groups[re.sub(r'\[\d+\]', '[*]', key[1])] += 1
    with open(arguments.report, 'w') as handle:
        handle.write(f"old netlist  {os.path.relpath(arguments.old)}\nnew netlist  {os.path.relpath(arguments.new)}\n")
        handle.write(f"patterns     {width}\n\n")
        handle.write(f"endpoints compared   {len(new_ends)}\n")
        handle.write(f"endpoints changed    {len(all_changed)}\n")
        for group, count in sorted(groups.items()):
            handle.write(f"  {group:48s} {count}\n")
        handle.write(f"endpoints left to cone copies  {len(changed)}\n")
        handle.write(f"cells copied         {len(new_cells)}\n")
        for cell, count in sorted(cells_by_kind.items()):
            handle.write(f"  {cell:48s} {count}\n")
        handle.write(f"cells removed        {len(removed)}\n")
        for cell, count in sorted(removed_by_kind.items()):
            handle.write(f"  {cell:48s} {count}\n")
        substitutions = getattr(rectify, 'substitutions', [])
        handle.write(f"patch points         {len(substitutions)}\n")
        for x, form, n, cost, fixed in substitutions:
            handle.write(f"  {x} -> {form} {n}: {cost} cells, {fixed} endpoints\n")
        handle.write(f"registers added      {len(clock_joins)}\n")
        for name, twin, clock in clock_joins:
            handle.write(f"  {name} on {clock}, the clock of {twin}\n")
        for name, index, before, after in stitched:
            handle.write(f"  {name} on scan chain {index}, between {before} and {after}\n")
        handle.write("scan chain lengths   " + " ".join(str(len(flops)) for flops in chains) + "\n")
        shared = sum(1 for net, mapped in net_map.items() if not mapped.startswith('eco_net_'))
        handle.write(f"cone inputs taken from old nets  {shared}\n")
    print(open(arguments.report).read())


def is_buffer(cell):
    return cell.startswith(('BUF', 'HB'))


if __name__ == '__main__':
    main()
