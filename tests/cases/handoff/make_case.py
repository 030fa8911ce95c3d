#!/usr/bin/env python3
# Hand-off intake case builder

import argparse
import json
import re
import sys
from pathlib import Path


def group_span(text, start):
    """End of the brace group whose opening brace follows start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def liberty_pin(text, pin):
    match = re.search(rf'\bpin\("{re.escape(pin)}"\)\s*\{{', text)
    if not match:
        raise ValueError(f"no pin {pin}")
    return match.start(), group_span(text, match.start())


def drop_liberty_pin(text, edit):
    start, end = liberty_pin(text, edit["pin"])
    return text[:start] + text[end:]


def drop_liberty_arc(text, edit):
    start, end = liberty_pin(text, edit["pin"])
    for match in re.finditer(r"\btiming\(\)\s*\{", text[start:end]):
        arc_start = start + match.start()
        arc_end = group_span(text, arc_start)
        if re.search(rf"timing_type\s*:\s*{edit['timing_type']}\s*;", text[arc_start:arc_end]):
            return text[:arc_start] + text[arc_end:]
    raise ValueError(f"pin {edit['pin']} has no {edit['timing_type']} arc")


def lef_pin(text, pin):
    match = re.search(rf"^\s*PIN {re.escape(pin)}\n(.*?)^\s*END {re.escape(pin)}\n", text, re.S | re.M)
    if not match:
        raise ValueError(f"no pin {pin}")
    return match


def move_pin(text, edit):
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    x, y = edit["at"]
    rectangle = {"north": (x, height - 0.084, x + 0.024, height), "south": (x, 0, x + 0.024, 0.084),
                 "west": (0, y, 0.084, y + 0.024), "east": (width - 0.084, y, width, y + 0.024)}[edit["edge"]]
    match = lef_pin(text, edit["pin"])
    body = re.sub(r"RECT [^;]*;", "RECT " + " ".join(f"{value:.3f}" for value in rectangle) + " ;",
                  match.group(1), count=1)
    return text[:match.start(1)] + body + text[match.end(1):]


def set_pin_layer(text, edit):
    match = lef_pin(text, edit["pin"])
    body = re.sub(r"LAYER \w+ ;", f"LAYER {edit['layer']} ;", match.group(1), count=1)
    return text[:match.start(1)] + body + text[match.end(1):]


def obstruction_layers(text):
    """Start and end of the obstruction block, and its rectangles by layer in their order."""
    start = text.index("\n  OBS\n") + len("\n  OBS\n")
    end = text.index("\n  END\n", start)
    layers = {}
    layer = None
    for line in text[start:end].splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = layers.setdefault(words[1], [])
        elif words[:1] == ["RECT"]:
            layer.append(tuple(float(value) for value in words[1:5]))
    return start, end, layers


def write_obstructions(text, start, end, layers):
    lines = []
    for layer, boxes in layers.items():
        lines.append(f"    LAYER {layer} ;")
        lines.extend("     RECT  " + " ".join(f"{value:.3f}" for value in box) + " ;" for box in boxes)
    return text[:start] + "\n".join(lines) + text[end:]


def add_obstruction(text, edit):
    start, end, layers = obstruction_layers(text)
    if edit["layer"] not in layers:
        raise ValueError(f"no obstruction on {edit['layer']}")
    layers[edit["layer"]].append(tuple(float(value) for value in edit["rect"].split()))
    return write_obstructions(text, start, end, layers)


def open_obstruction(text, edit):
    """Cut the rectangle out of every obstruction of the layer."""
    start, end, layers = obstruction_layers(text)
    if edit["layer"] not in layers:
        raise ValueError(f"no obstruction on {edit['layer']}")
    left, bottom, right, top = (float(value) for value in edit["rect"].split())
    pieces = []
    for x0, y0, x1, y1 in layers[edit["layer"]]:
        if left >= x1 or right <= x0 or bottom >= y1 or top <= y0:
            pieces.append((x0, y0, x1, y1))
            continue
        middle_bottom, middle_top = max(y0, bottom), min(y1, top)
        pieces.extend(box for box in ((x0, y0, x1, bottom), (x0, top, x1, y1), (x0, middle_bottom, left, middle_top),
                                      (right, middle_bottom, x1, middle_top)) if box[2] > box[0] and box[3] > box[1])
    layers[edit["layer"]] = pieces
    return write_obstructions(text, start, end, layers)


def cover_pin(text, edit):
    """Put an obstruction over the pin's first shape, on its own layer."""
    match = lef_pin(text, edit["pin"])
    shape = re.search(r"LAYER (\w+) ;\s*RECT\s+([^;]*);", match.group(1))
    if not shape:
        raise ValueError(f"pin {edit['pin']} has no rectangle")
    return add_obstruction(text, {"layer": shape.group(1), "rect": shape.group(2)})


def replace_once(text, edit):
    if text.count(edit["old"]) != 1:
        raise ValueError(f"the text to replace occurs {text.count(edit['old'])} times")
    return text.replace(edit["old"], edit["new"])


def set_size(text, edit):
    return re.sub(r"SIZE [\d.]+ BY [\d.]+ ;", f"SIZE {edit['size']} ;", text, count=1)


ACTIONS = {"drop_liberty_pin": drop_liberty_pin, "drop_liberty_arc": drop_liberty_arc, "move_pin": move_pin,
           "set_pin_layer": set_pin_layer, "add_obstruction": add_obstruction, "open_obstruction": open_obstruction,
           "cover_pin": cover_pin, "set_size": set_size, "replace_once": replace_once}


def main():
    parser = argparse.ArgumentParser(description="Builds a hand-off folder for one intake case from the good "
                                                 "views and the case's edit.")
    parser.add_argument("case", type=Path, help="case folder, with edit.json unless the views stay as they are")
    parser.add_argument("--views", type=Path, required=True, help="the good hand-off folder")
    parser.add_argument("--out", type=Path, required=True, help="folder that takes the case's views")
    options = parser.parse_args()

    edit_file = options.case / "edit.json"
    edit = json.loads(edit_file.read_text()) if edit_file.is_file() else {}
    options.out.mkdir(parents=True, exist_ok=True)
    for old in options.out.iterdir():
        old.unlink()

    # Link the good views, then replace or leave out the one that the case edits
    views = sorted(path for path in options.views.iterdir() if path.is_file())
    if not views:
        print(f"make case: no views in {options.views}")
        return 1
    for path in views:
        if path.name != edit.get("file"):
            (options.out / path.name).symlink_to(path.resolve())
    if not edit:
        print(f"make case: {options.case.name}: the good views")
        return 0
    if edit["action"] == "leave_out":
        print(f"make case: {options.case.name}: {edit['file']} left out")
        return 0
    try:
        text = (options.views / edit["file"]).read_text()
        (options.out / edit["file"]).write_text(ACTIONS[edit["action"]](text, edit))
    except (KeyError, OSError, ValueError) as error:
        print(f"make case: {options.case.name}: cannot apply {edit}: {error}")
        return 1
    print(f"make case: {options.case.name}: {edit['action']} in {edit['file']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
