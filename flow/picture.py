"""Layout picture with KLayout: python3 picture.py SHAPES.json OUT.png"""

import json
import sys

import klayout.db as db
import klayout.lay as lay

# drawing order, colour and stipple
STYLE = [
    ("strap", 0xe0c080, 5),
    ("cell", 0xb0b0b0, 0),
    ("macro", 0x3060c0, 0),
    ("sliced", 0xd02020, 0),
    ("blockage", 0x40a040, 5),
    ("pin", 0x000000, 0),
    ("die", 0x000000, 1),
]

shapes_path, picture_path = sys.argv[1:3]
with open(shapes_path) as handle:
    shapes = json.load(handle)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("albion_hsu")
view = lay.LayoutView()
for number, (kind, colour, stipple) in enumerate(STYLE):
    layer = layout.layer(db.LayerInfo(number, 0, kind))
    for x0, y0, x1, y1 in shapes[kind]:
        if kind == "die":
            top.shapes(layer).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], 300))
        else:
            top.shapes(layer).insert(db.Box(x0, y0, x1, y1))

view.show_layout(layout, False)
view.max_hier_levels = 1
view.clear_layers()
for number, (kind, colour, stipple) in enumerate(STYLE):
    props = lay.LayerProperties()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = stipple
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(picture_path, 1360, 860)
