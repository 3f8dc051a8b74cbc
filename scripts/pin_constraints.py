#!/usr/bin/env python3
"""Pin shapes of a released layout, from its DEF, as a Tcl list for the floorplan.

Each signal pin keeps its layer and rectangle, so that a layout made from the
list has the released pins, shapes and order.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--release", required=True, help="the release whose pins these are, for the header")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit("pin_constraints: no UNITS or PINS section in the DEF")
    scale = float(units.group(1))

    rows = []
    for pin in section.group(2).split(";\n"):
        pin = " ".join(pin.split())
        if not pin:
            continue
        if "+ USE POWER" in pin or "+ USE GROUND" in pin:
            continue
        match = re.fullmatch(r"- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL"
                             r"(?: \+ PORT)? \+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                             r" \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", pin)
        if not match:
            sys.exit(f"pin_constraints: unparsed pin: {pin[:160]}")
        name, layer, x0, y0, x1, y1, x, y, orient = match.groups()
        if orient != "N":
            sys.exit(f"pin_constraints: pin {name} has orientation {orient}, only N is read")
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        box = [(x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale]
        name = name.replace("\\", "")
        rows.append(f"  {{{{{name}}} {layer} " + " ".join(f"{value:.3f}" for value in box) + "}")
    if not rows:
        sys.exit("pin_constraints: no signal pins")
    with open(args.output, "w") as out:
        out.write(f"# Pins of release {args.release}, generated from its final DEF by scripts/pin_constraints.py\n")
        out.write("# port, layer and rectangle in um\n")
        out.write("set released_pins {\n" + "\n".join(sorted(rows)) + "\n}\n")
    print(f"pin_constraints: {len(rows)} pins written to {args.output}")


if __name__ == "__main__":
    main()
