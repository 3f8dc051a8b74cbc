#!/usr/bin/env python3
"""Cut the OBS of a block's LEF abstract back from its pins, so that a router outside can reach each pin."""

import argparse
import sys

from check_lef import (OBSTRUCTED_LAYERS, TOP_LAYER, CheckError, area, exposed_wiring, grid_spacing, openings,
                       pin_clearances, read_abstract, read_layout_near, read_tech, subtract)


def micron(value, scale):
    digits = len(str(scale)) - 1
    text = f"{value / scale:.{digits}f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def obs_block(order, obstructions, spacing, scale):
    lines = ["  OBS"]
    for layer in order:
        if layer in spacing:
            lines.append(f"    LAYER {layer} SPACING {micron(spacing[layer], scale)} ;")
        else:
            lines.append(f"    LAYER {layer} ;")
        for rect in obstructions[layer]:
            lines.append("     RECT  " + " ".join(micron(value, scale) for value in rect) + " ;")
    lines.append("  END")
    return lines


def rewrite(text, block):
    """The abstract's text with its one OBS block replaced."""
    lines = text.split("\n")
    starts = [number for number, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        raise CheckError(f"the abstract has {len(starts)} OBS blocks, expected one")
    start = starts[0]
    end = next((number for number in range(start + 1, len(lines)) if lines[number].strip() == "END"), None)
    if end is None:
        raise CheckError("the OBS block has no END")
    return "\n".join(lines[:start] + block + lines[end + 1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the abstract as the flow writes it")
    parser.add_argument("def_file", metavar="def", help="the routed layout of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for each layer's spacing and the vias")
    parser.add_argument("-o", "--output", required=True, help="the abstract to write")
    args = parser.parse_args()

    try:
        layers, tech_vias, rules = read_tech(args.tech_lef)
        abstract = read_abstract(args.lef)
        scale = abstract["units"]
        spacing = grid_spacing(rules, layers, scale, args.tech_lef)
        width, height = (round(value * scale) for value in abstract["size"])
        above = layers[layers.index(TOP_LAYER) + 1:]
        high = sorted(set(abstract["obstructions"]) & set(above))
        if high:
            raise CheckError(f"{args.lef}: OBS on {', '.join(high)}, above the block's routing")

        before = {layer: [tuple(round(value * scale) for value in rect) for rect in rects]
                  for layer, rects in abstract["obstructions"].items()}
        pins = {name: {layer: [tuple(round(value * scale) for value in rect) for rect in rects]
                       for layer, rects in pin["shapes"].items()} for name, pin in abstract["pins"].items()}
        clearances = pin_clearances(pins, spacing, width, height)
        # A router takes a large OBS as wide metal and keeps the wide spacing
        # from it, so a cut layer's OBS states the least spacing that the cut
        # leaves.
        after = dict(before)
        stated = {}
        for layer in OBSTRUCTED_LAYERS:
            if layer in before and clearances.get(layer):
                after[layer] = subtract(before[layer], [box for _, _, box in clearances[layer]])
                stated[layer] = spacing[layer]
        given = sorted(set(abstract["obs_rules"]) & set(stated))
        if given:
            raise CheckError(f"{args.lef}: OBS on {', '.join(given)} gives its own spacing already")

        # The cut must not lay open the block's own wiring.
        opened = openings(width, height, after)
        layout = read_layout_near(args.def_file, layers, tech_vias, rules, None, opened)
        pin_nets = {name: pin.get("net") for name, pin in layout["pins"].items()}
        exposed = exposed_wiring(opened, layout["metal"], clearances, pin_nets, layout["die"][:2])
        if exposed:
            for net, layer, rect in exposed[:20]:
                print(f"cut_lef_obs: the cut on {layer} lays open net {net} at "
                      f"{[micron(value, scale) for value in rect]}", file=sys.stderr)
            raise CheckError(f"the cut lays open {len(exposed)} wiring shapes of the block")

        text = rewrite(open(args.lef).read(), obs_block(list(abstract["obstructions"]), after, stated, scale))
    except (CheckError, OSError, IndexError, ValueError) as error:
        print(f"cut_lef_obs: {error}", file=sys.stderr)
        return 1

    lines = text.split("\n")
    at = 1 if lines and lines[0].startswith("#") else 0
    lines.insert(at, "# OBS cut back from the pins by cut_lef_obs.py")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    print(f"{'layer':6} {'pin shapes':>10} {'OBS before':>10} {'OBS after':>10} {'removed um2':>12}")
    total = 0
    for layer in OBSTRUCTED_LAYERS:
        shapes = sum(len(shape.get(layer, [])) for shape in pins.values())
        removed = (area(before.get(layer, [])) - area(after.get(layer, []))) / scale ** 2
        total += removed
        print(f"{layer:6} {shapes:10} {len(before.get(layer, [])):10} {len(after.get(layer, [])):10} "
              f"{removed:12.3f}")
    print(f"{args.output}: {total:.3f} um2 of OBS removed on {', '.join(OBSTRUCTED_LAYERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
