#!/usr/bin/env python3
"""Write a trial top-level DEF with the block's abstract placed inside a larger die."""

import argparse
import sys

from check_lef import CheckError, edges_of, read_abstract

# A margin that is a whole number of 0.192 um steps keeps the block's pins on
# the M4 to M7 tracks of the top.
TRACK_STEP = 192


def port_rect(edge, shape, place, die):
    """The top port facing a block pin shape, on the die edge, as wide and as deep as the pin."""
    x1, y1, x2, y2 = shape
    px, py = place
    width, height = die
    if edge in ("north", "south"):
        depth = y2 - y1
        low = 0 if edge == "south" else height - depth
        return px + x1, low, px + x2, low + depth
    depth = x2 - x1
    low = 0 if edge == "west" else width - depth
    return low, py + y1, low + depth, py + y2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the block's LEF abstract")
    parser.add_argument("--margin", type=float, default=9.6, help="die space around the block, um")
    parser.add_argument("--top", default="lef_route_top")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        block = read_abstract(args.lef)
    except (CheckError, OSError, IndexError, ValueError) as error:
        print(f"lef_route_top: {error}", file=sys.stderr)
        return 1
    scale = block["units"]
    margin = round(args.margin * scale)
    if margin % TRACK_STEP:
        print(f"lef_route_top: margin {args.margin} is not a multiple of {TRACK_STEP / scale} um", file=sys.stderr)
        return 1
    block_width, block_height = (round(value * scale) for value in block["size"])
    die = (block_width + 2 * margin, block_height + 2 * margin)

    # one port for each signal pin, on the die edge that its pin faces
    ports = []
    for name, pin in sorted(block["pins"].items()):
        if pin["use"] != "SIGNAL":
            continue
        choices = []
        for layer, rects in sorted(pin["shapes"].items()):
            for rect in rects:
                shape = tuple(round(value * scale) for value in rect)
                for edge in sorted(edges_of(shape, block_width, block_height)):
                    choices.append((layer, edge, shape))
        if not choices:
            print(f"lef_route_top: signal pin {name} does not reach the block outline", file=sys.stderr)
            return 1
        layer, edge, shape = choices[0]
        ports.append((name, pin["direction"], layer, port_rect(edge, shape, (margin, margin), die)))

    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {args.top} ;",
        f"UNITS DISTANCE MICRONS {scale} ;",
        f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
        "COMPONENTS 1 ;",
        f"    - {args.instance} {block['name']} + FIXED ( {margin} {margin} ) N ;",
        "END COMPONENTS",
        f"PINS {len(ports)} ;",
    ]
    for name, direction, layer, (x1, y1, x2, y2) in ports:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( 0 0 ) ( {x2 - x1} {y2 - y1} ) + FIXED ( {x1} {y1} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(ports)} ;")
    for name, _, _, _ in ports:
        lines.append(f"    - {name} ( PIN {name} ) ( {args.instance} {name} ) + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.output}: die {die[0] / scale} x {die[1] / scale} um, {block['name']} at ({margin / scale}, "
          f"{margin / scale}), {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
