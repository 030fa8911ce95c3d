#!/usr/bin/env python3
"""Spare cell map"""

import argparse
import re
import sys
from pathlib import Path

from congestion_map import read_def, read_sizes, write_png

WHITE = (255, 255, 255)
CORE = (232, 232, 232)
MACRO = (120, 120, 140)
REGISTER = (150, 175, 215)
REACH = (255, 215, 140)
GROUP = (200, 0, 0)


def read_cells(path):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    registers = []
    groups = {}
    for name, master, x, y in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", text):
        found = re.match(r"spare_(\d+)_", name)
        if found:
            groups.setdefault(int(found.group(1)), []).append((float(x) / unit, float(y) / unit))
        elif master.startswith("SDF"):
            registers.append((name, float(x) / unit, float(y) / unit))
    return registers, groups


def main():
    parser = argparse.ArgumentParser(description="Draws the spare groups, their reach and the registers over the macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEF, once a file")
    parser.add_argument("--reach", type=float, default=30.0, help="Manhattan reach of a group in um")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    for path in [options.def_file, *options.lef]:
        if not Path(path).is_file():
            print(f"spare map: {path} is missing")
            return 1
    die, core, macros = read_def(options.def_file, read_sizes(options.lef))
    registers, groups = read_cells(options.def_file)
    if not groups:
        print(f"spare map: {options.def_file} holds no spare group")
        return 1

    # Mark each group at the middle of its cells' origins, which is close enough for a picture
    centres = []
    for cells in groups.values():
        xs = [x for x, _ in cells]
        ys = [y for _, y in cells]
        centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))

    scale = options.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[WHITE] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                line[column] = colour

    # Paint the core, the reach outlines, the macros, the registers and then the groups
    paint(*core, CORE)
    for x, y in centres:
        for step in range(int(options.reach * scale)):
            offset = step / scale
            rest = options.reach - offset
            for dx, dy in ((offset, rest), (rest, -offset), (-offset, -rest), (-rest, offset)):
                paint(x + dx, y + dy, x + dx, y + dy, REACH)
    for x, y, macro_width, macro_height in macros:
        paint(x, y, x + macro_width, y + macro_height, MACRO)
    for _, x, y in registers:
        paint(x, y, x + 0.3, y + 0.27, REGISTER)
    for x, y in centres:
        paint(x - 1.5, y - 1.5, x + 1.5, y + 1.5, GROUP)
    write_png(options.output, pixels, width, height)
    print(f"spare map: {len(groups)} groups, {len(registers)} registers, {width} x {height} pixels in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
