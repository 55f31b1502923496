"""Congestion figures and pictures: openroad -python route_congestion.py collect DESIGN.odb OUT.json [DRC.rpt]
or python3 route_congestion.py draw DATA.json OUT.png density|M2|...|M7"""

import json
import os
import re
import sys

BIN = 2.0
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def regions(core, notch, rz, peak, top_foot, columns):
    """Named regions in um, each a list of boxes, from the outline, the two line-buffer stacks
    and the x centres of the sliced-register columns."""
    x0, y0, x1, y1 = core
    foot = min(rz[1], peak[1])
    lane = (rz[2] + 1.0, foot, peak[0] - 1.0, y1)
    edges = [lane[0]] + [x for centre in columns for x in (centre - 1.0, centre + 1.0)] + [lane[2]]
    return {
        "merge strip": [(x0, foot, rz[0], y1)],
        "lane array": [lane],
        "sliced columns, 2 um": [(edges[k], foot, edges[k + 1], y1) for k in range(1, len(edges) - 1, 2)],
        "lane array between columns": [(edges[k], foot, edges[k + 1], y1) for k in range(0, len(edges), 2)],
        "u_rz top foot, 8 um": [(rz[2] + 3.0, top_foot, rz[2] + 11.0, top_foot + 8.0)],
        "u_rz pin edge, 4 um": [(rz[2], foot, rz[2] + 4.0, rz[3])],
        "u_peak pin edge, 4 um": [(peak[0] - 4.0, foot, peak[0], peak[3])],
        "south strip": [(x0, y0, notch[0], foot)],
        "store arm": [(notch[0], y0, x1, notch[1])],
    }


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def read_markers(path):
    markers = []
    kind = None
    sources = ""
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*violation type:\s*(.*)", line)
            if found:
                kind = found.group(1).strip()
                continue
            found = re.match(r"\s*srcs:\s*(.*)", line)
            if found:
                sources = found.group(1)
                continue
            found = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
            if found:
                box = [float(found.group(n)) for n in range(1, 5)]
                nets = re.findall(r"net:(\S+)", sources)
                markers.append({"type": kind, "layer": found.group(5), "box": box, "nets": nets})
    return markers


def collect(odb_path, json_path, drc_path=None):
    import numpy as np
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()

    def um(box):
        return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

    die = um(block.getDieArea())
    core = um(block.getCoreArea())
    macros = {inst.getName(): um(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()}
    hard = [um(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    soft = [list(um(b.getBBox())) + [b.getMaxDensity()] for b in block.getBlockages() if b.isSoft()]
    notch = max(hard, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    stacks = {}
    for name, box in macros.items():
        if ".lines." in name:
            key = name.split(".")[0]
            old = stacks.get(key, box)
            stacks[key] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    top_foot = max(box[1] for name, box in macros.items() if name.startswith("u_rz.lines."))

    # Sliced registers are the only fixed standard cells, at one x per lane.
    sliced = {}
    for inst in block.getInsts():
        if inst.getPlacementStatus() == "FIRM" and not inst.getMaster().isBlock():
            box = um(inst.getBBox())
            sliced.setdefault(round(box[0], 3), []).append(box)
    columns = sorted((min(b[0] for b in found) + max(b[2] for b in found)) / 2
                     for found in sliced.values() if len(found) > 100)
    boxes = regions(core, notch, stacks["u_rz"], stacks["u_peak"], top_foot, columns)

    # CELL DENSITY BY BIN
    bins_x = int(die[2] / BIN) + 1
    bins_y = int(die[3] / BIN) + 1
    sites = np.zeros((bins_x, bins_y))
    cells = np.zeros((bins_x, bins_y))

    def spread(grid, box):
        for i in range(int(box[0] // BIN), min(bins_x, int(box[2] // BIN) + 1)):
            for j in range(int(box[1] // BIN), min(bins_y, int(box[3] // BIN) + 1)):
                grid[i, j] += overlap(box, (i * BIN, j * BIN, (i + 1) * BIN, (j + 1) * BIN))

    for row in block.getRows():
        spread(sites, um(row.getBBox()))
    table = {name: {"sites": 0.0, "cells": 0.0, "hold": 0} for name in boxes}
    counts = {"cells": 0, "hold": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE" or not inst.isPlaced():
            continue
        box = um(inst.getBBox())
        spread(cells, box)
        counts["cells"] += 1
        is_hold = inst.getName().startswith("hold")
        counts["hold"] += is_hold
        for name, region in boxes.items():
            share = sum(overlap(box, part) for part in region)
            table[name]["cells"] += share
            if is_hold and share > 0:
                table[name]["hold"] += 1
    for row in block.getRows():
        box = um(row.getBBox())
        for name, region in boxes.items():
            table[name]["sites"] += sum(overlap(box, part) for part in region)

    # GLOBAL ROUTE BY GCELL
    # The router stores each gcell's tracks and its usage, which includes the share held back by
    # the layer adjustments. Gcells over a macro or the notch are left out.
    grid = block.getGCellGrid()
    routed = {}
    if grid is not None and len(grid.getGridX()) > 1:
        xs = [x / dbu for x in grid.getGridX()] + [die[2]]
        ys = [y / dbu for y in grid.getGridY()] + [die[3]]
        nx, ny = len(xs) - 1, len(ys) - 1
        blocked = np.zeros((nx, ny), dtype=bool)
        for box in list(macros.values()) + [notch]:
            i0 = np.searchsorted(xs, box[0], "right") - 1
            i1 = np.searchsorted(xs, box[2], "left")
            j0 = np.searchsorted(ys, box[1], "right") - 1
            j1 = np.searchsorted(ys, box[3], "left")
            blocked[max(i0, 0):i1, max(j0, 0):j1] = True
        for name in LAYERS:
            layer = tech.findLayer(name)
            capacity = np.zeros((nx, ny))
            usage = np.zeros((nx, ny))
            for i in range(nx):
                for j in range(ny):
                    capacity[i, j] = grid.getCapacity(layer, i, j)
                    usage[i, j] = grid.getUsage(layer, i, j)
            full = (usage >= capacity) & (capacity > 0) & ~blocked
            fill = np.where(capacity > 0, usage / np.maximum(capacity, 1), 0.0)
            fill[blocked] = -1.0
            routed[name] = {"fill": fill, "full": full, "usage": usage, "capacity": capacity}
        centres_x = (np.array(xs[:-1]) + np.array(xs[1:])) / 2
        centres_y = (np.array(ys[:-1]) + np.array(ys[1:])) / 2
        for name, region in boxes.items():
            mask = np.zeros((nx, ny), dtype=bool)
            for part in region:
                inside_x = (centres_x >= part[0]) & (centres_x < part[2])
                inside_y = (centres_y >= part[1]) & (centres_y < part[3])
                mask |= np.outer(inside_x, inside_y)
            mask &= ~blocked
            for layer, data in routed.items():
                used = data["usage"][mask].sum()
                held = data["capacity"][mask].sum()
                table[name][layer + " fill"] = round(100.0 * used / held, 1) if held else None
                table[name][layer + " full"] = round(100.0 * data["full"][mask].mean(), 1) if mask.any() else None

    # MARKERS
    markers = read_markers(drc_path) if drc_path else []
    clocks = {net.getName().replace("\\", "") for net in block.getNets() if net.getSigType() == "CLOCK"}
    sram_nets = set()
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            for term in inst.getITerms():
                if term.getNet() is not None and term.getSigType() not in ("POWER", "GROUND"):
                    sram_nets.add(term.getNet().getName().replace("\\", ""))
    for marker in markers:
        nets = [net.replace("\\", "") for net in marker["nets"]]
        marker["clock"] = any(net in clocks for net in nets)
        marker["sram"] = any(net in sram_nets for net in nets)
        centre = ((marker["box"][0] + marker["box"][2]) / 2, (marker["box"][1] + marker["box"][3]) / 2)
        marker["regions"] = [name for name, region in boxes.items()
                             if any(r[0] <= centre[0] < r[2] and r[1] <= centre[1] < r[3] for r in region)]

    for name, row in table.items():
        row["density"] = round(100.0 * row["cells"] / row["sites"], 1) if row["sites"] else None
        row["sites"] = round(row["sites"], 1)
        row["cells"] = round(row["cells"], 1)

    data = {
        "database": odb_path, "die": die, "core": core, "notch": notch, "macros": macros,
        "soft": soft, "regions": boxes, "columns": columns, "table": table, "counts": counts, "bin": BIN,
        "density": np.where(sites > 0, cells / np.maximum(sites, 1e-9), -1.0).round(3).tolist(),
        "gcells": {"x": xs, "y": ys} if routed else None,
        "fill": {layer: data["fill"].round(3).tolist() for layer, data in routed.items()},
        "markers": markers,
    }
    with open(json_path, "w") as handle:
        json.dump(data, handle)

    print(f"{odb_path}: {counts['cells']} cells, {counts['hold']} hold buffers, {len(markers)} markers")
    heads = ["density", "hold"] + [f"{layer} {what}" for layer in LAYERS for what in ("fill", "full")]
    print("region".ljust(28) + "".join(head.rjust(10) for head in heads))
    for name, row in table.items():
        print(name.ljust(28) + "".join(str(row.get(head, "")).rjust(10) for head in heads))
    if markers:
        for name in boxes:
            inside = [m for m in markers if name in m["regions"]]
            kinds = {}
            for marker in inside:
                key = f"{marker['type']} {marker['layer']}"
                kinds[key] = kinds.get(key, 0) + 1
            print(f"markers in {name}: {len(inside)}", dict(sorted(kinds.items(), key=lambda item: -item[1])))
        print("markers on clock nets", sum(m["clock"] for m in markers),
              "on SRAM pin nets", sum(m["sram"] for m in markers))


def colour(value):
    """White through yellow to red for 0 to 1, grey where there is nothing to show."""
    if value < 0:
        return 0xd8d8d8
    value = min(value, 1.0)
    if value < 0.5:
        blue = int(255 * (1 - 2 * value))
        return 0xffff00 | blue
    green = int(255 * (2 - 2 * value))
    return 0xff0000 | (green << 8)


def draw(json_path, picture_path, what):
    import klayout.db as kdb
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from picture import save_view

    with open(json_path) as handle:
        data = json.load(handle)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("albion_hsu")
    styles = []

    def layer(name, fill, frame, stipple, width=1):
        index = layout.layer(kdb.LayerInfo(len(styles), 0, name))
        styles.append((len(styles), fill, frame, stipple, width))
        return index

    def box(coords):
        return kdb.DBox(*coords)

    # HEAT MAP
    # Colours in steps of 5%, one drawing layer per step.
    steps = {}
    if what == "density":
        values = data["density"]
        size = data["bin"]
        for i, column in enumerate(values):
            for j, value in enumerate(column):
                key = -1 if value < 0 else round(min(value, 1.0) * 20)
                steps.setdefault(key, []).append((i * size, j * size, (i + 1) * size, (j + 1) * size))
        scale = 1.0 / 0.7
    else:
        values = data["fill"][what]
        xs, ys = data["gcells"]["x"], data["gcells"]["y"]
        for i, column in enumerate(values):
            for j, value in enumerate(column):
                key = -1 if value < 0 else round(min(value, 1.0) * 20)
                steps.setdefault(key, []).append((xs[i], ys[j], xs[i + 1], ys[j + 1]))
        scale = 1.0
    for key in sorted(steps):
        shade = colour(-1 if key < 0 else min(key / 20 * scale, 1.0))
        index = layer(f"step{key}", shade, shade, 0)
        for coords in steps[key]:
            top.shapes(index).insert(box(coords))

    # OUTLINE, MACROS, BLOCKAGES AND MARKERS
    index = layer("macro", 0x3060c0, 0x3060c0, 0)
    for coords in data["macros"].values():
        top.shapes(index).insert(box(coords))
    index = layer("notch", 0xffffff, 0x000000, 0)
    top.shapes(index).insert(box(data["notch"]))
    index = layer("soft", 0x000000, 0x008000, 1, 2)
    for coords in data["soft"]:
        top.shapes(index).insert(box(coords[:4]))
    index = layer("marker", 0x000000, 0x000000, 0)
    for marker in data["markers"]:
        x = (marker["box"][0] + marker["box"][2]) / 2
        y = (marker["box"][1] + marker["box"][3]) / 2
        top.shapes(index).insert(kdb.DBox(x - 0.5, y - 0.5, x + 0.5, y + 0.5))
    index = layer("die", 0x000000, 0x000000, 1, 2)
    top.shapes(index).insert(box(data["die"]))

    save_view(layout, [style[1:] for style in styles], picture_path)


if __name__ == "__main__":
    if sys.argv[1] == "collect":
        collect(*sys.argv[2:5])
    elif sys.argv[1] == "draw":
        draw(*sys.argv[2:5])
    else:
        sys.exit(__doc__)
