#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG: macros, cells, flops, buffers, pins."""
import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_layout as check

COLOURS = {"die": 0x000000, "macro": 0x404040, "cell": 0x9bb7e0, "flop": 0x20a040,
           "buffer": 0xe09020, "tap": 0xdddddd, "pin": 0xd02020, "added": 0xc000c0,
           "highlight": 0x00b0c0}

# Cells that a later layout added are drawn as squares of this size (um), so
# that a few of them show at the scale of the die.
ADDED_MARK = 2.5


def kind_of(name, master):
    if master["class"] == "BLOCK":
        return "macro"
    if name.startswith(("FILLER", "DECAP")):
        return None
    if name.startswith("TAPCELL"):
        return "tap"
    if check.SCAN_FLOP.match(name) or check.PLAIN_FLOP.match(name):
        return "flop"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("size", nargs="*", type=int, help="width and height in pixels")
    parser.add_argument("--start", help="DEF of an earlier layout; cells it lacks are drawn in magenta")
    parser.add_argument("--mark", help="name prefix of cells to draw in magenta, such as spare_")
    parser.add_argument("--highlight", help="spare list (TSV) whose used spares are drawn larger, in cyan")
    args = parser.parse_args()
    if len(args.size) not in (0, 2):
        sys.exit("layout_picture.py: give both width and height, or neither")
    def_path, png_path = args.def_file, args.png_file
    width, height = args.size if args.size else (800, 590)
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    masters, _ = check.read_lef(sorted(glob.glob(lef_dir + "/asap7sc7p5t_28_*_1x_*.lef"))
                                + [lef_dir + "/fakeram_256x128.lef", lef_dir + "/fakeram7_64x256.lef"])
    placed = check.read_def(def_path)
    earlier = set(check.read_def(args.start)["components"]) if args.start else None
    highlighted = set()
    if args.highlight:
        try:
            rows = [line.rstrip("\n").split("\t") for line in open(args.highlight) if not line.startswith("#")]
        except OSError as error:
            sys.exit(f"layout_picture.py: cannot read {args.highlight}: {error.strerror}")
        highlighted = {row[0] for row in rows if len(row) > 6 and row[6] == "used"}
        if not highlighted:
            sys.exit(f"layout_picture.py: {args.highlight} marks no spare as used")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("srs_tracker")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(COLOURS)}
    top.shapes(layers["die"]).insert(db.DBox(*placed["die"]))
    added = []
    lit = []
    for name, component in placed["components"].items():
        if component["location"] is None:
            continue
        master = masters[component["master"]]
        kind = kind_of(component["master"], master)
        if kind is None:
            continue
        box = db.DBox(*check.box_of(component, masters))
        top.shapes(layers[kind]).insert(box)
        marked = args.mark is not None and name.lstrip("\\").startswith(args.mark)
        if name.lstrip("\\") in highlighted:
            centre = box.center()
            half = ADDED_MARK
            lit.append(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        elif (marked or earlier is not None and name not in earlier) and kind != "tap":
            centre = box.center()
            half = ADDED_MARK / 2
            added.append(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    for box in added:
        top.shapes(layers["added"]).insert(box)
    for box in lit:
        top.shapes(layers["highlight"]).insert(box)
    if args.highlight:
        print(f"used spares drawn: {len(lit)} of {len(highlighted)}")
        if len(lit) != len(highlighted):
            sys.exit("layout_picture.py: some used spares of the list are not in the DEF")
    if earlier is not None or args.mark:
        print(f"cells marked: {len(added)}")
    for pin in placed["pins"].values():
        if pin["location"] and not pin["special"]:
            x, y = pin["location"]
            top.shapes(layers["pin"]).insert(db.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))

    # the view reads a layout file, so the drawing goes through one
    scratch = png_path + ".oas"
    layout.write(scratch)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(scratch, True)
    view.add_missing_layers()
    names = list(COLOURS)
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name = names[properties.source_layer]
        properties.frame_color = COLOURS[name]
        properties.fill_color = COLOURS[name]
        properties.dither_pattern = 1 if name == "die" else 0
        properties.width = 1
        view.set_layer_properties(layer, properties)
        layer.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, width, height)
    os.remove(scratch)


if __name__ == "__main__":
    main()
