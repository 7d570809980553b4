#!/usr/bin/env python3
"""Static IR drop map (runs/ofw_top_ir_drop.png) from the sign-off voltage files."""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np

# 5x7 glyphs, one row a string
GLYPHS = {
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
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "k": ["10000", "10000", "10010", "10100", "11000", "10100", "10010"],
}

# viridis at five stops
STOPS = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], float)


def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(STOPS) - 1)
    low = np.minimum(position.astype(int), len(STOPS) - 2)
    weight = (position - low)[..., None]
    return (STOPS[low] * (1 - weight) + STOPS[low + 1] * weight).astype(np.uint8)


def text(image, x, y, string, scale=2, ink=(0, 0, 0)):
    for character in string:
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top, left = y + row * scale, x + column * scale
                    image[top:top + scale, left:left + scale] = ink
        x += 6 * scale


def write_png(path, image, caption):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Description\x00" + caption.encode("latin-1")))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_def(path):
    """Die, macro placements and the notch (the placement blockage that reaches the die's corner)."""
    dbu, die, macros, blockages = 1000.0, None, [], []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("BLOCKAGES"):
                section = "blockages"
            elif line.startswith("END"):
                section = None
            elif section == "components":
                found = re.match(r"\s*- (\S+) (\S+) .*(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    name, master, x, y, orient = found.groups()
                    macros.append((name, master, int(x), int(y), orient))
            elif section == "blockages" and "PLACEMENT" in line:
                blockages.append([int(value) for value in re.findall(r"-?\d+", line)[:4]])
    if die is None:
        sys.exit("ir_map: no DIEAREA in " + path)
    notch = [box for box in blockages if box[2] == die[2] and box[3] == die[3]]
    return dbu, die, macros, notch


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_voltages(path):
    names, points, volts = [], [], []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit("ir_map: unexpected header in " + path)
        for row in rows:
            names.append(row[0])
            points.append((float(row[3]), float(row[4])))
            volts.append(float(row[5]))
    if not names:
        sys.exit("ir_map: no terminals in " + path)
    return names, np.array(points), np.array(volts)


def panel(args, net, path, dbu, die, outlines, notch, scale_mv):
    names, points, volts = read_voltages(path)
    drop = (args.supply - volts if net == "VDD" else volts) * 1e3
    step = args.pixel
    width = int(np.ceil(die[2] / dbu / step))
    height = int(np.ceil(die[3] / dbu / step))

    # worst drop in each pixel, from the cell terminals
    grid = np.full((height, width), np.nan)
    column = np.clip((points[:, 0] / step).astype(int), 0, width - 1)
    row = np.clip((points[:, 1] / step).astype(int), 0, height - 1)
    order = np.argsort(drop)
    grid[row[order], column[order]] = drop[order]

    # Cell terminals leave single empty pixels between them, which take their
    # neighbours' worst drop. Wider gaps (channels without rows) stay empty.
    padded = np.pad(grid, 1, constant_values=np.nan)
    around = np.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                       for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
    known = ~np.isnan(around)
    hole = np.isnan(grid) & (known.sum(axis=0) >= 4)
    grid[hole] = np.nanmax(np.where(known, around, -np.inf), axis=0)[hole]

    # Each macro has one terminal, so its whole outline takes that drop.
    terminal = dict(zip(names, drop))
    for name, box in outlines:
        if name in terminal:
            x1, y1, x2, y2 = (int(round(value / step)) for value in box)
            grid[y1:y2, x1:x2] = terminal[name]

    image = np.full((height, width, 3), 255, np.uint8)
    filled = ~np.isnan(grid)
    image[filled] = colour(grid[filled] / scale_mv)
    image[~filled] = (200, 200, 200)

    def frame(box, ink, thickness=1):
        x1, y1, x2, y2 = (int(round(value / step)) for value in box)
        x2, y2 = min(x2, width) - 1, min(y2, height) - 1
        image[y1:y1 + thickness, x1:x2 + 1] = ink
        image[y2 - thickness + 1:y2 + 1, x1:x2 + 1] = ink
        image[y1:y2 + 1, x1:x1 + thickness] = ink
        image[y1:y2 + 1, x2 - thickness + 1:x2 + 1] = ink

    for box in notch:
        x1, y1, x2, y2 = (int(round(value / step)) for value in box)
        hatch = np.add.outer(np.arange(y1, min(y2, height)), np.arange(x1, min(x2, width))) % 8 == 0
        region = image[y1:y2, x1:x2]
        region[:] = 255
        region[hatch] = (150, 150, 150)
        frame(box, (0, 0, 0), 2)
    for name, box in outlines:
        frame(box, (255, 255, 255) if "tile" in name else (0, 0, 0))

    worst = int(np.argmax(drop))
    x, y = points[worst]
    column, row = int(x / step), int(y / step)
    image[max(row - 4, 0):row + 5, column] = (255, 0, 0)
    image[row, max(column - 4, 0):column + 5] = (255, 0, 0)

    image = image[::-1].copy()
    label = f"{net} {drop[worst]:.1f} mV"
    text(image, int(width * 0.53), int(height * 0.05), label, 2, (0, 0, 0))
    return image, drop[worst], (x, y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", nargs="+", help="VDD.voltage.csv and VSS.voltage.csv of one ir run")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros' sizes")
    parser.add_argument("--out", required=True)
    # Sign-off states the drop against the nominal 0.7 V, not the SS corner's 0.63 V.
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--pixel", type=float, default=1.0, help="um per pixel")
    parser.add_argument("--scale", type=float, default=15.0, help="mV at the top of the colour bar")
    parser.add_argument("--run", default="signoff run signoff/ofw_top.toml", help="run named in the caption")
    args = parser.parse_args()

    dbu, die, macros, notch = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    outlines = []
    for name, master, x, y, orient in macros:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        outlines.append((name, (x / dbu, y / dbu, x / dbu + w, y / dbu + h)))
    if not outlines:
        sys.exit("ir_map: no macro of the LEFs is placed in " + args.def_file)
    notch = [[value / dbu for value in box] for box in notch]

    panels, peaks = [], []
    for path in args.voltages:
        net = "VSS" if "VSS" in path.split("/")[-1] else "VDD"
        image, worst, where = panel(args, net, path, dbu, die, outlines, notch, args.scale)
        panels.append(image)
        peaks.append(f"{net} {worst:.2f} mV at ({where[0]:.1f}, {where[1]:.1f})")

    gap = np.full((panels[0].shape[0], 12, 3), 255, np.uint8)
    body = panels[0]
    for image in panels[1:]:
        body = np.hstack([body, gap, image])

    # colour bar under the panels
    bar_height = 48
    bar = np.full((bar_height, body.shape[1], 3), 255, np.uint8)
    length = min(300, body.shape[1] - 60)
    bar[6:20, 10:10 + length] = colour(np.linspace(0, 1, length))[None, :, :]
    for mv in range(0, int(args.scale) + 1, 5):
        position = 10 + int(round(mv / args.scale * (length - 1)))
        bar[20:25, position] = 0
        text(bar, max(position - 5, 0), 28, str(mv), 2)
    text(bar, 10 + length + 12, 8, "mV", 2)
    image = np.vstack([body, bar])

    caption = f"Static IR drop from {args.run}: " + ", ".join(peaks)
    write_png(args.out, image, caption)
    print(f"ir_map: {args.out}, {caption}")


if __name__ == "__main__":
    main()
