#!/usr/bin/env python3
"""Count what the route trial reached: nets joined from port to pin, router DRC markers, wires on the OBS."""

import argparse
import re
import sys
from collections import defaultdict

from check_lef import (OBSTRUCTED_LAYERS, CheckError, closer_than, grid_spacing, read_abstract, read_layout,
                       read_tech, touch)


class Everywhere:
    """Every layer and every place, to keep all the wiring of a small design."""

    def __contains__(self, layer):
        return True

    def __getitem__(self, layer):
        return self

    def __bool__(self):
        return True

    def touches(self, rect):
        return True


def placement(path, instance):
    pattern = re.compile(rf"^\s*-\s+{re.escape(instance)}\s+(\S+)\s+\+\s+(?:FIXED|PLACED)"
                         r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                if found.group(4) != "N":
                    raise CheckError(f"{instance} is placed {found.group(4)}, and this check reads N only")
                return found.group(1), (int(found.group(2)), int(found.group(3)))
    raise CheckError(f"{path}: no placed instance {instance}")


def placed(rect, origin):
    x, y = origin
    return rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y


def groups(shapes, layers, cuts):
    """Connected groups of shapes, joined where they touch on one layer or through a cut between two layers."""
    parent = list(range(len(shapes)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    order = {layer: index for index, layer in enumerate(layers)}
    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            (layer_a, rect_a), (layer_b, rect_b) = shapes[first], shapes[second]
            if abs(order[layer_a] - order[layer_b]) > 1 or not touch(rect_a, rect_b):
                continue
            if layer_a != layer_b and not (layer_a in cuts or layer_b in cuts):
                continue
            parent[find(first)] = find(second)
    return [find(item) for item in range(len(shapes))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the trial's folder, with routed.def, drc.rpt and status.txt")
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--instance", default="u_block")
    args = parser.parse_args()

    try:
        status = open(f"{args.folder}/status.txt").read().splitlines()
        layers, tech_vias, rules = read_tech(args.tech_lef)
        block = read_abstract(args.block_lef)
        scale = block["units"]
        spacing = grid_spacing(rules, layers, scale, args.tech_lef)
        widths = {layer: rules[layer]["width"] for layer in rules if "width" in rules[layer]}
        routed_def = f"{args.folder}/routed.def"
        top = read_layout(routed_def, layers, tech_vias, None, widths, Everywhere())
        master, origin = placement(routed_def, args.instance)
        if master != block["name"]:
            raise CheckError(f"{args.instance} is {master}, not {block['name']}")
        drc_text = open(f"{args.folder}/drc.rpt").read()
        cuts = {layer for layer in layers if rules[layer].get("type") == "CUT"}
    except (CheckError, OSError, IndexError, ValueError) as error:
        print(f"BROKEN {error}")
        print("LEF route trial: could not run")
        return 1

    faults = []
    for line in status:
        if "failed" in line:
            faults.append(line)
    if "detailed_route done" not in status:
        faults.append("detailed routing did not finish")
    markers = drc_text.count("violation type:")
    if drc_text.strip() and not markers:
        print("BROKEN drc.rpt holds text but no violation")
        print("LEF route trial: could not run")
        return 1

    # port to pin
    metal = defaultdict(list)
    for net, layer, rect in top["metal"]:
        metal[net].append((layer, rect))
    unjoined = []
    for name, pin in sorted(top["pins"].items()):
        net = pin.get("net", name)
        block_pin = block["pins"].get(name)
        if block_pin is None:
            unjoined.append(f"{net}: the block has no pin {name}")
            continue
        port = [(shape[0], shape[1:]) for each in pin["ports"] for shape in each["shapes"]]
        pins = [(layer, placed(tuple(round(value * scale) for value in rect), origin))
                for layer, rects in block_pin["shapes"].items() for rect in rects]
        shapes = port + pins + metal.get(net, [])
        group = groups(shapes, layers, cuts)
        if not {group[index] for index in range(len(port))} & {group[len(port) + index] for index in range(len(pins))}:
            unjoined.append(net)

    # top-level metal on the block's OBS
    obs = {layer: [placed(tuple(round(value * scale) for value in rect), origin)
                   for rect in rects] for layer, rects in block["obstructions"].items()}
    on_obs = []
    for net, layer, rect in top["metal"]:
        if layer in OBSTRUCTED_LAYERS and any(closer_than(rect, other, spacing[layer]) for other in obs.get(layer, [])):
            on_obs.append((net, layer, rect))

    print(f"trial {args.folder}: {len(top['pins'])} ports, block {block['name']} at "
          f"({origin[0] / scale}, {origin[1] / scale})")
    for line in status:
        if not line.startswith("no wire:"):
            print(f"router: {line}")
    print(f"nets joined from port to pin: {len(top['pins']) - len(unjoined)}")
    print(f"nets not joined: {len(unjoined)}")
    print(f"router DRC markers: {markers}")
    print(f"wire or via shapes on the block's OBS or within its spacing: {len(on_obs)} "
          f"on {len({net for net, _, _ in on_obs})} nets")
    for net in unjoined[:20]:
        print(f"FAULT not joined: {net}")
    for net, layer, rect in on_obs[:10]:
        print(f"FAULT {net} on {layer} at {[value / scale for value in rect]} lies on or beside the block's OBS")
    faults += [f"{len(unjoined)} nets not joined"] if unjoined else []
    faults += [f"{markers} router DRC markers"] if markers else []
    faults += [f"{len(on_obs)} shapes on the OBS"] if on_obs else []
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"LEF route trial: {'pass' if not faults else 'FAIL'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
