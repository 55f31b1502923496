"""Shapes for the picture of the counter clear ECO's area.

openroad -python -exit eco/picture_shapes.py RESULTS_DIR OUT.json

Reads RESULTS_DIR/5_route.odb, the nets that the ECO opened (5_4_open_nets.txt) and the routing
obstructions of its last routing round, and writes the shapes in the open
nets' area: placed cells, the ECO's new cells (as 1 um squares), the open nets' wires on M2 to M4 and above, and the
places where a round put an obstruction.
"""
import glob
import json
import os
import sys

import odb

results, json_path = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(results, "5_route.odb"))
block = database.getChip().getBlock()
open_nets = open(os.path.join(results, "5_4_open_nets.txt")).read().split()
NEW_CELL_MARKS = ("counter_clear_", "_reset_or_clear_gate", "_reset_or_clear_inverter")
MARK = 300  # an obstruction is drawn as a square 0.6 um wide, so that it shows
NEW_CELL = 500  # a new cell is drawn as a square 1 um wide round its centre


def box(shape):
    return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


shapes = {"cell": [], "new_cell": [], "M2": [], "M3": [], "M4": [], "upper": [], "obstruction": []}
area = None
for name in open_nets:
    paths = odb.dbWirePathItr()
    paths.begin(block.findNet(name).getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            shapes[layer if layer in ("M2", "M3", "M4") else "upper"].append(box(shape))
            corners = box(shape)
            area = corners if area is None else [min(area[0], corners[0]), min(area[1], corners[1]),
                                                 max(area[2], corners[2]), max(area[3], corners[3])]
if area is None:
    sys.exit("no wire on the open nets")
for inst in block.getInsts():
    bounds = inst.getBBox()
    if (inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP") or bounds.xMax() < area[0]
            or bounds.xMin() > area[2] or bounds.yMax() < area[1] or bounds.yMin() > area[3]):
        continue
    new = any(mark in inst.getName() for mark in NEW_CELL_MARKS)
    if new:
        x, y = (bounds.xMin() + bounds.xMax()) // 2, (bounds.yMin() + bounds.yMax()) // 2
        shapes["new_cell"].append([x - NEW_CELL, y - NEW_CELL, x + NEW_CELL, y + NEW_CELL])
    else:
        shapes["cell"].append(box(bounds))
# Each round's file holds the obstructions of all rounds so far, so the last round's holds them all.
rounds = glob.glob(os.path.join(results, "5_4_route_round*_obstructions.txt"))
if not rounds:
    sys.exit("no routing round in " + results)
last = max(rounds, key=lambda path: int(path.rsplit("round", 1)[1].split("_")[0]))
for line in open(last):
    fields = line.split()
    if fields:
        x1, y1, x2, y2 = (int(value) for value in fields[1:5])
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        shapes["obstruction"].append([x - MARK, y - MARK, x + MARK, y + MARK])
shapes["area"] = [area]
with open(json_path, "w") as handle:
    json.dump(shapes, handle)
print(f"{len(shapes['new_cell'])} new cells, {len(shapes['cell'])} other cells, "
      f"{len(shapes['obstruction'])} obstructions")
