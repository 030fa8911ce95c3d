#!/usr/bin/env python3
# Pin table from the final DEF

import argparse
import re
import sys
from pathlib import Path

EDGES = ("west", "north", "east", "south")
ALONG = {"west": "south to north", "east": "south to north", "north": "west to east", "south": "west to east"}


class TableError(Exception):
    pass


def read_pins(path):
    """Die size and every pin's direction, use and shapes in microns, from a DEF's PINS section."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise TableError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    if die_box[0] != 0 or die_box[1] != 0:
        raise TableError(f"{path}: the die does not start at the origin")

    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not direction or not place or not shapes:
            raise TableError(f"{path}: cannot read pin {name}")
        if place.group(3) != "N":
            raise TableError(f"{path}: pin {name} has orientation {place.group(3)}, which this table does not turn")
        x, y = int(place.group(1)), int(place.group(2))
        pins[name] = {
            "direction": direction.group(1).lower(),
            "use": use.group(1) if use else "SIGNAL",
            "shapes": [(layer, (x + int(x0)) / scale, (y + int(y0)) / scale, (x + int(x1)) / scale, (y + int(y1)) / scale)
                       for layer, x0, y0, x1, y1 in shapes],
        }
    if len(pins) != int(section.group(1)):
        raise TableError(f"{path}: the PINS section announces {section.group(1)} pins and holds {len(pins)}")
    return die_box[2], die_box[3], pins


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Writes the pin table of the final layout as a document.")
    parser.add_argument("def_file", type=Path, help="final DEF of the block")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText file to write")
    parser.add_argument("--title", default="Shader program cache: pin table", help="the document's title")
    parser.add_argument("--target", default="pin-table", help="the make target that writes it")
    options = parser.parse_args()

    try:
        width, height, pins = read_pins(options.def_file)
    except (OSError, TableError) as error:
        print(f"pin table: FAIL {error}")
        return 1
    print(f"pin table: {len(pins)} pins read from {options.def_file}")

    # Sort the signal pins by edge and along it
    rows = {edge: [] for edge in EDGES}
    supplies = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((name, pin))
            continue
        if len(pin["shapes"]) != 1:
            print(f"pin table: FAIL signal pin {name} has {len(pin['shapes'])} shapes")
            return 1
        shape = pin["shapes"][0]
        edge = edge_of(shape, width, height)
        x = (shape[1] + shape[3]) / 2
        y = (shape[2] + shape[4]) / 2
        rows[edge].append((y if edge in ("west", "east") else x, name, pin["direction"], shape[0], x, y))

    lines = [
        options.title,
        "=" * len(options.title),
        "",
        f"This document is generated from the final layout's DEF by ``make {options.target}``",
        "(``scripts/pin_table.py``). Regenerate it after any change to the pins.",
        f"The die is {width:.3f} x {height:.3f} um with its origin at the southwest corner.",
        "Coordinates are the centres of the pin shapes in microns. The order counts",
        "from 0 along each edge, from south to north on the west and east edges and",
        "from west to east on the north and south edges.",
        "",
        "Signal pins",
        "-----------",
        "",
        ".. csv-table::",
        "   :header: Edge, Order, Pin, Direction, Layer, X (um), Y (um)",
        "   :widths: 8, 6, 22, 10, 6, 10, 10",
        "",
    ]
    for edge in EDGES:
        for order, (_, name, direction, layer, x, y) in enumerate(sorted(rows[edge])):
            lines.append(f"   {edge}, {order}, ``{name}``, {direction}, {layer}, {x:.3f}, {y:.3f}")
    lines += [
        "",
        "Supply pins",
        "-----------",
        "",
        "Each supply pin is a set of straps that run from south to north.",
        "",
        ".. csv-table::",
        "   :header: Pin, Layer, Strap, X centre (um), Width (um), Y from (um), Y to (um)",
        "   :widths: 8, 6, 6, 12, 10, 10, 10",
        "",
    ]
    for name, pin in sorted(supplies):
        for strap, (layer, x0, y0, x1, y1) in enumerate(sorted(pin["shapes"], key=lambda shape: shape[1])):
            lines.append(f"   ``{name}``, {layer}, {strap}, {(x0 + x1) / 2:.3f}, {x1 - x0:.3f}, {y0:.3f}, {y1:.3f}")
    options.out.write_text("\n".join(lines) + "\n")

    counts = ", ".join(f"{edge} {len(rows[edge])}" for edge in EDGES)
    print(f"pin table: signal pins {counts}; {len(supplies)} supply pins")
    print(f"pin table: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
