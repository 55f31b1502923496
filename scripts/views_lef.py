"""Usage: python3 scripts/views_lef.py RAW.lef GEOMETRY OUT.lef

Turns OpenROAD's abstract of the final database into the one that integration reads: the pins as
written, the L as an OVERLAP outline, M1 to M7 obstructed over the L except at the pins, and the
M8 mesh as drawn. The notch is left empty on every layer.
"""

import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M8"
SYMMETRY = "Y"  # MX puts the M4 and M6 pins off their tracks at any y, MY needs an x offset


def read_geometry(path):
    geometry = {"straps": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "units":
                geometry["units"] = int(words[1])
            elif words[0] in ("die", "notch"):
                geometry[words[0]] = tuple(int(word) for word in words[1:5])
            elif words[0] == "strap" and words[1] == SUPPLY_LAYER:
                geometry["straps"].append(tuple(int(word) for word in words[3:7]))
    for key in ("units", "die", "notch"):
        if key not in geometry:
            sys.exit(f"views_lef: no {key} in {path}")
    return geometry


def split_raw(path):
    """Header lines, macro lines before the first pin, pin blocks, and the pin shapes by layer."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    header, macro, pins = [], [], []
    shapes = {}
    state = "header"
    layer = None
    for line in lines:
        words = line.split()
        if state == "header":
            if words[:1] == ["MACRO"]:
                state = "macro"
                macro.append(line)
            else:
                header.append(line)
        elif state == "macro":
            if words[:1] == ["PIN"]:
                state = "pin"
                pins.append(line)
            else:
                macro.append(line)
        elif state == "pin":
            if words[:1] == ["OBS"]:
                state = "obs"
                continue
            pins.append(line)
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
        elif state == "obs" and words[:1] == ["END"] and len(words) == 1:
            state = "done"
    if state != "done" or not pins:
        sys.exit(f"views_lef: {path} is not an abstract with pins and obstructions")
    return header, macro, pins, shapes


def l_rects(die, notch):
    x0, y0, x1, y1 = die
    notch_x, notch_y = notch[0], notch[1]
    return [(x0, y0, x1, notch_y), (x0, notch_y, notch_x, y1)]


def decompose(region, holes, axis):
    """Rectangles covering the region minus the holes, cut into slabs across the given axis."""
    low, high = (1, 3) if axis == "y" else (0, 2)
    other_low, other_high = (0, 2) if axis == "y" else (1, 3)
    cuts = sorted({rect[low] for rect in region + holes} | {rect[high] for rect in region + holes})
    slabs = []
    for start, end in zip(cuts, cuts[1:]):
        spans = [(rect[other_low], rect[other_high]) for rect in region if rect[low] <= start and rect[high] >= end]
        for hole in holes:
            if hole[low] <= start and hole[high] >= end:
                cut = []
                for first, last in spans:
                    if hole[other_high] <= first or hole[other_low] >= last:
                        cut.append((first, last))
                        continue
                    if hole[other_low] > first:
                        cut.append((first, hole[other_low]))
                    if hole[other_high] < last:
                        cut.append((hole[other_high], last))
                spans = cut
        merged = []
        for first, last in sorted(spans):
            if merged and merged[-1][1] >= first:
                merged[-1] = (merged[-1][0], max(merged[-1][1], last))
            else:
                merged.append((first, last))
        spans = merged
        if slabs and slabs[-1][1] == start and slabs[-1][2] == spans:
            slabs[-1][1] = end
        else:
            slabs.append([start, end, spans])
    rects = []
    for start, end, spans in slabs:
        for first, last in spans:
            if axis == "y":
                rects.append((first, start, last, end))
            else:
                rects.append((start, first, end, last))
    return rects


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    raw, geometry_path, out = sys.argv[1:]
    geometry = read_geometry(geometry_path)
    units = geometry["units"]
    header, macro, pins, shapes = split_raw(raw)

    def um(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")

    die, notch = geometry["die"], geometry["notch"]
    size = f"SIZE {um(die[2] - die[0])} BY {um(die[3] - die[1])} ;"
    if not any(line.split() == size.split() for line in macro):
        sys.exit(f"views_lef: the raw abstract's SIZE differs from the die, {size}")

    region = l_rects(die, notch)
    obstruction = ["  OBS"]
    for layer in SIGNAL_LAYERS:
        holes = [tuple(round(value * units) for value in rect) for rect in shapes.get(layer, [])]
        options = [decompose(region, holes, axis) for axis in ("x", "y")]
        rects = min(options, key=len)
        obstruction.append(f"    LAYER {layer} ;")
        obstruction += [f"      RECT {um(a)} {um(b)} {um(c)} {um(d)} ;" for a, b, c, d in rects]
    if not geometry["straps"]:
        sys.exit(f"views_lef: no {SUPPLY_LAYER} straps in {geometry_path}")
    obstruction.append(f"    LAYER {SUPPLY_LAYER} ;")
    obstruction += [f"      RECT {um(a)} {um(b)} {um(c)} {um(d)} ;" for a, b, c, d in sorted(geometry["straps"])]

    # The kit's technology LEF has no OVERLAP layer, and OpenROAD then skips the rest of the
    # obstruction, so the outline goes last.
    corners = [(die[0], die[1]), (die[2], die[1]), (die[2], notch[1]), (notch[0], notch[1]),
               (notch[0], die[3]), (die[0], die[3])]
    obstruction.append("    LAYER OVERLAP ;")
    obstruction.append("      POLYGON " + " ".join(f"{um(x)} {um(y)}" for x, y in corners) + " ;")
    obstruction.append("  END")

    body = [line for line in macro if line.split()[:1] not in (["SIZE"], ["SYMMETRY"], ["ORIGIN"])]
    body += ["  ORIGIN 0 0 ;", f"  {size}", f"  SYMMETRY {SYMMETRY} ;"]
    lines = ["# albion_hsu abstract for integration, written by scripts/views_lef.py from OpenROAD's",
             "# write_abstract_lef of the final database."]
    lines += header + body + pins + obstruction + ["END albion_hsu", "END LIBRARY"]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{layer} {len(shapes.get(layer, []))}" for layer in sorted(shapes))
    print(f"views_lef: {out}, pins by layer {counts}")


if __name__ == "__main__":
    main()
