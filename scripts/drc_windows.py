#!/usr/bin/env python3
"""DRC window coverage"""

import argparse
import csv
import math
import sys
from pathlib import Path

# Take the centre of the small shapes, because rails and straps run past the window
SMALL_UM = 2.0

FIELDS = ["draw", "window", "column", "row", "x_um", "y_um"]


def window_of(gds_path, pitch):
    import klayout.db as db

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


def read_folder(name, folder, pitch):
    files = sorted(Path(folder, "drc").glob("window*.gds"), key=lambda p: int(p.stem[6:]))
    if not files:
        raise ValueError(f"{folder} holds no window layouts")
    return [(name, path.stem, *window_of(path, pitch)) for path in files]


def read_samples(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != FIELDS:
            raise ValueError(f"{path}: header is not {','.join(FIELDS)}")
        for number, record in enumerate(reader, start=2):
            if len(record) != len(FIELDS) or not record[0] or not record[1]:
                raise ValueError(f"{path}:{number}: cannot read {record}")
            try:
                rows.append((record[0], record[1], int(record[2]), int(record[3])))
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read {record}") from None
    if not rows:
        raise ValueError(f"{path} holds no windows")
    return rows


def draw_order(name):
    return (0, int(name), name) if name.isdigit() else (1, 0, name)


def print_map(columns, rows, mark):
    for row in reversed(range(rows)):
        print(f"  {row:2d} " + "".join(mark(column, row) for column in range(columns)))


def greedy_cover(draws, given):
    chosen = list(given)
    covered = set().union(*(draws[name] for name in given)) if given else set()
    wanted = set().union(*draws.values())
    steps = []
    while covered != wanted:
        best = max(sorted(draws, key=draw_order), key=lambda name: len(draws[name] - covered))
        steps.append((best, len(draws[best] - covered)))
        chosen.append(best)
        covered |= draws[best]
    return chosen, steps, wanted


def report_cover(draws, columns, rows, pitch, given, frequency_path):
    missing = [name for name in given if name not in draws]
    if missing:
        print(f"drc windows: given draws {' '.join(missing)} are not among the samples")
        return 1
    total = columns * rows
    count = len(draws)
    times = {}
    for windows in draws.values():
        for window in windows:
            times[window] = times.get(window, 0) + 1

    # Map the draw frequency in tenths of the samples
    print(f"drc windows: draw frequency over {count} samples, in tenths ('.' never drawn, 0 under a tenth)")
    print_map(columns, rows, lambda c, r: str(min(9, 10 * times[(c, r)] // count)) if (c, r) in times else ".")

    # List the windows that no sample drew
    never = sorted(((c, r) for c in range(columns) for r in range(rows) if (c, r) not in times),
                   key=lambda w: (w[1], w[0]))
    print(f"drc windows: {len(never)} of {total} windows never drawn in {count} samples")
    for row in sorted({r for _, r in never}):
        print(f"  row {row:2d}: columns " + " ".join(str(c) for c, r in never if r == row))

    if frequency_path:
        with open(frequency_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["column", "row", "x_um", "y_um", "draws", "frequency"])
            for row in range(rows):
                for column in range(columns):
                    drawn = times.get((column, row), 0)
                    writer.writerow([column, row, column * pitch, row * pitch, drawn, f"{drawn / count:.4f}"])

    # Choose seeds that together draw every window that any sample drew
    chosen, steps, wanted = greedy_cover(draws, given)
    for name in given:
        print(f"drc windows: cover given {name}: {len(draws[name])} windows")
    running = len(set().union(*(draws[name] for name in given))) if given else 0
    for name, gain in steps:
        running += gain
        print(f"drc windows: cover adds {name}: +{gain}, {running} of {len(wanted)}")
    print(f"drc windows: cover of {len(wanted)} windows ({100.0 * len(wanted) / total:.1f}% of the die) "
          f"by {len(chosen)} draws: {' '.join(chosen)}")

    # Bound the cover from below by the draws that alone hold some window
    owners = {}
    for name, windows in draws.items():
        for window in windows:
            owners.setdefault(window, []).append(name)
    alone = [names[0] for names in owners.values() if len(names) == 1]
    needed = set(alone) | set(given)
    print(f"drc windows: {len(alone)} windows lie in one sample alone, so any cover takes at least {len(needed)} draws")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="*", help="sign-off output folders of drc runs, as NAME=FOLDER")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pitch", type=float, default=10.0)
    parser.add_argument("--csv", help="write each draw's windows here")
    parser.add_argument("--samples", nargs="+", default=[], metavar="CSV",
                        help="windows of earlier draws, as written by --csv")
    parser.add_argument("--cover", action="store_true",
                        help="print each window's draw frequency, the windows never drawn and a set of draws that covers the rest")
    parser.add_argument("--given", nargs="+", default=[], metavar="NAME",
                        help="draws already made, which the cover starts from")
    parser.add_argument("--frequency", metavar="CSV", help="with --cover, write each window's draw count here")
    args = parser.parse_args()
    if not args.draws and not args.samples:
        parser.error("name at least one draw folder or --samples file")
    if (args.given or args.frequency) and not args.cover:
        parser.error("--given and --frequency need --cover")

    columns = math.ceil(args.die[0] / args.pitch)
    rows = math.ceil(args.die[1] / args.pitch)
    total = columns * rows
    draws = {}
    origin = {}
    table = []

    # Locate every window of every draw
    sources = [("folder", entry) for entry in args.draws] + [("samples", path) for path in args.samples]
    for position, (kind, source) in enumerate(sources):
        try:
            if kind == "folder":
                name, _, folder = source.partition("=")
                found = read_folder(name, folder, args.pitch)
            else:
                found = read_samples(source)
        except (OSError, ValueError) as error:
            print(f"drc windows: {error}")
            return 1
        for name in {row[0] for row in found}:
            if origin.setdefault(name, (position, source))[0] != position:
                print(f"drc windows: draw {name} is named by both {origin[name][1]} and {source}")
                return 1
        for name, stem, column, row in found:
            if not (0 <= column < columns and 0 <= row < rows):
                print(f"drc windows: {name} {stem} lies outside the die ({column}, {row})")
                return 1
            draws.setdefault(name, set()).add((column, row))
            table.append((name, stem, column, row))
        for name in sorted({row[0] for row in found}, key=draw_order):
            size = sum(1 for row in found if row[0] == name)
            print(f"drc windows: draw {name}: {size} windows, {len(draws[name])} distinct")

    # Print the map, north row first
    covered = {}
    for name, _, column, row in table:
        covered.setdefault((column, row), set()).add(name)
    print(f"drc windows: {len(covered)} of {total} windows drawn at least once ({100.0 * len(covered) / total:.1f}%)")
    print_map(columns, rows, lambda c, r: str(min(len(covered[(c, r)]), 9)) if (c, r) in covered else ".")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(FIELDS)
            for name, stem, column, row in table:
                writer.writerow([name, stem, column, row, column * args.pitch, row * args.pitch])

    if args.cover:
        return report_cover(draws, columns, rows, args.pitch, args.given, args.frequency)
    return 0


if __name__ == "__main__":
    sys.exit(main())
