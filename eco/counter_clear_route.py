"""Routing of the counter clear ECO, in rounds.

Run as `openroad -python -exit eco/counter_clear_route.py` with RESULTS_DIR, REPORTS_DIR and
NUM_CORES set. It reads 5_4_edited.odb and 5_4_open_nets.txt (the edit session's database and the
nets that it left without a wire) and writes 5_route.odb.

Each round is a routing session and a check session, each an openroad process of its own, since the
detailed router keeps its design between calls in one session:
- the routing session holds every routed net (its wire copied into special wires, which the router
  only avoids) and routes the round's nets;
- the check session runs the router's rule check over the open nets' area on the result, with every
  net regular again, as sign-off's routing check does.
The router keeps its spacing to special wires but does not check its corners against them, so
corner-to-corner spacings between a new wire and a held one show only in the check. The next round
then routes again only the open nets in those markers, with a routing obstruction on each marker
(bloated by OBSTRUCTION_BLOAT) that keeps the new wire away from the held corner. The obstructions
live only in the routing sessions. A round that leaves a marker on an open net after MAX_ROUNDS
fails the stage.
"""
import os
import re
import shutil
import subprocess
import sys

MAX_ROUNDS = 6
OBSTRUCTION_BLOAT = 10  # database units (0.010 um): covers the marker and more than half a wire
CHECK_MARGIN = 2000  # database units (2 um) around the open nets' wires for the check

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
threads = int(os.environ["NUM_CORES"])
step = os.environ.get("ECO_ROUTE_STEP", "main")


def fail(message):
    print(f"eco: {message}", flush=True)
    sys.exit(1)


def read_names(path):
    return open(path).read().split()


def wire_shapes(wire):
    import odb

    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            yield item.shape


def open_design(path):
    from openroad import Design, Tech

    global tech  # the design refers to it, so it must outlive this call
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    design.evalTclString(f"set_thread_count {threads}")
    return design


def route_step():
    """One routing session: ECO_IN, ECO_OUT, ECO_NETS (nets to route), ECO_OBSTRUCTIONS."""
    import odb

    design = open_design(os.environ["ECO_IN"])
    block = design.getBlock()
    tech_layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
    route_nets = set(read_names(os.environ["ECO_NETS"]))

    # Nets routed in an earlier round lose their wire, and keep the edit session's guides.
    for name in sorted(route_nets):
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name}")
        if not net.getGuides():
            fail(f"net {name} has no route guides")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())

    obstructions = []
    for line in open(os.environ["ECO_OBSTRUCTIONS"]):
        fields = line.split()
        if not fields:
            continue
        layer = tech_layers[fields[0]]
        x1, y1, x2, y2 = (int(value) for value in fields[1:5])
        obstructions.append(odb.dbObstruction_create(block, layer, x1, y1, x2, y2))

    # HOLD THE ROUTED NETS
    # The detailed router reworks any regular net near its markers, and on a routed block it finds
    # markers all over once pin access has been computed afresh. So each net that keeps its wire
    # becomes a special net for the routing, with its wire copied into special wires that the
    # router only avoids. The router rewrites the wires of special nets as well, so each net's own
    # wire is detached meanwhile and attached again afterwards. The preferred access points of the
    # held pins are cleared, because the router's writer fails on those of special nets. A held net
    # that was routed in an earlier round keeps its guides only outside the session, since the router
    # rejects guides of special nets.
    held = []
    shape_count = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if net.getName() in route_nets:
            continue
        if wire is None:
            continue
        copy = odb.dbSWire_create(net, "ROUTED")
        for shape in wire_shapes(wire):
            shape_count += 1
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(copy, via, x, y, "NONE")
            else:
                odb.dbSBox_create(copy, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
        wire.detach()
        guides = []
        for guide in list(net.getGuides()):
            box = guide.getBox()
            guides.append((guide.getLayer(), guide.getViaLayer(),
                           odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                           guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper()))
            odb.dbGuide.destroy(guide)
        net.setSpecial()
        for iterm in net.getITerms():
            iterm.clearPrefAccessPoints()
        held.append((net, wire, wire.count(), guides))
    print(f"eco: {len(held)} nets held with {shape_count} shapes, {len(route_nets)} to route, "
          f"{len(obstructions)} obstructions", flush=True)

    drc_report = os.environ["ECO_DRC"]
    design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter 30 -verbose 1")

    # RELEASE THE HELD NETS
    for net, wire, count, guides in held:
        for copy in list(net.getSWires()):
            odb.dbSWire_destroy(copy)
        net.clearSpecial()
        if net.getWire() is not None:
            fail(f"held net {net.getName()} was given a wire by the router")
        wire.attach(net)
        if net.getWire() is None or net.getWire().count() != count:
            fail(f"held net {net.getName()} did not get its own wire back")
        for layer, via_layer, box, congested, to_term, jumper in guides:
            guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
            guide.setIsConnectedToTerm(to_term)
            guide.setIsJumper(jumper)
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)

    unrouted = [name for name in route_nets if block.findNet(name).getWire() is None]
    if unrouted:
        fail(f"{len(unrouted)} nets left without a wire: {' '.join(sorted(unrouted))}")
    markers = 0
    if os.path.exists(drc_report):
        markers = len(re.findall(r"^violation type:", open(drc_report).read(), re.M))
    if markers:
        fail(f"{markers} router violations left")
    design.writeDb(os.environ["ECO_OUT"])
    print("eco: round routed", flush=True)


def check_step():
    """One check session: the router's rule check on ECO_IN over the open nets' area."""
    design = open_design(os.environ["ECO_IN"])
    block = design.getBlock()
    x1 = y1 = None
    for name in read_names(os.path.join(results, "5_4_open_nets.txt")):
        for shape in wire_shapes(block.findNet(name).getWire()):
            if x1 is None:
                x1, y1, x2, y2 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            x1, y1 = min(x1, shape.xMin()), min(y1, shape.yMin())
            x2, y2 = max(x2, shape.xMax()), max(y2, shape.yMax())
    box = (x1 - CHECK_MARGIN, y1 - CHECK_MARGIN, x2 + CHECK_MARGIN, y2 + CHECK_MARGIN)
    print(f"eco: units {block.getDbUnitsPerMicron()}", flush=True)
    print(f"eco: check box {box}", flush=True)
    design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, box))}}} "
                         f"-output_file {os.environ['ECO_DRC']} -marker_name eco")
    print("eco: round checked", flush=True)


def parse_markers(path, units):
    """The router's report: (type, nets, layer, box in database units) for each marker."""
    markers = []
    lines = open(path).read().splitlines()
    k = 0
    while k < len(lines):
        head = re.fullmatch(r"violation type: (.+)", lines[k])
        srcs = re.fullmatch(r"\s+srcs:(.*)", lines[k + 1]) if head and k + 1 < len(lines) else None
        box = None
        if srcs and k + 2 < len(lines):
            box = re.fullmatch(r"\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) "
                               r"on Layer (\S+)", lines[k + 2])
        if not box:
            fail(f"unparsed line {k + 1} of {path}: {lines[k]!r}")
        nets = {token[4:].replace("\\", "") for token in srcs.group(1).split()
                if token.startswith("net:")}
        coords = tuple(round(float(box.group(i)) * units) for i in range(1, 5))
        markers.append((head.group(1), nets, box.group(5), coords))
        k += 3
    return markers


def run(step_name, log, **paths):
    env = dict(os.environ, ECO_ROUTE_STEP=step_name, **paths)
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__)],
                                env=env, stdout=out, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    done = {"route": "eco: round routed", "check": "eco: round checked"}[step_name]
    if status != 0 or done not in text:
        fail(f"{step_name} session failed (exit {status}), see {log}")


def main():
    open_nets = read_names(os.path.join(results, "5_4_open_nets.txt"))
    unescaped = {name.replace("\\", ""): name for name in open_nets}
    logs = os.environ.get("ECO_LOGS", reports)
    route_nets = list(open_nets)
    obstructions = []
    db_in = os.path.join(results, "5_4_edited.odb")
    for round_number in range(1, MAX_ROUNDS + 1):
        stem = f"5_4_route_round{round_number}"
        nets_file = os.path.join(results, f"{stem}_nets.txt")
        obstructions_file = os.path.join(results, f"{stem}_obstructions.txt")
        open(nets_file, "w").write("\n".join(route_nets) + "\n")
        open(obstructions_file, "w").write("".join(f"{layer} {x1} {y1} {x2} {y2}\n"
                                                   for layer, x1, y1, x2, y2 in obstructions))
        db_out = os.path.join(results, f"{stem}.odb")
        run("route", os.path.join(logs, f"{stem}.log"), ECO_IN=db_in, ECO_OUT=db_out,
            ECO_NETS=nets_file, ECO_OBSTRUCTIONS=obstructions_file,
            ECO_DRC=os.path.join(reports, f"{stem}_drc.rpt"))
        check_report = os.path.join(reports, f"{stem}_check.rpt")
        if os.path.exists(check_report):
            os.remove(check_report)
        run("check", os.path.join(logs, f"{stem}_check.log"), ECO_IN=db_out,
            ECO_DRC=check_report)
        if not os.path.exists(check_report):
            fail(f"no check report {check_report}")
        units = re.search(r"^eco: units (\d+)$", open(os.path.join(logs, f"{stem}_check.log")).read(),
                          re.M)
        if not units:
            fail("check session gave no database units")
        markers = parse_markers(check_report, int(units.group(1)))
        touched = [m for m in markers if m[1] & set(unescaped)]
        print(f"eco: round {round_number}: {len(route_nets)} nets routed, {len(markers)} markers in "
              f"the check box, {len(touched)} on open nets", flush=True)
        for kind, nets, layer, box in touched:
            print(f"eco:   {kind} on {layer} at {box}: {' '.join(sorted(nets))}", flush=True)
        if not touched:
            shutil.copyfile(db_out, os.path.join(results, "5_route.odb"))
            print("eco: done", flush=True)
            return
        route_nets = sorted({unescaped[name] for m in touched for name in m[1] & set(unescaped)})
        for kind, nets, layer, (x1, y1, x2, y2) in touched:
            obstructions.append((layer, x1 - OBSTRUCTION_BLOAT, y1 - OBSTRUCTION_BLOAT,
                                 x2 + OBSTRUCTION_BLOAT, y2 + OBSTRUCTION_BLOAT))
        db_in = db_out
    fail(f"markers on open nets left after {MAX_ROUNDS} rounds")


if step == "route":
    route_step()
elif step == "check":
    check_step()
else:
    main()
