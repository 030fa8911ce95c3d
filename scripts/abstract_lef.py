#!/usr/bin/env python3
# Abstract with pin access

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BLOCK = "spc"
SUPPLY_USES = ("POWER", "GROUND")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")


class AbstractError(Exception):
    pass


# Technology

def read_technology(path):
    """Default width and largest spacing of every routing layer, and the metal of every fixed via."""
    text = Path(path).read_text()
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
        body = re.sub(r'PROPERTY\s+\S+\s+"[^"]*"\s*;', "", match.group(2), flags=re.S)
        body = re.sub(r"#[^\n]*", "", body)
        if not re.search(r"\bTYPE ROUTING\b", body):
            continue
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        spacings = [float(value) for value in re.findall(r"^\s*SPACING ([\d.]+)", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.S)
        if table:
            for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1)):
                spacings.extend(float(value) for value in row.split()[1:])
        if not width or not spacings:
            raise AbstractError(f"{path}: layer {match.group(1)} has no width or spacing")
        layers[match.group(1)] = {"width": round(float(width.group(1)) * 1000), "spacing": round(max(spacings) * 1000)}
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\b", text, re.M | re.S):
        vias[match.group(1)] = via_layers(match.group(2))
    if not layers:
        raise AbstractError(f"{path}: no routing layers")
    return layers, vias


def via_layers(body):
    shapes = defaultdict(list)
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            values = [round(float(value) * 1000) for value in words[1:5]]
            shapes[layer].append(normal(values))
    return shapes


def normal(box):
    return (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))


# Raw abstract

def read_abstract(path):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {BLOCK}\n(.*?)^END {BLOCK}\n", text, re.M | re.S)
    if not macro:
        raise AbstractError(f"{path}: no macro {BLOCK}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", macro.group(1), re.M | re.S)
    if not size or not obstruction:
        raise AbstractError(f"{path}: no SIZE or OBS in macro {BLOCK}")
    die = (0, 0, round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.M | re.S):
        use = re.search(r"\bUSE (\w+) ;", match.group(2))
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, normal([round(float(value) * 1000) for value in words[1:5]])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise AbstractError(f"{path}: pin {match.group(1)} has a {words[0]}, which this writer cannot cut out")
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    blocked = defaultdict(list)
    order = []
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            order.append(layer)
        elif words[0] == "RECT" and layer and len(words) == 5:
            blocked[layer].append(normal([round(float(value) * 1000) for value in words[1:5]]))
        else:
            raise AbstractError(f"{path}: cannot read the obstruction line '{line.strip()}'")
    return text, die, pins, order, blocked


# Final layout

def tokens_of(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()


def read_def_vias(text):
    vias = {}
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        return vias
    for statement in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        words = tokens_of(statement)
        name = words[0]
        shapes = defaultdict(list)
        fields = {}
        index = 1
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                if key == "RECT":
                    values = [int(value) for value in words[index + 3:index + 11] if value not in "()"]
                    shapes[words[index + 2]].append(normal(values))
                elif key == "POLYGON":
                    end = index + 3
                    while end < len(words) and words[end] != "+":
                        end += 1
                    values = [int(value) for value in words[index + 3:end] if value not in "()"]
                    xs, ys = values[0::2], values[1::2]
                    shapes[words[index + 2]].append((min(xs), min(ys), max(xs), max(ys)))
                else:
                    end = index + 2
                    while end < len(words) and words[end] != "+":
                        end += 1
                    fields[key] = words[index + 2:end]
                index += 2
            else:
                index += 1
        if "VIARULE" in fields:
            cut_width, cut_height = (int(value) for value in fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            enclosure = [int(value) for value in fields["ENCLOSURE"]]
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            array_x = columns * cut_width + (columns - 1) * space_x
            array_y = rows * cut_height + (rows - 1) * space_y
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                half_x, half_y = (array_x + 1) // 2 + enclose_x, (array_y + 1) // 2 + enclose_y
                x, y = origin[0] + shift_x, origin[1] + shift_y
                shapes[layer].append((x - half_x, y - half_y, x + half_x, y + half_y))
        vias[name] = shapes
    return vias


def turn(box, orientation):
    x0, y0, x1, y1 = box
    corners = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "E": (-y1, x0, -y0, x1), "W": (y0, -x1, y1, -x0),
               "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0), "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0)}
    return normal(corners[orientation])


def segment(start, end, width):
    """Box of a wire from start to end, each a point with the wire's extension past it."""
    (x0, y0), extension0 = start
    (x1, y1), extension1 = end
    half = width // 2
    if y0 == y1:
        (low, low_extension), (high, high_extension) = sorted(((x0, extension0), (x1, extension1)))
        return (low - low_extension, y0 - half, high + high_extension, y0 + half)
    (low, low_extension), (high, high_extension) = sorted(((y0, extension0), (y1, extension1)))
    return (x0 - half, low - low_extension, x0 + half, high + high_extension)


def route_shapes(words, special, width_of, vias):
    """Metal boxes of one routing statement as (layer, box)."""
    shapes = []
    layer = words[0]
    index = 1
    width = width_of(layer)
    if special:
        width = int(words[1])
        index = 2
    point = None
    previous = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word in ("MASK", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word == "VIRTUAL":
            point = (int(words[index + 2]), int(words[index + 3]))
            previous = None
            index += 5
        elif word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            shapes.append((layer, normal((point[0] + values[0], point[1] + values[1],
                                          point[0] + values[2], point[1] + values[3]))))
            index += 7
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            point = (point[0] if values[0] == "*" else int(values[0]), point[1] if values[1] == "*" else int(values[1]))
            # Regular wires extend by half their width past each point, special wires end flush
            extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
            if previous is not None:
                shapes.append((layer, segment(previous, (point, extension), width)))
            previous = (point, extension)
            index = end + 1
        elif word in vias:
            orientation = "N"
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                orientation = words[index]
                index += 1
            repeat = (1, 1, 0, 0)
            if index < len(words) and words[index] == "DO":
                repeat = (int(words[index + 1]), int(words[index + 3]), int(words[index + 5]), int(words[index + 6]))
                index += 7
            for column in range(repeat[0]):
                for row in range(repeat[1]):
                    x, y = point[0] + column * repeat[2], point[1] + row * repeat[3]
                    for via_layer, boxes in vias[word].items():
                        for box in boxes:
                            box = turn(box, orientation)
                            shapes.append((via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])))

            # Go on from the via on its other metal layer
            others = [name for name in vias[word] if name != layer and width_of(name)]
            if others:
                layer = others[0]
                width = width_of(layer)
            previous = (point, 0 if special else width // 2)
        else:
            raise AbstractError(f"cannot read '{word}' in a route on {words[0]}")
    return shapes


def read_layout_metal(path, layers, wanted, tech_vias, keep):
    """Metal of every net on the wanted layers, as {layer: [(net, box)]}, keeping only boxes for which keep() holds."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or int(units.group(1)) != 1000:
        raise AbstractError(f"{path}: expected 1000 database units per micron")
    vias = dict(tech_vias)
    vias.update(read_def_vias(text))

    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if section:
        for statement in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
            rules[statement.split()[0]] = {layer: int(width) for layer, width
                                           in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}

    pin_nets = {}
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise AbstractError(f"{path}: no PINS section")
    for name, net in re.findall(r"^\s*- (\S+) \+ NET (\S+)", section.group(1), re.M):
        pin_nets[name] = net

    metal = defaultdict(list)
    count = 0
    for section_name, special in (("SPECIALNETS", True), ("NETS", False)):
        section = re.search(rf"^{section_name} \d+ ;\n(.*?)^END {section_name}", text, re.M | re.S)
        if not section:
            raise AbstractError(f"{path}: no {section_name} section")
        for statement in re.split(r";\s*\n(?=\s*- |\s*$)", section.group(1)):
            words = tokens_of(statement)
            if not words:
                continue
            if words[0] != "-":
                raise AbstractError(f"{path}: cannot read the net statement '{statement[:60]}'")
            net = words[1]
            unread = re.search(r"\+\s+(SUBNET|VIA)\b", statement)
            if unread:
                raise AbstractError(f"{path}: net {net} has {unread.group(1)} wiring, which this writer does not read")
            rule = rules.get(words[words.index("NONDEFAULTRULE") + 1], {}) if "NONDEFAULTRULE" in words else {}

            def width_of(layer):
                return rule.get(layer, layers[layer]["width"] if layer in layers else 0)

            starts = [index for index, word in enumerate(words)
                      if word == "NEW" or (word in ROUTE_STARTS and words[index - 1] == "+")]
            for position, start in enumerate(starts):
                end = starts[position + 1] if position + 1 < len(starts) else len(words)
                part = words[start + 1:end]
                # Cut the part at the next net attribute
                for index in range(len(part) - 1):
                    if part[index] == "+" and part[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                        part = part[:index]
                        break
                for layer, box in route_shapes(part, special, width_of, vias):
                    if layer in wanted and keep(layer, box):
                        metal[layer].append((net, box))
                        count += 1
            if special:
                for layer, points in re.findall(r"\+ (?:RECT|POLYGON) (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)", statement):
                    values = [int(value) for value in re.findall(r"-?\d+", points)]
                    box = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                    if layer in wanted and keep(layer, box):
                        metal[layer].append((net, box))
                        count += 1
    print(f"abstract: read {count} metal shapes of the final layout near the cut-outs")
    return metal, pin_nets


# Regions

def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def intersection(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))


def intervals(boxes, low, high):
    """Union of the x spans of the boxes that cover the band from low to high in y."""
    spans = sorted((box[0], box[2]) for box in boxes if box[1] <= low and box[3] >= high)
    merged = []
    for start, end in spans:
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def minus(spans, holes):
    result = []
    for start, end in spans:
        for hole_start, hole_end in holes:
            if hole_end <= start or hole_start >= end:
                continue
            if hole_start > start:
                result.append((start, hole_start))
            start = max(start, hole_end)
            if start >= end:
                break
        if start < end:
            result.append((start, end))
    return result


def region(add, remove, swap=False):
    """Rectangles that cover the union of add less the union of remove, in bands along y (along x with swap)."""
    if swap:
        add = [(box[1], box[0], box[3], box[2]) for box in add]
        remove = [(box[1], box[0], box[3], box[2]) for box in remove]
    edges = sorted({box[1] for box in add + remove} | {box[3] for box in add + remove})
    result = []
    growing = {}
    for low, high in zip(edges, edges[1:]):
        spans = minus([tuple(span) for span in intervals(add, low, high)],
                      [tuple(span) for span in intervals(remove, low, high)])
        following = {}
        for span in spans:
            following[span] = growing.pop(span, low)
        for span, start in growing.items():
            result.append((span[0], start, span[1], low))
        growing = following
    for span, start in growing.items():
        result.append((span[0], start, span[1], edges[-1]))
    if swap:
        result = [(box[1], box[0], box[3], box[2]) for box in result]
    return sorted(result, key=lambda box: (box[1], box[0]))


def area(boxes):
    pieces = region(boxes, [])
    return sum((box[2] - box[0]) * (box[3] - box[1]) for box in pieces) / 1e6


# Cut-outs

def nearest_edge(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def signal_cutout(box, die, clearance):
    """The pin, the corridor from its edge to it and the clearance that a wire landing on it needs."""
    edge = nearest_edge(box, die)
    x0, y0, x1, y1 = box
    if edge == "west":
        cut = (die[0], y0 - clearance, x1 + clearance, y1 + clearance)
    elif edge == "east":
        cut = (x0 - clearance, y0 - clearance, die[2], y1 + clearance)
    elif edge == "south":
        cut = (x0 - clearance, die[1], x1 + clearance, y1 + clearance)
    else:
        cut = (x0 - clearance, y0 - clearance, x1 + clearance, die[3])
    return edge, intersection(cut, die)


def supply_cutout(box, die, clearance):
    """The strap with its clearance, carried along its length to both edges."""
    x0, y0, x1, y1 = box
    if y1 - y0 >= x1 - x0:
        cut = (x0 - clearance, die[1], x1 + clearance, die[3])
    else:
        cut = (die[0], y0 - clearance, die[2], y1 + clearance)
    return intersection(cut, die)


def bucket_keys(layer, box, size=5000):
    return [(layer, column, row) for column in range(box[0] // size, box[2] // size + 1)
            for row in range(box[1] // size, box[3] // size + 1)]


def microns(value):
    text = f"{value / 1000:.3f}".rstrip("0").rstrip(".")
    return text if text else "0"


def main():
    parser = argparse.ArgumentParser(description="Rewrites the obstructions of the block's abstract so that a top "
                                                 "level can land on every pin from outside the die.")
    parser.add_argument("--raw", type=Path, required=True, help="abstract written by the layout tool")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="final layout as DEF")
    parser.add_argument("--tech-lef", type=Path, required=True, help="the kit's technology LEF")
    parser.add_argument("--out", type=Path, required=True, help="abstract with the new obstructions")
    options = parser.parse_args()

    try:
        layers, tech_vias = read_technology(options.tech_lef)
        text, die, pins, order, blocked = read_abstract(options.raw)
        print(f"abstract: {options.raw.name}, die {microns(die[2])} x {microns(die[3])} um, {len(pins)} pins")

        # Cut out each pin with the largest spacing of its layer around it
        cutouts = defaultdict(list)
        counts = defaultdict(int)
        for name, pin in sorted(pins.items()):
            supply = pin["use"] in SUPPLY_USES
            for layer, box in pin["shapes"]:
                if layer not in layers:
                    raise AbstractError(f"pin {name} is on {layer}, which is not a routing layer")
                clearance = layers[layer]["spacing"]
                if supply:
                    cut = supply_cutout(box, die, clearance)
                else:
                    edge, cut = signal_cutout(box, die, clearance)
                    counts[(layer, edge)] += 1
                cutouts[layer].append((name, cut))
        for (layer, edge), count in sorted(counts.items()):
            print(f"abstract: {count} signal pins on {layer} at the {edge} edge, cleared by "
                  f"{microns(layers[layer]['spacing'])} um")
        for layer in sorted(cutouts):
            sizes = sorted({(cut[2] - cut[0], cut[3] - cut[1]) for _, cut in cutouts[layer]})
            print(f"abstract: {layer}: {len(cutouts[layer])} cut-outs of "
                  + ", ".join(f"{microns(width)} x {microns(height)} um" for width, height in sizes))

        # Keep the block's own metal of every other net covered inside the cut-outs
        buckets = defaultdict(list)
        for layer, entries in cutouts.items():
            for index, (_, cut) in enumerate(entries):
                for key in bucket_keys(layer, cut):
                    buckets[key].append(index)

        def keep(layer, box):
            return any(overlap(box, cutouts[layer][index][1]) for key in bucket_keys(layer, box)
                       for index in buckets.get(key, ()))

        metal, pin_nets = read_layout_metal(options.layout, layers, set(cutouts), tech_vias, keep)
        covered = defaultdict(list)
        for layer, entries in cutouts.items():
            for name, cut in entries:
                own = pin_nets.get(name, name)
                for net, box in metal.get(layer, ()):
                    if net != own and overlap(box, cut):
                        covered[layer].append(intersection(box, cut))
                        print(f"abstract: note: {net} has metal on {layer} inside the cut-out of {name} at "
                              f"({microns(box[0])}, {microns(box[1])}) to ({microns(box[2])}, {microns(box[3])}), "
                              "kept covered")

        # Write the obstructions layer by layer
        lines = []
        for layer in order:
            boxes = blocked[layer]
            if layer in cutouts:
                remove = [cut for _, cut in cutouts[layer]]
                candidates = [region(boxes, remove), region(boxes, remove, swap=True)]
                boxes = min(candidates, key=len) + covered[layer]
                before = area(blocked[layer])
                after = area(boxes)
                print(f"abstract: {layer}: obstruction of {before:.3f} um2 before and {after:.3f} um2 after, "
                      f"{before - after:.3f} um2 opened, {len(boxes)} rectangles")
            lines.append(f"    LAYER {layer} ;")
            lines.extend(f"     RECT  {' '.join(microns(value) for value in box)} ;" for box in boxes)
        start = text.index("\n  OBS\n") + len("\n  OBS\n")
        end = text.index("\n  END\nEND " + BLOCK, start)
        header = f"# Obstructions cut out at the pins from the final layout by {Path(__file__).name}\n"
        options.out.write_text(header + text[:start] + "\n".join(lines) + text[end:])
    except (AbstractError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"abstract: FAIL {error}")
        return 1
    print(f"abstract: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
