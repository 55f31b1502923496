"""Shapes for the layout picture: openroad -python picture_shapes.py DESIGN.odb SLICES.csv OUT.json"""

import csv
import json
import sys

import odb

odb_path, slices_path, json_path = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()

with open(slices_path, newline="") as handle:
    sliced = {row["register"] for row in csv.DictReader(handle)}


def box(shape):
    return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


shapes = {"die": [box(block.getDieArea())], "blockage": [], "macro": [], "cell": [], "sliced": [], "pin": [], "strap": []}
for blockage in block.getBlockages():
    shapes["blockage"].append(box(blockage.getBBox()))
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    kind = "macro" if inst.getMaster().isBlock() else "sliced" if inst.getName() in sliced else "cell"
    shapes[kind].append(box(inst.getBBox()))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            shapes["pin"].append(box(shape))
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    for swire in net.getSWires() if net else []:
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == "M9":
                shapes["strap"].append(box(shape))

with open(json_path, "w") as handle:
    json.dump(shapes, handle)
