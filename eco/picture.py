"""Picture of the counter clear ECO's area with KLayout: python3 eco/picture.py SHAPES.json OUT.png

Cells grey, the ECO's new cells red, the open nets' wires by layer, and a black square where a
routing round put an obstruction. It draws with the layout picture's own view settings.
"""
import json
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from picture import save_view  # noqa: E402

# drawing order, colour and stipple
STYLE = [
    ("cell", 0xc8c8c8, 0),
    ("new_cell", 0xd02020, 0),
    ("M2", 0x2060d0, 1),
    ("M3", 0x20a040, 1),
    ("M4", 0xd08020, 1),
    ("upper", 0x8040c0, 1),
    ("obstruction", 0x000000, 1),
]


def main(shapes_path, picture_path):
    with open(shapes_path) as handle:
        shapes = json.load(handle)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("counter_clear")
    for number, (kind, _, _) in enumerate(STYLE):
        layer = layout.layer(db.LayerInfo(number, 0, kind))
        for x0, y0, x1, y1 in shapes[kind]:
            top.shapes(layer).insert(db.Box(x0, y0, x1, y1))
    save_view(layout, [(colour, colour, stipple, 2) for _, colour, stipple in STYLE], picture_path)


if __name__ == "__main__":
    main(*sys.argv[1:3])
