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


def save_view(layout, styles, picture_path):
    """Draws layer n/0 of LAYOUT with styles[n] = (fill, frame, stipple, width) into a PNG."""
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()
    for number, (fill, frame, stipple, width) in enumerate(styles):
        props = lay.LayerProperties()
        props.source = f"{number}/0@1"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = stipple
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    view.save_image(picture_path, 1360, 860)


def main(shapes_path, picture_path):
    with open(shapes_path) as handle:
        shapes = json.load(handle)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("albion_hsu")
    for number, (kind, colour, stipple) in enumerate(STYLE):
        layer = layout.layer(db.LayerInfo(number, 0, kind))
        for x0, y0, x1, y1 in shapes[kind]:
            if kind == "die":
                corners = [db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)]
                top.shapes(layer).insert(db.Path(corners, 300))
            else:
                top.shapes(layer).insert(db.Box(x0, y0, x1, y1))
    save_view(layout, [(colour, colour, stipple, 1) for _, colour, stipple in STYLE], picture_path)


if __name__ == "__main__":
    main(*sys.argv[1:3])
