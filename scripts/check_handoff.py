#!/usr/bin/env python3
# Hand-off intake check

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

BLOCK = "spc"
TOLERANCE_UM = 0.0005
REQUIRED_CORNERS = ("ss", "ff")
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYER = "M9"
SOUTHWEST_PINS = ["rst_n", "clk", "ring_rst_n", "ring_clk"]
SOUTHWEST_SPAN_UM = 10.0

# Clearance that a wire landing on a pin needs from the obstruction
# The signal figure is the largest entry of the kit's M4 and M5 spacing tables, so it holds for an obstruction of any
# width. The supply figure is M9's spacing beside a strap wider than 1 um over a run longer than 1.8 um.
SIGNAL_CLEARANCE_UM = 0.072
SUPPLY_CLEARANCE_UM = 1.0
SUPPLY_ONLY_LAYERS = ("M8", "M9")

# Pin plan: edge by name, and the pin layer of each edge
EDGE_BY_NAME = [
    (r"hdl_", "west"),
    (r"(dsp|ret)_", "east"),
    (r"(axi|upl)_", "north"),
    (r"(ring_|scan_|clk$|rst_n$)", "south"),
]
LAYER_BY_EDGE = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}

# Pins without a clocked arc in the functional models, each with its reason
UNTIMED = {
    **{f"axi_araddr[{bit}]": "constant output" for bit in range(8)},
    **{f"axi_arlen[{bit}]": "constant output" for bit in range(8)},
    **{f"axi_arsize[{bit}]": "constant output" for bit in range(3)},
    **{f"axi_arburst[{bit}]": "constant output" for bit in range(2)},
    "axi_rresp[0]": "unread input",
    "rst_n": "asynchronous reset",
    "ring_rst_n": "asynchronous reset",
    "scan_en": "held low in functional mode",
    **{f"ring_node_id[{bit}]": "static strap" for bit in range(6)},
}
CLOCKS = ("clk", "ring_clk")
SCAN_RING_CHAIN = 15
SIGNAL_USES = ("SIGNAL", "CLOCK")


class CheckError(Exception):
    pass


def base_name(bit):
    return bit.split("[")[0]


def planned_edge(name):
    for pattern, edge in EDGE_BY_NAME:
        if re.match(pattern, name):
            return edge
    return None


def pin_clock(name):
    """The clock that times a signal pin in the functional mode."""
    if name.startswith("ring_"):
        return "ring_clk"
    match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
    if match:
        return "ring_clk" if int(match.group(2)) == SCAN_RING_CHAIN else "clk"
    return "clk"


# Layout tool read-back

def read_abstract(reader, script, tech_lef, lef, models, table):
    environment = dict(os.environ, TECH_LEF=str(tech_lef), ABSTRACT_LEF=str(lef), BLOCK=BLOCK,
                       TIMING_MODELS=" ".join(str(model) for model in models), ABSTRACT_TABLE=str(table))
    table.unlink(missing_ok=True)
    command = shlex.split(reader.format(script=script))
    log = table.with_suffix(".log")
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not table.is_file():
        tail = "".join(log.read_text(errors="replace").splitlines(True)[-10:])
        raise CheckError(f"the layout tool did not read the abstract and models (exit {status}, log {log}):\n{tail}")
    print(f"check handoff: the layout tool read {lef.name} with the kit's technology and "
          f"{', '.join(model.name for model in models)}")

    layers = {}
    size = None
    pins = {}
    obstructions = {}
    model_pins = {}
    with open(table, newline="") as handle:
        for line, row in enumerate(csv.DictReader(handle), start=2):
            try:
                box = tuple(float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max"))
                record = row["record"]
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{table}:{line}: cannot read {row}") from None
            if record == "layer":
                layers[row["name"]] = int(row["detail"])
            elif record == "size":
                size = (box[2], box[3])
            elif record == "pin":
                direction, use = row["detail"].split()
                entry = pins.setdefault(row["name"], {"direction": direction, "use": use, "shapes": []})
                entry["shapes"].append((row["layer"], box))
            elif record == "obstruction":
                obstructions.setdefault(row["layer"], []).append(box)
            elif record == "model":
                model_pins.setdefault(row["layer"], {})[row["name"]] = row["detail"]
            else:
                raise CheckError(f"{table}:{line}: unknown record {record}")
    if size is None or not layers:
        raise CheckError(f"{table} holds no outline or no layers")
    return layers, size, pins, obstructions, model_pins


# Netlist ports

def read_netlist_ports(path):
    text = Path(path).read_text()
    match = re.search(rf"\bmodule\s+{BLOCK}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"{path} has no module {BLOCK}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w$]*)\s*;", re.M)
    for direction, high, low, name in declaration.findall(match.group(1)):
        if high:
            first, last = sorted((int(high), int(low)))
            for bit in range(first, last + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise CheckError(f"{path}: module {BLOCK} declares no ports")
    return ports


# Liberty groups

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text, path):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token:
            tokens.append(token)
    if text[position:].strip():
        raise CheckError(f"{path}: cannot read the text at character {position}")
    return tokens


def read_liberty(path):
    """The cell's groups as nested dicts: type, arguments, simple attributes and subgroups."""
    tokens = liberty_tokens(Path(path).read_text(), path)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                group = stack.pop()
                stack[-1]["groups"].append(group)
                index += 1
                continue
            if tokens[index + 1] == ":":
                stack[-1]["attrs"][token] = tokens[index + 2].strip('"')
                index += 3
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                continue
            if tokens[index + 1] != "(":
                raise CheckError(f"{path}: unexpected '{token}' before '{tokens[index + 1]}'")
            end = tokens.index(")", index + 2)
            args = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                stack.append({"type": token, "args": args, "attrs": {}, "groups": []})
                index += 1
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
    except (IndexError, ValueError):
        raise CheckError(f"{path}: the groups do not close") from None
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups are left open")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path}: holds {len(libraries)} libraries, not one")
    library = libraries[0]
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == [BLOCK]]
    if len(cells) != 1:
        raise CheckError(f"{path}: has no cell {BLOCK}")
    types = {group["args"][0]: group["attrs"] for group in library["groups"] if group["type"] == "type"}
    return library["args"][0], cells[0], types


def liberty_pins(path):
    """Direction, clock flag and arcs (related pin, timing type) of every bit, and the width of every bus."""
    name, cell, types = read_liberty(path)
    bits = {}
    buses = {}

    def arcs_of(group):
        return {(timing["attrs"].get("related_pin", ""), timing["attrs"].get("timing_type", "combinational"))
                for timing in group["groups"] if timing["type"] == "timing"}

    for group in cell["groups"]:
        if group["type"] == "pin":
            bits[group["args"][0]] = {"direction": group["attrs"].get("direction"),
                                     "clock": group["attrs"].get("clock") == "true", "arcs": arcs_of(group)}
        elif group["type"] == "bus":
            bus = group["args"][0]
            kind = types.get(group["attrs"].get("bus_type"))
            if kind is None:
                raise CheckError(f"{path}: bus {bus} has no bus type")
            first, last = sorted((int(kind["bit_from"]), int(kind["bit_to"])))
            buses[bus] = (int(kind["bit_width"]), first, last)
            for member in group["groups"]:
                if member["type"] == "pin":
                    bits[member["args"][0]] = {"direction": member["attrs"].get("direction",
                                                                                group["attrs"].get("direction")),
                                               "clock": False, "arcs": arcs_of(group) | arcs_of(member)}
    return name, bits, buses


# Geometry

def subtract(pieces, cut):
    """Parts of each rectangle in pieces that lie outside the rectangle cut."""
    left, bottom, right, top = cut
    result = []
    for x0, y0, x1, y1 in pieces:
        if left >= x1 or right <= x0 or bottom >= y1 or top <= y0:
            result.append((x0, y0, x1, y1))
            continue
        if y0 < bottom:
            result.append((x0, y0, x1, bottom))
        if top < y1:
            result.append((x0, top, x1, y1))
        middle_bottom, middle_top = max(y0, bottom), min(y1, top)
        if x0 < left:
            result.append((x0, middle_bottom, left, middle_top))
        if right < x1:
            result.append((right, middle_bottom, x1, middle_top))
    return result


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE_UM and outer[1] <= inner[1] + TOLERANCE_UM
            and outer[2] >= inner[2] - TOLERANCE_UM and outer[3] >= inner[3] - TOLERANCE_UM)


def edge_of(box, width, height):
    touching = []
    if abs(box[0]) <= TOLERANCE_UM:
        touching.append("west")
    if abs(box[2] - width) <= TOLERANCE_UM:
        touching.append("east")
    if abs(box[1]) <= TOLERANCE_UM:
        touching.append("south")
    if abs(box[3] - height) <= TOLERANCE_UM:
        touching.append("north")
    return touching


# Checks

def check_outline(size, outline, faults):
    width, height = size
    print(f"check handoff: abstract size {width:.3f} x {height:.3f} um, frozen outline "
          f"{outline[0]:.3f} x {outline[1]:.3f} um")
    if abs(width - outline[0]) > TOLERANCE_UM or abs(height - outline[1]) > TOLERANCE_UM:
        faults.append(f"abstract size {width:.3f} x {height:.3f} um differs from the frozen outline "
                      f"{outline[0]:.3f} x {outline[1]:.3f} um")


def check_ports(sources, faults):
    """Same bits with the same direction in every source; sources maps a label to {bit: direction}."""
    reference_label = "netlist"
    reference = sources[reference_label]
    for label, bits in sources.items():
        if label == reference_label:
            continue
        for bit in sorted(set(reference) - set(bits)):
            faults.append(f"{label}: {bit} is missing (the netlist has it)")
        for bit in sorted(set(bits) - set(reference)):
            faults.append(f"{label}: {bit} is not a port of the netlist")
        for bit in sorted(set(bits) & set(reference)):
            if bits[bit] != reference[bit]:
                faults.append(f"{label}: {bit} is {bits[bit]}, the netlist has {reference[bit]}")
    print(f"check handoff: {len(reference)} port bits in the netlist, compared with "
          f"{', '.join(label for label in sources if label != reference_label)}")


def check_widths(netlist, buses_by_model, faults):
    widths = {}
    for bit in netlist:
        if "[" in bit:
            widths[base_name(bit)] = widths.get(base_name(bit), 0) + 1
    for label, buses in buses_by_model.items():
        for bus, (width, first, last) in sorted(buses.items()):
            if width != last - first + 1 or width != widths.get(bus):
                faults.append(f"{label}: bus {bus} is {width} bits wide ({last}:{first}), "
                              f"the netlist has {widths.get(bus, 0)}")
        for bus in sorted(set(widths) - set(buses)):
            faults.append(f"{label}: {bus} is not a bus")
    print(f"check handoff: {len(widths)} buses, widths compared in {len(buses_by_model)} models")


def check_pins(pins, layers, size, faults):
    width, height = size
    top_level = layers[TOP_SIGNAL_LAYER]
    signals = {name: pin for name, pin in pins.items() if pin["use"] in SIGNAL_USES}
    counts = {}
    south = []
    for name, pin in sorted(signals.items()):
        edge = planned_edge(base_name(name))
        if edge is None:
            faults.append(f"{name} has no edge in the pin plan")
            continue
        counts[edge] = counts.get(edge, 0) + 1
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
            continue
        for layer, box in pin["shapes"]:
            if layer not in layers:
                faults.append(f"{name} is on {layer}, not a routing layer")
                continue
            if layers[layer] > top_level:
                faults.append(f"{name} is on {layer}, above {TOP_SIGNAL_LAYER}")
            elif layer != LAYER_BY_EDGE[edge]:
                faults.append(f"{name} is on {layer}, planned {LAYER_BY_EDGE[edge]} on the {edge} edge")
            if not covers((0.0, 0.0, width, height), box):
                faults.append(f"{name} reaches outside the outline at {box}")
            touching = edge_of(box, width, height)
            if edge not in touching:
                where = f"the {' and '.join(touching)} edge" if touching else "no edge"
                faults.append(f"{name} is on {where}, planned {edge}")
            if edge == "south":
                south.append(((box[0] + box[2]) / 2, name))
    print("check handoff: signal pins by planned edge: "
          + ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in ("west", "north", "east", "south")))

    # Clocks and resets lead the south edge from the southwest corner
    westmost = [name for _, name in sorted(south)[:len(SOUTHWEST_PINS)]]
    if westmost != SOUTHWEST_PINS:
        faults.append(f"the south edge starts with {', '.join(westmost)}, planned {', '.join(SOUTHWEST_PINS)}")
    for x, name in south:
        if name in SOUTHWEST_PINS and x > SOUTHWEST_SPAN_UM:
            faults.append(f"{name} is at x {x:.3f} um, not within {SOUTHWEST_SPAN_UM:g} um of the southwest corner")
    clock = [x for x, name in south if name == "clk"]
    if clock:
        print(f"check handoff: clk enters on the south edge at x {clock[0]:.3f} um")

    # Supply pins on the top layer only
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            faults.append(f"supply pin {name} ({use}) is missing")
            continue
        layers_used = sorted({layer for layer, _ in pin["shapes"]})
        if layers_used != [SUPPLY_LAYER]:
            faults.append(f"supply pin {name} is on {', '.join(layers_used)}, planned {SUPPLY_LAYER} alone")
        print(f"check handoff: {name} has {len(pin['shapes'])} shapes on {', '.join(layers_used)}")
    for name in sorted(set(pins) - set(signals) - {"VDD", "VSS"}):
        faults.append(f"{name} is a {pins[name]['use'].lower()} pin that the plan does not have")


def signal_corridor(box, edge, size, clearance):
    """The pin, the stretch from its edge to it and the clearance around both, within the outline."""
    width, height = size
    x0, y0, x1, y1 = box
    corridor = {"west": (0.0, y0 - clearance, x1 + clearance, y1 + clearance),
                "east": (x0 - clearance, y0 - clearance, width, y1 + clearance),
                "south": (x0 - clearance, 0.0, x1 + clearance, y1 + clearance),
                "north": (x0 - clearance, y0 - clearance, x1 + clearance, height)}[edge]
    return (max(corridor[0], 0.0), max(corridor[1], 0.0), min(corridor[2], width), min(corridor[3], height))


def supply_corridor(box, size, clearance):
    """A south to north strap with its clearance, carried to both edges."""
    width, height = size
    return (max(box[0] - clearance, 0.0), 0.0, min(box[2] + clearance, width), height)


def overlap_box(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    if box[2] - box[0] > TOLERANCE_UM and box[3] - box[1] > TOLERANCE_UM:
        return box
    return None


def minimum_spacing(tech_lef):
    """The plain minimum spacing of each layer of the technology LEF."""
    spacing = {}
    layer = None
    for line in tech_lef.read_text().splitlines():
        start = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if start:
            layer = start.group(1)
            continue
        if layer and re.match(rf"\s*END\s+{re.escape(layer)}\s*$", line):
            layer = None
            continue
        value = re.match(r"\s*SPACING\s+([0-9.]+)\s*;", line)
        if layer and value and layer not in spacing:
            spacing[layer] = float(value.group(1))
    return spacing


def corridors(pins, layers, size, signal_clearance=None):
    """Every pin corridor by layer, as (pin name, corridor, pin shape, edge or None for a supply strap).

    A signal pin's corridor takes signal_clearance[layer] around it, or the widest opening that the abstract may
    leave when none is given."""
    width, height = size
    result = {}
    for name, pin in sorted(pins.items()):
        supply = pin["use"] not in SIGNAL_USES
        for layer, box in pin["shapes"]:
            if layer not in layers:
                continue
            if supply:
                if layer == SUPPLY_LAYER:
                    corridor = supply_corridor(box, size, SUPPLY_CLEARANCE_UM)
                    result.setdefault(layer, []).append((name, corridor, box, None))
                continue
            touching = edge_of(box, width, height)
            edge = touching[0] if touching else planned_edge(base_name(name))
            if edge is None:
                continue
            clearance = SIGNAL_CLEARANCE_UM if signal_clearance is None else signal_clearance.get(layer, SIGNAL_CLEARANCE_UM)
            corridor = signal_corridor(box, edge, size, clearance)
            result.setdefault(layer, []).append((name, corridor, box, edge))
    return result


def check_pin_access(pins, obstructions, layers, size, spacing, faults):
    """No obstruction on a pin's layer over the pin, its corridor to the edge or the layer's spacing around them.

    The abstract opens SIGNAL_CLEARANCE_UM around each pin, but keeps the block's own metal covered inside that,
    which may stand at the layer's minimum spacing from the pin."""
    signal_count = 0
    supply_count = 0
    for layer, entries in sorted(corridors(pins, layers, size, spacing).items()):
        blocked = obstructions.get(layer, [])
        for name, corridor, box, edge in entries:
            hits = [hit for hit in (overlap_box(block, corridor) for block in blocked) if hit]
            if edge is None:
                supply_count += 1
            else:
                signal_count += 1
            if not hits:
                continue
            first = min(hits, key=lambda hit: (hit[1], hit[0]))
            where = f"({first[0]:.3f}, {first[1]:.3f}) to ({first[2]:.3f}, {first[3]:.3f})"
            if edge is not None:
                faults.append(f"{name}: the {layer} obstruction covers the pin or its corridor from the {edge} edge "
                              f"at {where}")
                continue
            places = []
            if any(hit[1] < box[1] - TOLERANCE_UM for hit in hits):
                places.append("toward the south edge")
            if any(hit[3] > box[3] + TOLERANCE_UM for hit in hits):
                places.append("toward the north edge")
            if any(hit[1] < box[3] and hit[3] > box[1] for hit in hits):
                places.append("beside or over the strap")
            faults.append(f"{name}: the {layer} strap at x {box[0]:.3f} to {box[2]:.3f} um is obstructed "
                          f"{' and '.join(places)}, first at {where}")
    used = sorted({layer for layer, entries in corridors(pins, layers, size, spacing).items()
                   if any(edge is not None for _, _, _, edge in entries)})
    margins = ", ".join(f"{spacing.get(layer, SIGNAL_CLEARANCE_UM):g} um on {layer}" for layer in used)
    print(f"check handoff: {signal_count} signal pins checked for a clear corridor and the layer's spacing "
          f"({margins}) around it, {supply_count} supply straps for a clear run of {SUPPLY_CLEARANCE_UM:g} um each side to the "
          "north and south edges")


def check_obstructions(pins, obstructions, layers, size, faults):
    """Obstruction everywhere on M1 to M7 but the signal corridors, and on M8 and M9 but the supply corridors."""
    width, height = size
    top_level = layers[TOP_SIGNAL_LAYER]
    allowed = corridors(pins, layers, size)
    checked = [name for name in layers if layers[name] <= top_level or name in SUPPLY_ONLY_LAYERS]
    for layer in sorted(checked, key=layers.get):
        supply_only = layer in SUPPLY_ONLY_LAYERS
        openings = [corridor for _, corridor, _, edge in allowed.get(layer, []) if (edge is None) == supply_only]
        kind = "the supply pins and their corridors" if supply_only else "the pins and their corridors"
        open_area = [(0.0, 0.0, width, height)]
        for box in obstructions.get(layer, []) + openings:
            open_area = subtract(open_area, box)
        open_area = [box for box in open_area if box[2] - box[0] > TOLERANCE_UM and box[3] - box[1] > TOLERANCE_UM]
        if open_area:
            area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in open_area)
            first = min(open_area, key=lambda box: (box[1], box[0]))
            faults.append(f"{layer}: the obstruction leaves {area:.3f} um2 open outside {kind}, "
                          f"first at ({first[0]:.3f}, {first[1]:.3f}) to ({first[2]:.3f}, {first[3]:.3f})")
    print(f"check handoff: obstructions checked on {', '.join(sorted(checked, key=layers.get))}")


def check_arcs(label, bits, faults):
    missing = 0
    for bit, pin in sorted(bits.items()):
        name = base_name(bit)
        if bit in CLOCKS:
            if not pin["clock"]:
                faults.append(f"{label}: {bit} is not marked as a clock")
            for kind in ("max_clock_tree_path", "min_clock_tree_path"):
                if not any(arc[1] == kind for arc in pin["arcs"]):
                    faults.append(f"{label}: {bit} lacks its {kind} arc")
            continue
        if bit in UNTIMED or name in UNTIMED:
            continue
        clock = pin_clock(bit)
        wanted = ["rising_edge"] if pin["direction"] == "output" else ["setup_rising", "hold_rising"]
        for kind in wanted:
            if (clock, kind) not in pin["arcs"]:
                faults.append(f"{label}: {bit} lacks {kind} from {clock}")
                missing += 1
    return missing


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views as the top level does and holds them "
                                                 "to the netlist, the pin plan and the frozen outline.")
    parser.add_argument("handoff", type=Path, help="hand-off folder with spc.lef, spc.v and spc_<corner>.lib")
    parser.add_argument("--tech-lef", type=Path, required=True, help="the kit's technology LEF")
    parser.add_argument("--outline", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="the configuration's frozen outline in um")
    parser.add_argument("--reader", required=True, help="layout tool command with {script}")
    parser.add_argument("--script", type=Path, default=Path(__file__).resolve().parent.parent / "flow/read_abstract.tcl")
    parser.add_argument("--work", type=Path, required=True, help="folder for the read-back table and its log")
    options = parser.parse_args()

    faults = []
    try:
        lef = options.handoff / f"{BLOCK}.lef"
        netlist_path = options.handoff / f"{BLOCK}.v"
        models = sorted(options.handoff.glob(f"{BLOCK}_*.lib"))
        for path in (options.tech_lef, lef, netlist_path):
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        corners = {model.stem.split("_", 1)[1]: model for model in models}
        missing = [corner.upper() for corner in REQUIRED_CORNERS if corner not in corners]
        if missing:
            raise CheckError(f"no {' or '.join(missing)} timing model in {options.handoff}")
        print(f"check handoff: views in {options.handoff}, timing models "
              f"{', '.join(corner.upper() for corner in corners)}")

        options.work.mkdir(parents=True, exist_ok=True)
        layers, size, pins, obstructions, model_pins = read_abstract(
            options.reader, options.script, options.tech_lef, lef, models, options.work / "abstract.csv")
        for layer in (TOP_SIGNAL_LAYER, SUPPLY_LAYER, *SUPPLY_ONLY_LAYERS):
            if layer not in layers:
                raise CheckError(f"the technology has no layer {layer}")
        netlist = read_netlist_ports(netlist_path)

        check_outline(size, options.outline, faults)

        # Pins in the abstract, the netlist and each model
        sources = {"netlist": netlist,
                   "abstract": {name: pin["direction"].lower() for name, pin in pins.items()
                                if pin["use"] in SIGNAL_USES}}
        buses_by_model = {}
        arc_counts = {}
        for corner, model in sorted(corners.items()):
            library, bits, buses = liberty_pins(model)
            label = model.name
            sources[label] = {bit: pin["direction"] for bit, pin in bits.items()}
            read_back = model_pins.get(library)
            if read_back is None:
                faults.append(f"{label}: the timer read no pins of {BLOCK} from library {library}")
            elif set(read_back) != set(bits):
                faults.append(f"{label}: the timer read {len(read_back)} pins, the file holds {len(bits)}")
            buses_by_model[label] = buses
            arc_counts[label] = {bit: pin["arcs"] for bit, pin in bits.items()}
            check_arcs(label, bits, faults)
            print(f"check handoff: {label} (library {library}): {len(bits)} pins, "
                  f"{sum(len(pin['arcs']) for pin in bits.values())} arcs")
        check_ports(sources, faults)
        check_widths(netlist, buses_by_model, faults)

        # Every model has the arcs of every other
        labels = sorted(arc_counts)
        for label in labels:
            for other in labels:
                if other == label:
                    continue
                for bit in sorted(set(arc_counts[label]) & set(arc_counts[other])):
                    for related, kind in sorted(arc_counts[other][bit] - arc_counts[label][bit]):
                        faults.append(f"{label}: {bit} lacks {kind} from {related or 'no pin'}, which {other} has")

        check_pins(pins, layers, size, faults)
        spacing = minimum_spacing(options.tech_lef)
        missing = [layer for layer in layers if layers[layer] <= layers[TOP_SIGNAL_LAYER] and layer not in spacing]
        if missing:
            raise CheckError(f"the technology LEF gives no spacing for {', '.join(missing)}")
        check_pin_access(pins, obstructions, layers, size, spacing, faults)
        check_obstructions(pins, obstructions, layers, size, faults)
    except (CheckError, OSError) as error:
        print(f"check handoff: FAIL {error}")
        return 1

    for fault in faults:
        print(f"check handoff: FAIL {fault}")
    if faults:
        print(f"check handoff: FAIL, {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        return 1
    print("check handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
