#!/usr/bin/env python3
"""Power of a sign-off run by unit and by kind, with SRAM accesses and register loads."""

import argparse
import collections
import re
import sys

# kinds of cell
SRAM = "SRAM macros"
FLOP = "flops"
GATE = "clock gates"
CLOCK = "clock buffers and inverters"
ENABLE = "enable multiplexers"
REPAIR = "repair and hold buffers"
LOGIC = "datapath and control logic"
KINDS = [SRAM, FLOP, GATE, CLOCK, ENABLE, REPAIR, LOGIC]

# units that are split one level further
SPLIT_UNITS = {"u_sequencer", "u_correlator", "u_update"}

CELL_LINE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\((\\\S+ ?|[^()]*?)\)")


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    head = re.sub(r"\[\d+\]$", "[*]", parts[0])
    if parts[0] in SPLIT_UNITS and len(parts) > 2:
        return head + "." + re.sub(r"\[\d+\]$", "[*]", parts[1])
    return head


def register_of(name):
    """Register group of a flop: its name without bit index and synthesis suffix."""
    base = re.sub(r"\$_\w+$", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    return base


def read_netlist(path):
    """Cells with their master and pin nets, from a flat structural netlist."""
    cells = {}
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "assign")):
            continue
        match = CELL_LINE.match(statement)
        if not match:
            fail(f"unparsed netlist statement: {statement[:120]}")
        master, name, rest = match.groups()
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(rest)}
        cells[name] = (master, pins)
    return cells


def classify(cells):
    """Kind of each cell, with enable multiplexers found by their feedback from the flop."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"} or pin.startswith("rd_out"):
                drivers[net] = name
    kinds = {}
    for name, (master, pins) in cells.items():
        if master.startswith("fakeram"):
            kinds[name] = SRAM
        elif master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
            kinds[name] = FLOP
        elif master.startswith("ICG"):
            kinds[name] = GATE
        elif name.startswith(("clkbuf", "clkload", "sram_clock_buffer", "clkinv")):
            kinds[name] = CLOCK
        elif name.startswith(("rebuffer", "hold", "load_slew", "input", "output", "remap", "port_",
                              "split", "wire")):
            kinds[name] = REPAIR
    for name, (master, pins) in cells.items():
        if kinds.get(name) != FLOP:
            continue
        own = {pins.get("QN"), pins.get("Q")} - {None}
        # the feedback may pass one inverter on its way from QN
        feedback = set(own)
        driver = drivers.get(pins.get("D"))
        if driver is None or driver in kinds:
            continue
        driver_master, driver_pins = cells[driver]
        inputs = {net for pin, net in driver_pins.items() if pin != "Y"}
        for net in list(inputs):
            source = drivers.get(net)
            if source and cells[source][0].startswith("INV") and source not in kinds:
                if cells[source][1].get("A") in own:
                    feedback.add(net)
                    kinds[source] = ENABLE
        if inputs & feedback:
            kinds[driver] = ENABLE
    return kinds, drivers


def clock_source(cells, drivers, flop):
    """Gated or free: follows the clock net of a flop back through buffers."""
    net = cells[flop][1].get("CLK")
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return "free"
        master, pins = cells[driver]
        if master.startswith("ICG"):
            return "gated"
        if not master.startswith(("BUF", "INV")):
            return "free"
        net = pins.get("A")
    return "free"


def read_activity(path):
    activity = {}
    line_format = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    text = open(path).read()
    # the table of pins comes first, then the loop that applies it
    table, loop_start, loop = text.partition("\nforeach {objects setter}")
    if not loop_start:
        fail("no loop that applies the activity table")
    for line in table.splitlines():
        if not line:
            continue
        match = line_format.match(line)
        if not match:
            fail(f"unparsed activity line: {line[:120]}")
        pin = match.group(1).replace("\\", "")
        activity[pin] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the routed netlist that sign-off judged")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--run-log", required=True, help="sign-off's activity/run.log, for the run's length")
    parser.add_argument("--fixed-mw", type=float, default=0.0, help="macro power that the limits add")
    parser.add_argument("--clock-mhz", type=float, default=1062.5)
    parser.add_argument("--registers", type=int, default=25, help="register groups to list")
    args = parser.parse_args()

    log = open(args.run_log).read()
    match = re.search(r"\$finish at ([0-9.]+)(ps|ns|us|ms)", log)
    if not match:
        fail("no $finish time in the run log")
    scale = {"ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ms": 1e-3}[match.group(2)]
    run_s = float(match.group(1)) * scale
    cycles = run_s * args.clock_mhz * 1e6

    cells = read_netlist(args.netlist)
    kinds, drivers = classify(cells)
    activity = read_activity(args.activity)

    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, set()])
    total = 0.0
    leakage = 0.0
    rows = 0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed row: {line[:120]}")
            name, master = fields[0], fields[1]
            power = float(fields[5])
            rows += 1
            if power == 0.0 and master.startswith(("FILLER", "TAPCELL", "DECAP", "FILL")):
                continue
            if name not in cells:
                fail(f"{name} is in the power table but not in the netlist")
            kind = kinds.get(name, LOGIC)
            unit = unit_of(name)
            by_unit[unit][kind] += power
            counts[kind] += 1
            total += power
            leakage += float(fields[4])
            if kind == FLOP:
                group = register_of(name)
                entry = registers[group]
                entry[0] += 1
                entry[1] += power
                toggles = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
                if toggles is None:
                    fail(f"no activity for the output of {name}")
                entry[2] += toggles[0] * run_s
                entry[3].add(clock_source(cells, drivers, name))

    print(f"run: {run_s * 1e6:.2f} us, {cycles:.0f} cycles of clk; {rows} rows")
    print(f"power from the table: {total * 1e3:.3f} mW, leakage inside {leakage * 1e3:.3f} mW")
    print(f"with the fixed macro power of {args.fixed_mw:.1f} mW: {total * 1e3 + args.fixed_mw:.3f} mW")
    print()

    print("power by kind (mW)")
    kind_total = collections.Counter()
    for unit in by_unit:
        for kind, power in by_unit[unit].items():
            kind_total[kind] += power
    for kind in KINDS:
        print(f"  {kind:32s} {counts[kind]:7d} cells {kind_total[kind] * 1e3:8.3f}")
    print()

    print("power by unit and kind (mW)")
    short = ["sram", "flops", "gates", "clock", "enable", "repair", "logic", "total"]
    print(f"  {'unit':28s}" + "".join(f"{label:>8s}" for label in short))
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        values = [by_unit[unit].get(kind, 0.0) * 1e3 for kind in KINDS]
        print(f"  {unit:28s}" + "".join(f"{value:8.3f}" for value in values) + f"{sum(values):8.3f}")
    print()

    print("SRAM accesses over the run (chip enable and write enable high at a clock edge)")
    for name, (master, pins) in sorted(cells.items()):
        if kinds.get(name) != SRAM:
            continue
        enable = activity.get(f"{name}.ce_in")
        write = activity.get(f"{name}.we_in")
        clock = activity.get(f"{name}.clk")
        if enable is None or write is None or clock is None:
            fail(f"no activity for the pins of {name}")
        accesses = enable[1] * cycles
        writes = write[1] * cycles
        edges = clock[0] * run_s / 2
        print(f"  {name:32s} reads {accesses - writes:8.0f}  writes {writes:7.0f}  "
              f"clock edges {edges:8.0f}  enabled {enable[1] * 100:5.1f}%")
    print()

    print(f"register groups by power: flops, mW, share of cycles in which the value changes, clock")
    ranked = sorted(registers.items(), key=lambda item: -item[1][1])
    for group, (flops, power, changes, sources) in ranked[:args.registers]:
        share = changes / (flops * cycles)
        print(f"  {group:52s} {flops:5d} {power * 1e3:7.3f} {share * 100:6.2f}%  {'/'.join(sorted(sources))}")
    print()

    print("flops by unit: flops, mW, share of cycles in which the value changes, gated flops")
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for group, (flops, power, changes, sources) in registers.items():
        entry = units[unit_of(group + "[0]") if "." in group else "(top)"]
        entry[0] += flops
        entry[1] += power
        entry[2] += changes
        entry[3] += flops if sources == {"gated"} else 0
    for unit, (flops, power, changes, gated) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"  {unit:28s} {flops:6d} {power * 1e3:8.3f} {changes / (flops * cycles) * 100:6.2f}%  {gated:6d}")


if __name__ == "__main__":
    main()
