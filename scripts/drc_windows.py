#!/usr/bin/env python3
"""DRC window coverage"""

import argparse
import csv
import math
import sys
from pathlib import Path

import klayout.db as db

# Take the centre of the small shapes, because rails and straps run past the window
SMALL_UM = 2.0


def window_of(gds_path, pitch):
    layout = db.Layout()
    layout.read(str(gds_path))
    top = layout.top_cell()
    limit = int(SMALL_UM / layout.dbu)
    extent = db.Box()
    for index in layout.layer_indexes():
        for shape in db.Region(top.begin_shapes_rec(index)).each():
            box = shape.bbox()
            if box.width() < limit and box.height() < limit:
                extent += box
    if extent.empty():
        raise ValueError(f"{gds_path}: no small shapes")
    centre = extent.to_dtype(layout.dbu).center()
    return int(centre.x // pitch), int(centre.y // pitch)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="sign-off output folders of drc runs, as NAME=FOLDER")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pitch", type=float, default=10.0)
    parser.add_argument("--csv", help="write each draw's windows here")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / args.pitch)
    rows = math.ceil(args.die[1] / args.pitch)
    total = columns * rows
    covered = {}
    table = []

    # Locate every window of every draw
    for entry in args.draws:
        name, _, folder = entry.partition("=")
        files = sorted(Path(folder, "drc").glob("window*.gds"), key=lambda p: int(p.stem[6:]))
        if not files:
            print(f"drc windows: {folder} holds no window layouts")
            return 1
        seen = set()
        for path in files:
            column, row = window_of(path, args.pitch)
            if not (0 <= column < columns and 0 <= row < rows):
                print(f"drc windows: {path} lies outside the die ({column}, {row})")
                return 1
            seen.add((column, row))
            covered.setdefault((column, row), []).append(name)
            table.append((name, path.stem, column, row))
        print(f"drc windows: draw {name}: {len(files)} windows, {len(seen)} distinct")

    # Print the map, north row first
    print(f"drc windows: {len(covered)} of {total} windows drawn at least once ({100.0 * len(covered) / total:.1f}%)")
    for row in reversed(range(rows)):
        line = "".join(str(min(len(covered.get((column, row), [])), 9)) if (column, row) in covered else "."
                       for column in range(columns))
        print(f"  {row:2d} {line}")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["draw", "window", "column", "row", "x_um", "y_um"])
            for name, stem, column, row in table:
                writer.writerow([name, stem, column, row, column * args.pitch, row * args.pitch])
    return 0


if __name__ == "__main__":
    sys.exit(main())
