#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG: macros, cells, flops, buffers, pins."""
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_layout as check

COLOURS = {"die": 0x000000, "macro": 0x404040, "cell": 0x9bb7e0, "flop": 0x20a040,
           "buffer": 0xe09020, "tap": 0xdddddd, "pin": 0xd02020}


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
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: layout_picture.py DEF PNG [WIDTH HEIGHT]")
    def_path, png_path = sys.argv[1], sys.argv[2]
    width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) == 5 else (800, 590)
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    masters, _ = check.read_lef(sorted(glob.glob(lef_dir + "/asap7sc7p5t_28_*_1x_*.lef"))
                                + [lef_dir + "/fakeram_256x128.lef", lef_dir + "/fakeram7_64x256.lef"])
    placed = check.read_def(def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("srs_tracker")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(COLOURS)}
    top.shapes(layers["die"]).insert(db.DBox(*placed["die"]))
    for component in placed["components"].values():
        if component["location"] is None:
            continue
        master = masters[component["master"]]
        kind = kind_of(component["master"], master)
        if kind is None:
            continue
        top.shapes(layers[kind]).insert(db.DBox(*check.box_of(component, masters)))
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
