#!/usr/bin/env python3
# GDS merge of the routed layout

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams the routed DEF with the platform's layer map and puts the "
                                                 "cells' own layouts under their instances.")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed DEF")
    parser.add_argument("--tech", required=True, type=Path, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, type=Path, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, type=Path, help="GDS files of the standard cells")
    parser.add_argument("--black-box", default="", help="regular expression for cells that stay empty (macros)")
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    # Read the DEF with the layer map of the technology file
    # The LEF files are given by absolute path, because the technology file counts them from the DEF's folder
    # and would drop the vias without an error.
    technology = db.Technology()
    technology.load(str(options.tech))
    load_options = technology.load_layout_options
    config = load_options.lefdef_config
    config.lef_files = [str(path.resolve()) for path in options.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    layout = db.Layout()
    layout.read(str(options.def_file), load_options)
    top = layout.top_cell()
    print(f"gds: read {options.def_file} as {top.name}, {layout.cells()} cells")

    # Empty the cells that the LEF files describe, keeping their instances; via cells stay as read
    masters = set()
    for path in options.lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", path.read_text(errors="replace"), re.M))
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in masters:
            cell.clear()

    # Read the cells' layouts into the emptied cells of the same names
    for path in options.gds:
        layout.read(str(path))
        print(f"gds: read {path}")

    # Drop the library cells that no instance uses
    used = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)

    # Every used cell has a layout, the black boxes aside
    black_box = re.compile(options.black_box) if options.black_box else None
    empty = []
    boxes = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name not in masters:
            continue
        if cell.is_empty() or cell.bbox().empty():
            if black_box and black_box.fullmatch(cell.name):
                boxes.append(cell.name)
            else:
                empty.append(cell.name)
    if empty:
        print(f"gds: FAIL {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
        return 1
    print(f"gds: {len(boxes)} black boxes: {', '.join(sorted(set(boxes)))}")

    # The top and its via cells hold the routing, vias included
    counts = {}
    wiring = [top] + [layout.cell(index) for index in top.called_cells() if layout.cell(index).name not in masters]
    for info in layout.layer_infos():
        shapes = sum(cell.shapes(layout.layer(info)).size() for cell in wiring)
        if shapes:
            counts[f"{info.layer}/{info.datatype}"] = shapes
    print("gds: wiring shapes by layer " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    via_layers = {"21/0", "25/0", "35/0", "45/0", "55/0", "65/0"}
    missing_vias = sorted(via_layers - set(counts))
    if missing_vias:
        print(f"gds: FAIL no via shapes on {', '.join(missing_vias)}")
        return 1

    options.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(options.out))
    print(f"gds: wrote {options.out}, {len(list(top.called_cells()))} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
