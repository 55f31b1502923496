"""Drop maps of both supply rails from a sign-off ir folder. Generates runs/ir_drop_before.png
and runs/ir_drop_after.png:

    python3 flow/drop_map.py IR_FOLDER OUT.png [--max MV] [--title TEXT]
"""

import argparse
import csv
import struct
import zlib

import numpy as np

SUPPLY_V = {"VDD": 0.7, "VSS": 0.0}
DIE = (290.412, 181.44)
NOTCH = (174.258, 108.81)  # inner corner of the north-east notch, reaching the die corner
BIN_UM = 1.5
PANEL_W = 424
PAD = 8
MARGIN = 10
TEXT_H = 24
BAR_H = 14

# 5 x 7 glyphs, one string of five bits a row
FONT = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "/": ["00001", "00010", "00010", "00100", "01000", "01000", "10000"],
    " ": ["00000"] * 7,
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
}

# colour ramp: dark blue, teal, yellow, red
RAMP = np.array([[30, 40, 110], [30, 140, 150], [240, 220, 60], [200, 30, 30]], dtype=float)


def read_drop(path, supply):
    xs, ys, drops = [], [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(float(row["Voltage"]) - supply) * 1e3)
    return np.array(xs), np.array(ys), np.array(drops)


def colour(values, top):
    t = np.clip(values / top, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.minimum(t.astype(int), len(RAMP) - 2)
    frac = (t - low)[..., None]
    return RAMP[low] * (1 - frac) + RAMP[low + 1] * frac


def draw_text(image, x, y, text, scale=2, ink=(0, 0, 0)):
    for char in text.upper():
        glyph = FONT.get(char, FONT[" "])
        for row, bits in enumerate(glyph):
            for col, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale,
                          x + col * scale:x + (col + 1) * scale] = ink
        x += 6 * scale


def draw_line(image, x0, y0, x1, y1, ink, width=2):
    height, full_width, _ = image.shape
    steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
    for k in range(steps + 1):
        x = int(round(x0 + (x1 - x0) * k / steps))
        y = int(round(y0 + (y1 - y0) * k / steps))
        if 0 <= x < full_width and 0 <= y < height:
            image[max(y - width // 2, 0):y + width - width // 2,
                  max(x - width // 2, 0):x + width - width // 2] = ink


def panel(net, xs, ys, drops, top):
    scale = PANEL_W / DIE[0]
    height = int(round(DIE[1] * scale))
    columns = int(np.ceil(DIE[0] / BIN_UM))
    rows = int(np.ceil(DIE[1] / BIN_UM))
    worst_bin = np.full((rows, columns), np.nan)
    i = np.clip((ys / BIN_UM).astype(int), 0, rows - 1)
    j = np.clip((xs / BIN_UM).astype(int), 0, columns - 1)
    order = np.argsort(drops)
    worst_bin[i[order], j[order]] = drops[order]

    # pixel to bin, north up
    py, px = np.mgrid[0:height, 0:PANEL_W]
    bin_i = np.clip(((height - 1 - py) / scale / BIN_UM).astype(int), 0, rows - 1)
    bin_j = np.clip((px / scale / BIN_UM).astype(int), 0, columns - 1)
    values = worst_bin[bin_i, bin_j]
    die = np.full((height, PANEL_W, 3), 215.0)
    filled = ~np.isnan(values)
    die[filled] = colour(values[filled], top)
    image = np.full((height + 2 * PAD, PANEL_W + 2 * PAD, 3), 255.0)
    image[PAD:PAD + height, PAD:PAD + PANEL_W] = die

    # L outline
    corners = [(0, 0), (DIE[0], 0), (DIE[0], NOTCH[1]), (NOTCH[0], NOTCH[1]),
               (NOTCH[0], DIE[1]), (0, DIE[1]), (0, 0)]
    points = [(PAD + min(x * scale, PANEL_W - 1), PAD + min(height - 1 - y * scale, height - 1))
              for x, y in corners]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        draw_line(image, x0, y0, x1, y1, (0, 0, 0))

    # worst pin
    k = int(np.argmax(drops))
    cx, cy = PAD + xs[k] * scale, PAD + height - 1 - ys[k] * scale
    draw_line(image, cx - 7, cy - 7, cx + 7, cy + 7, (0, 0, 0), 2)
    draw_line(image, cx - 7, cy + 7, cx + 7, cy - 7, (0, 0, 0), 2)

    supply = SUPPLY_V["VDD"]
    label = "%s MAX %.1f MV %.2f %% AT (%.1f, %.1f)" % (
        net, drops[k], drops[k] / 1e3 / supply * 100, xs[k], ys[k])
    return image, label


def write_png(path, image):
    data = np.clip(image, 0, 255).astype(np.uint8)
    height, width, _ = data.shape
    raw = b"".join(b"\x00" + data[row].tobytes() for row in range(height))

    def chunk(kind, body):
        block = kind + body
        return struct.pack(">I", len(body)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder")
    parser.add_argument("out")
    parser.add_argument("--max", type=float, default=35.0, help="top of the colour scale, mV")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    panels = []
    for net in ("VDD", "VSS"):
        xs, ys, drops = read_drop("%s/%s.voltage.csv" % (args.ir_folder, net), SUPPLY_V[net])
        if len(drops) == 0:
            raise SystemExit("drop_map: no pins in %s/%s.voltage.csv" % (args.ir_folder, net))
        panels.append(panel(net, xs, ys, drops, args.max))

    height = panels[0][0].shape[0]
    panel_w = PANEL_W + 2 * PAD
    width = 2 * panel_w + 3 * MARGIN
    total = TEXT_H + TEXT_H + height + MARGIN + BAR_H + TEXT_H + MARGIN
    canvas = np.full((total, width, 3), 255.0)
    draw_text(canvas, MARGIN, 6, args.title)
    for index, (image, label) in enumerate(panels):
        x = MARGIN + index * (panel_w + MARGIN)
        draw_text(canvas, x + PAD, TEXT_H + 4, label, scale=1)
        canvas[2 * TEXT_H:2 * TEXT_H + height, x:x + panel_w] = image

    # colour scale
    bar_y = 2 * TEXT_H + height + MARGIN
    bar = colour(np.linspace(0, args.max, width - 2 * MARGIN), args.max)
    canvas[bar_y:bar_y + BAR_H, MARGIN:width - MARGIN] = bar[None, :, :]
    for k in range(8):
        value = args.max * k / 7
        x = MARGIN + int((width - 2 * MARGIN - 1) * k / 7)
        canvas[bar_y + BAR_H:bar_y + BAR_H + 4, x] = 0
        text = "%.0f" % value + (" MV" if k == 7 else "")
        draw_text(canvas, min(x, width - MARGIN - 6 * len(text)), bar_y + BAR_H + 6, text, scale=1)

    write_png(args.out, canvas)


if __name__ == "__main__":
    main()
