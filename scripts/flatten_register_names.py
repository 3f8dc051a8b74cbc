#!/usr/bin/env python3
"""Copy of a netlist with the names of unpacked register arrays flattened.

Release 1.1 holds some register arrays unpacked, so its flops are named
NAME[i][b]. Release 1.2 packs them, and synthesis names the flops NAME[i*W+b],
where W is the width of one element. The copy takes the packed names, so
that a proof can pair the registers of the two releases by name.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--array", action="append", required=True, metavar="NAME=WIDTH",
                        help="hierarchical name of an array and the width of one element")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for entry in args.array:
        name, _, width = entry.partition("=")
        if not width.isdigit():
            sys.exit(f"flatten_register_names: {entry} is not NAME=WIDTH")
        width = int(width)
        pattern = re.compile(re.escape(name) + r"\[(\d+)\]\[(\d+)\]")
        if re.search(re.escape(name) + r"\[\d+\][^\[]", text):
            sys.exit(f"flatten_register_names: {name} already has flat names in {args.netlist}")

        def flat(match):
            index, bit = int(match.group(1)), int(match.group(2))
            if bit >= width:
                sys.exit(f"flatten_register_names: {match.group(0)} lies outside width {width}")
            return f"{name}[{index * width + bit}]"

        text, count = pattern.subn(flat, text)
        if count == 0:
            sys.exit(f"flatten_register_names: no {name}[i][b] in {args.netlist}")
        print(f"flatten_register_names: {name}: {count} names flattened")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
