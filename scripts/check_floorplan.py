"""Usage: openroad -python -exit scripts/check_floorplan.py PLACED.odb [FLOORPLAN.odb] [SLICES.csv]

The floorplan database, for the starting utilization, and the sliced-register record default to
2_floorplan.odb and sliced_registers.csv beside the placed database.
"""

import csv
import os
import re
import sys

import odb

START_UTILIZATION = 53.0  # percent of the L
NOTCH_FRACTION = 0.4
MACRO_KEEPOUT = 1.0  # um of cell-free space around each macro
TOP_SIGNAL_LAYER = "M7"
PIN_SIDES = {
    "west": [r"link\d_.*"],
    "south": [r"reg_.*", r"core_clk", r"cfg_clk", r"core_rst_n", r"cfg_rst_n", r"scan_.*"],
    "notch": [r"seed_.*"],
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def finish():
    if failures:
        print(f"CHECK_FLOORPLAN FAIL ({len(failures)} problems)")
        sys.exit(1)
    print("CHECK_FLOORPLAN PASS")
    sys.exit(0)


def load(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no database at {path}")
        finish()
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:  # the reader raises on a damaged file
        fail(f"can't read {path}: {error}")
        finish()
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no design")
        finish()
    return db


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def is_filler_or_tap(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST") or master.getName().startswith("TAPCELL")


# GEOMETRY
def notch_of(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    row = block.getRows()[0]
    site = row.getSite()
    x = (1 - NOTCH_FRACTION) * die.xMax()
    y = (1 - NOTCH_FRACTION) * die.yMax()
    x = core.xMin() + round((x - core.xMin()) / site.getWidth()) * site.getWidth()
    y = core.yMin() + round((y - core.yMin()) / site.getHeight()) * site.getHeight()
    return (int(x), int(y), die.xMax(), die.yMax())


def utilization(block, notch):
    core = block.getCoreArea()
    box_area = core.dx() * core.dy()
    notch_in_core = max(0, core.xMax() - notch[0]) * max(0, core.yMax() - notch[1])
    l_area = box_area - notch_in_core
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / l_area, 100.0 * used / box_area


# CHECKS
def check_notch(block, notch):
    blockages = [box_of(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    if not any(b[0] <= notch[0] and b[1] <= notch[1] and b[2] >= notch[2] and b[3] >= notch[3] for b in blockages):
        fail("no hard placement blockage covers the notch")
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        b = box_of(box)
        if b[0] <= notch[0] and b[1] <= notch[1] and b[2] >= notch[2] and b[3] >= notch[3]:
            covered.add(box.getTechLayer().getName())
    routing = [layer.getName() for layer in block.getDataBase().getTech().getLayers() if layer.getType() == "ROUTING"]
    missing = [name for name in routing if name not in covered]
    if missing:
        fail(f"the notch has no obstruction on {', '.join(missing)}")
    for row in block.getRows():
        if overlaps(box_of(row.getBBox()), notch):
            fail(f"row {row.getName()} reaches into the notch")
    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(box_of(inst.getBBox()), notch):
            fail(f"{inst.getName()} lies in the notch")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if overlaps(box_of(box), notch):
                    fail(f"pin {bterm.getName()} lies in the notch")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(box_of(box), notch):
                    layer = box.getTechLayer().getName() if not box.isVia() else "via"
                    fail(f"{net.getName()} has a {layer} strap in the notch")
                    break
        for shape in wire_shapes(net):
            if overlaps(shape[1], notch):
                fail(f"net {net.getName()} is routed through the notch")
                break


def wire_shapes(net):
    """(layer name, box) of each routed segment and via of a signal net."""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    width = 0
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = None
        elif kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if point is not None and layer is not None:
                half = width // 2
                box = (min(point[0], x) - half, min(point[1], y) - half, max(point[0], x) + half, max(point[1], y) + half)
                shapes.append((layer.getName(), box))
            point = (x, y)
        elif kind in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if kind == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            top = via.getTopLayer()
            layer = top
            width = top.getWidth()
            if point is not None:
                shapes.append((top.getName(), (point[0], point[1], point[0], point[1])))
    return shapes


def check_keepouts(block):
    keepout = int(MACRO_KEEPOUT * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    zones = []
    for macro in macros:
        b = box_of(macro.getBBox())
        zones.append((macro.getName(), (b[0] - keepout, b[1] - keepout, b[2] + keepout, b[3] + keepout)))
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_of(inst.getBBox())
        for name, zone in zones:
            if overlaps(box, zone):
                fail(f"{inst.getName()} lies within {MACRO_KEEPOUT} um of macro {name}")
                break


def check_macros(block):
    """Each macro's pins face logic: the strip beside its pin edge is free of macros and inside the core."""
    core = box_of(block.getCoreArea())
    strip = int(5.0 * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    facing = {}
    for macro in macros:
        box = box_of(macro.getBBox())
        centres = [(t.getBBox().xMin() + t.getBBox().xMax()) / 2 for t in macro.getITerms() if t.getMTerm().getSigType() == "SIGNAL"]
        if not centres:
            fail(f"macro {macro.getName()} has no signal pins")
            continue
        side = "west" if sum(centres) / len(centres) < (box[0] + box[2]) / 2 else "east"
        facing[macro.getName()] = side
        front = (box[0] - strip, box[1], box[0], box[3]) if side == "west" else (box[2], box[1], box[2] + strip, box[3])
        if front[0] < core[0] or front[2] > core[2]:
            fail(f"macro {macro.getName()} faces the edge of the core")
        for other in macros:
            if other is not macro and overlaps(front, box_of(other.getBBox())):
                fail(f"macro {macro.getName()} faces macro {other.getName()}")
    for name, side in facing.items():
        plain = name.replace("\\", "")
        if plain.startswith("u_rz.") and side != "east":
            fail(f"phi line buffer {name} faces {side}, not the lane array to the east")
        if plain.startswith("u_peak.") and side != "west":
            fail(f"r/z line buffer {name} faces {side}, not the lane array to the west")
    return facing


def check_pins(block, notch):
    die = box_of(block.getDieArea())
    where = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"pin {name} is not placed")
            continue
        b = box_of(boxes[0])
        layer = boxes[0].getTechLayer()
        if layer.getRoutingLevel() > block.getDataBase().getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel() and bterm.getSigType() not in ("POWER", "GROUND"):
            fail(f"pin {name} is on {layer.getName()}")
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if b[0] == die[0]:
            side = "west"
        elif b[1] == die[1]:
            side = "south"
        elif b[2] == notch[0] and b[1] >= notch[1]:
            side = "notch"
        else:
            side = "elsewhere"
        where[name] = (side, (b[1] + b[3]) / 2)
        wanted = [s for s, patterns in PIN_SIDES.items() if any(re.fullmatch(p, name.split("[")[0]) for p in patterns)]
        if not wanted:
            fail(f"pin {name} belongs to no interface")
        elif side != wanted[0]:
            fail(f"pin {name} is on the {side} side, not {wanted[0]}")
    # links in order, link 0 at the north end
    spans = []
    for link in range(4):
        ys = [y for name, (side, y) in where.items() if name.startswith(f"link{link}_")]
        if not ys:
            fail(f"link {link} has no pins")
            return
        spans.append((min(ys), max(ys)))
    for link in range(3):
        if spans[link][0] <= spans[link + 1][1]:
            fail(f"link {link} pins are not all north of link {link + 1}")


def check_slices(block, record_path):
    if not os.path.isfile(record_path):
        fail(f"no sliced-register record at {record_path}")
        return 0
    with open(record_path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{record_path} lists no register")
        return 0
    lanes = {}
    for row in rows:
        inst = block.findInst(row["register"])
        if inst is None:
            fail(f"sliced register {row['register']} is missing")
            continue
        x, y = inst.getLocation()
        if (x, y) != (int(row["x"]), int(row["y"])) or inst.getOrient() != row["orient"]:
            fail(f"sliced register {row['register']} is at ({x}, {y}) {inst.getOrient()}, scripted ({row['x']}, {row['y']}) {row['orient']}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            fail(f"sliced register {row['register']} is {inst.getPlacementStatus()}")
        lanes.setdefault(int(row["lane"]), []).append((x, y))
    columns = set()
    for inst in block.getInsts():
        match = re.match(r"u_lanes\.column\[(\d+)\]\.", inst.getName().replace("\\", ""))
        if match:
            columns.add(int(match.group(1)))
    if not columns:
        fail("no lane column found in the design")
    if sorted(lanes) != sorted(columns):
        fail(f"sliced registers cover lanes {sorted(lanes)}, the design has lanes {sorted(columns)}")
    previous_x = None
    for lane in sorted(lanes):
        sites = lanes[lane]
        if any(b[1] < a[1] for a, b in zip(sites, sites[1:])):
            fail(f"lane {lane} registers are not in order from south to north")
        centre = sum(x for x, y in sites) / len(sites)
        if previous_x is not None and centre <= previous_x:
            fail(f"lane {lane} column is not east of lane {lane - 1}")
        previous_x = centre
    return len(rows)


def check_scan(block):
    scan_enable = block.findBTerm("scan_en")
    scan_net = scan_enable.getNet() if scan_enable else None
    scan_flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential() or master.getName().startswith("ICG"):
            continue
        if not master.getName().startswith("SDFH"):
            fail(f"{inst.getName()} is a {master.getName()}, not a scan flop")
            continue
        scan_flops += 1
        for pin in ("SE", "SI"):
            if inst.findITerm(pin).getNet() is None:
                fail(f"{inst.getName()}/{pin} is not connected")
        if scan_net is None:
            continue
        net = inst.findITerm("SE").getNet()
        if net is not None and net != scan_net and not driven_by_buffers_of(net, scan_net):
            fail(f"{inst.getName()}/SE is not on scan_en")
    return scan_flops


def driven_by_buffers_of(net, root):
    """True where repair has put a chain of buffers between scan_en and the pin."""
    seen = set()
    while net is not None and net.getName() not in seen:
        if net == root:
            return True
        seen.add(net.getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


def check_routing_layers(block):
    top = block.getDataBase().getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, box in wire_shapes(net):
            level = block.getDataBase().getTech().findLayer(layer).getRoutingLevel()
            if level > top:
                fail(f"net {net.getName()} is routed on {layer}")
                break


def main():
    if len(sys.argv) < 2:
        fail("usage: check_floorplan.py PLACED.odb [FLOORPLAN.odb] [SLICES.csv]")
        finish()
    placed_path = sys.argv[1]
    folder = os.path.dirname(os.path.abspath(placed_path))
    floorplan_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(folder, "2_floorplan.odb")
    record_path = sys.argv[3] if len(sys.argv) > 3 else os.path.join(folder, "sliced_registers.csv")

    block = load(placed_path).getChip().getBlock()
    notch = notch_of(block)
    placed_l, placed_box = utilization(block, notch)
    start = load(floorplan_path).getChip().getBlock()
    start_l, start_box = utilization(start, notch_of(start))
    print(f"utilization at start: {start_l:.1f}% of the L, {start_box:.1f}% of the box")
    print(f"utilization placed:   {placed_l:.1f}% of the L, {placed_box:.1f}% of the box")
    if start_l > START_UTILIZATION:
        fail(f"starting utilization {start_l:.1f}% of the L is over {START_UTILIZATION}%")

    check_notch(block, notch)
    check_keepouts(block)
    facing = check_macros(block)
    print(f"macros: {len(facing)}, pins facing {', '.join(sorted(set(facing.values())))}")
    check_pins(block, notch)
    sliced = check_slices(block, record_path)
    print(f"sliced registers: {sliced}")
    scan_flops = check_scan(block)
    print(f"scan flops: {scan_flops}")
    check_routing_layers(block)
    finish()


main()
