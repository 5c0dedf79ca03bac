#!/usr/bin/env python3
"""Picture of a metal-only change: the after layout's routing around a window, with the XOR against the before
layout drawn over it.

Usage: mask_picture.py --before A.gds --after B.gds --top NAME --window X1 Y1 X2 Y2 --out PNG
"""
import argparse

import klayout.db as db
import klayout.lay as lay

# GDS numbers of the routing layers shown, M1 to M4 and V1 to V3
ROUTING = [19, 21, 20, 25, 30, 35, 40]
COLOURS = {19: 0xc8d0e8, 21: 0xb8b8b8, 20: 0xc0dcc0, 25: 0xb8b8b8, 30: 0xe4d4b8, 35: 0xb8b8b8, 40: 0xdcc8e4}
CHANGE = (1000, 0)

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--window", type=float, nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--out", required=True)
parser.add_argument("--pixels", type=int, default=900)
arguments = parser.parse_args()

before = db.Layout()
before.read(arguments.before)
after = db.Layout()
after.read(arguments.after)
window = db.DBox(*arguments.window).to_itype(after.dbu)

# the changed shapes of each routing layer, inside the window, on one layer of their own
change = after.layer(*CHANGE)
for number in ROUTING:
    shapes = []
    for layout in (before, after):
        index = layout.find_layer(number, 0)
        region = db.Region()
        if index is not None:
            region = db.Region(layout.cell(arguments.top).begin_shapes_rec_touching(index, window))
        shapes.append(region & db.Region(window))
    after.cell(arguments.top).shapes(change).insert(shapes[0] ^ shapes[1])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.show_layout(after, False)
view.max_hier()
for number in ROUTING:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = COLOURS[number]
    properties.frame_color = COLOURS[number]
    properties.dither_pattern = 5
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = f"{CHANGE[0]}/{CHANGE[1]}@1"
properties.fill_color = 0xe00000
properties.frame_color = 0xe00000
properties.width = 2
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(*arguments.window))
height = int(arguments.pixels * (arguments.window[3] - arguments.window[1]) / (arguments.window[2] - arguments.window[0]))
view.save_image(arguments.out, arguments.pixels, height)
print(f"{arguments.out}: {arguments.pixels} by {height} pixels")
