#!/usr/bin/env python3
"""Global-route congestion map"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

WHITE = (255, 255, 255)
CORE = (232, 232, 232)
MACRO = (120, 120, 140)
BEFORE = (255, 170, 60)
AFTER = (210, 0, 0)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [tuple(float(value) for value in row) for row in
            re.findall(r"ROW \S+ \S+ (\S+) (\S+) \S+ DO (\S+) BY 1 STEP (\S+) (\S+)", text)]
    if not rows:
        raise ValueError(f"{path}: no rows")
    heights = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
    core = (min(row[0] for row in rows) / unit, heights[0] / unit,
            max(row[0] + row[2] * row[3] for row in rows) / unit, (heights[-1] + row_height) / unit)
    macros = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((float(x) / unit, float(y) / unit, width, height))
    return die, core, macros


def read_congestion(path):
    boxes = []
    pattern = re.compile(r"congestion:(\d+)\s+bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)")
    for match in pattern.finditer(Path(path).read_text()):
        boxes.append(tuple(float(value) for value in match.groups()[1:]) + (int(match.group(1)),))
    return boxes


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the congested gcells of global routing over the macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEF, once a file")
    parser.add_argument("--before", required=True, help="congestion report of the first global route")
    parser.add_argument("--after", required=True, help="congestion report after the repair")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    for path in [options.def_file, *options.lef, options.before, options.after]:
        if not Path(path).is_file():
            print(f"congestion map: {path} is missing")
            return 1
    die, core, macros = read_def(options.def_file, read_sizes(options.lef))
    before = read_congestion(options.before)
    after = read_congestion(options.after)
    if not macros:
        print("congestion map: the DEF places no macro of the LEFs given")
        return 1

    # Paint the core, the macros, then the gcells, north row first in the image
    scale = options.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[WHITE] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                line[column] = colour

    paint(*core, CORE)
    for x, y, macro_width, macro_height in macros:
        paint(x, y, x + macro_width, y + macro_height, MACRO)
    for x0, y0, x1, y1, _ in before:
        paint(x0, y0, x1, y1, BEFORE)
    for x0, y0, x1, y1, _ in after:
        paint(x0, y0, x1, y1, AFTER)
    write_png(options.output, pixels, width, height)
    print(f"congestion map: {len(macros)} macros, {len(before)} congested gcells before the repair, "
          f"{len(after)} after, {width} x {height} pixels in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
