#!/usr/bin/env python3
"""Print sign-off's [power] source points where the chip's M8 straps cross the block's M7 straps."""

import argparse
import re
import sys

STRAP = re.compile(r"(?:ROUTED|NEW)\s+M7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_straps(def_path):
    straps = {}
    units = None
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                head = re.match(r"\s*-\s+(\S+)", line)
                if head:
                    net = head.group(1)
                match = STRAP.search(line)
                if match:
                    width, x1, y1, x2, y2 = map(int, match.groups())
                    if x1 != x2:
                        sys.exit(f"power_sources: M7 strap of {net} is not vertical: {line.strip()}")
                    straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    if units is None:
        sys.exit("power_sources: no UNITS line in the DEF")
    return units, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--pitch", type=float, default=40.0, help="chip M8 pitch of each supply, um")
    parser.add_argument("--offset", action="append", default=[], metavar="NET=UM",
                        help="y of a supply's first M8 strap above the die's south edge")
    args = parser.parse_args()

    offsets = {"VDD": 20.0, "VSS": 40.0}
    for entry in args.offset:
        name, value = entry.split("=")
        offsets[name] = float(value)

    units, straps = read_straps(args.def_path)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"power_sources: no M7 strap of {net} in {args.def_path}")
        low = max(bottom for _, bottom, _ in straps[net]) / units
        high = min(top for _, _, top in straps[net]) / units
        rows = []
        y = offsets[net]
        while y <= high:
            if y >= low:
                rows.append(y)
            y += args.pitch
        points = [(x / units, y) for y in rows for x, _, _ in sorted(straps[net])]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 6):
            chunk = points[start:start + 6]
            print("    " + " ".join(f'["M7", {x:g}, {y:.1f}],' for x, y in chunk))
        print("]")
        print(f"# {net}: {len(straps[net])} straps x {len(rows)} chip straps = {len(points)} points", file=sys.stderr)


if __name__ == "__main__":
    main()
