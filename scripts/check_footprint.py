#!/usr/bin/env python3
"""Footprint check of the hand-off abstract against a released one"""

import argparse
import csv
import re
import sys
from pathlib import Path

SUPPLIES = ("VDD", "VSS")


class FootprintError(Exception):
    pass


def read_lef(path):
    """Outline, pins with their shapes and obstructions of the one macro in an abstract"""
    if not Path(path).is_file():
        raise FootprintError(f"{path} is missing")
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obstructions": []}
    pin = None
    shapes = None
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword == "MACRO":
            if macro["name"] is not None:
                raise FootprintError(f"{path}:{number}: a second macro ({words[1]})")
            macro["name"] = words[1]
        elif keyword == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            shapes = pin["shapes"]
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            pin = None
            shapes = macro["obstructions"]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if shapes is None or layer is None:
                raise FootprintError(f"{path}:{number}: a rectangle outside a pin or obstruction")
            shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
            shapes = None
    if macro["name"] is None or macro["size"] is None:
        raise FootprintError(f"{path} defines no macro with a size")
    if not macro["pins"]:
        raise FootprintError(f"{path} defines no pin")
    return macro


def read_pin_order(path):
    if not Path(path).is_file():
        raise FootprintError(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "pin" not in rows[0]:
        raise FootprintError(f"{path} has no pin column")
    return rows


def shape_text(shapes):
    return "; ".join(f"{layer} {' '.join(f'{value:g}' for value in rect)}" for layer, rect in sorted(shapes))


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off abstract and pin order to a released footprint.")
    parser.add_argument("--reference", required=True, help="the released abstract (LEF)")
    parser.add_argument("--reference-pin-order", required=True, help="the released pin order (CSV)")
    parser.add_argument("--abstract", required=True, help="the abstract to check (LEF)")
    parser.add_argument("--pin-order", required=True, help="the pin order to check (CSV)")
    args = parser.parse_args()

    faults = []

    def report(passed, text):
        print(("  pass  " if passed else "  FAIL  ") + text)
        if not passed:
            faults.append(text)

    try:
        reference = read_lef(args.reference)
        abstract = read_lef(args.abstract)
        reference_order = read_pin_order(args.reference_pin_order)
        order = read_pin_order(args.pin_order)
    except (FootprintError, ValueError, IndexError) as error:
        print(f"footprint: FAIL {error}")
        return 1
    print(f"footprint: {args.abstract} against {args.reference}")

    # Outline and class
    report(abstract["name"] == reference["name"], f"macro {abstract['name']}, released {reference['name']}")
    report(abstract["class"] == reference["class"], f"class {abstract['class']}, released {reference['class']}")
    report(abstract["size"] == reference["size"],
           "outline {:g} x {:g} um, released {:g} x {:g} um".format(*abstract["size"], *reference["size"]))

    # Pins, each with its direction, use and shapes
    names = sorted(set(reference["pins"]) | set(abstract["pins"]))
    moved = []
    for name in names:
        old = reference["pins"].get(name)
        new = abstract["pins"].get(name)
        if old is None or new is None:
            moved.append(f"{name} {'added' if old is None else 'missing'}")
        elif (new["direction"], new["use"]) != (old["direction"], old["use"]):
            moved.append(f"{name} is {new['direction']} {new['use']}, released {old['direction']} {old['use']}")
        elif sorted(new["shapes"]) != sorted(old["shapes"]):
            moved.append(f"{name} at {shape_text(new['shapes'])}, released at {shape_text(old['shapes'])}")
    signals = [name for name in names if name not in SUPPLIES]
    report(not [text for text in moved if text.split()[0] in signals],
           f"{len(signals)} signal pins in place" + "".join(f"; {text}" for text in moved[:5]
                                                           if text.split()[0] in signals))
    clock = abstract["pins"].get("clk")
    if clock is not None:
        report("clk" not in [text.split()[0] for text in moved], f"clock entry clk at {shape_text(clock['shapes'])}")
    else:
        report(False, "clock entry: the abstract has no clk pin")
    for supply in SUPPLIES:
        pin = abstract["pins"].get(supply)
        count = len(pin["shapes"]) if pin else 0
        report(supply not in [text.split()[0] for text in moved],
               f"{supply} straps: {count} shapes on {', '.join(sorted({layer for layer, _ in pin['shapes']})) if pin else 'no layer'}")

    # Obstructions
    old = sorted(reference["obstructions"])
    new = sorted(abstract["obstructions"])
    extra = [shape for shape in new if shape not in old]
    lost = [shape for shape in old if shape not in new]
    report(not extra and not lost, f"{len(new)} obstruction rectangles, released {len(old)}"
           + (f"; new {shape_text(extra[:2])}" if extra else "") + (f"; gone {shape_text(lost[:2])}" if lost else ""))

    # Pin order
    fields = ("edge", "order", "pin", "layer", "x_um", "y_um")
    old_rows = [tuple(row.get(field) for field in fields) for row in reference_order]
    new_rows = [tuple(row.get(field) for field in fields) for row in order]
    differ = [(a, b) for a, b in zip(new_rows, old_rows) if a != b]
    report(new_rows == old_rows, f"pin order of {len(new_rows)} pins, released {len(old_rows)}"
           + (f"; first change {differ[0][0]}, released {differ[0][1]}" if differ else ""))

    print("footprint: " + ("PASS" if not faults else f"FAIL, {len(faults)} items differ from the release"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
