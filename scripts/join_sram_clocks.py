#!/usr/bin/env python3
"""Copy of a netlist with each SRAM macro's clock pin back on the ungated clock.

Release 1.1 clocks the macros in every cycle, and 1.2 only in the cycles with
the chip enable set, so a proof that pairs the two compares the macros' other
pins on a copy in which the clock pins are joined to the clock port again.
"""
import argparse
import re
import sys

MACRO = re.compile(r"^(\s*)(fakeram\w*)\s+(\\\S+|\w+)\s*\(")
CLOCK_PIN = re.compile(r"\.clk\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
GATE_OUTPUT = re.compile(r"\.GCLK\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--macros", type=int, default=9, help="macros that must be found")
    args = parser.parse_args()

    text = open(args.netlist).read()
    statements = text.split(";")
    gated_nets = set()
    for statement in statements:
        if re.search(r"^\s*ICG\w+\s", statement, re.M):
            match = GATE_OUTPUT.search(statement)
            if match:
                gated_nets.add(match.group(1).strip())

    joined = 0
    for index, statement in enumerate(statements):
        match = MACRO.search(statement)
        if not match:
            continue
        pin = CLOCK_PIN.search(statement)
        if not pin:
            sys.exit(f"join_sram_clocks: {match.group(3)} has no clk pin")
        net = pin.group(1).strip()
        if net not in gated_nets:
            sys.exit(f"join_sram_clocks: the clock of {match.group(3)} ({net}) does not come from a clock gate")
        statements[index] = statement[:pin.start()] + f".clk({args.clock})" + statement[pin.end():]
        joined += 1
    if joined != args.macros:
        sys.exit(f"join_sram_clocks: {joined} macro clock pins joined, {args.macros} expected")
    open(args.output, "w").write(";".join(statements))
    print(f"join_sram_clocks: {joined} macro clock pins joined to {args.clock}")


if __name__ == "__main__":
    main()
