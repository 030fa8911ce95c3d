#!/usr/bin/env python3
# Trial top level check

import argparse
import csv
import math
import re
import sys
from pathlib import Path

BLOCK = "spc"
CORNERS = ("ss", "ff")
SUPPLY_LAYER = "M9"
# A slack at or above this is the timer's mark for a pin that no constrained path passes
NO_PATH_PS = 1e20
# Pins that the model gives a setup arc and no hold arc
SETUP_ONLY_GROUPS = {"reset"}
GROUP_ORDER = ["handle", "dispatch", "retire", "axi", "upload", "ring", "scan", "reset"]
# Shapes that only abut, within half a database unit, do not overlap
EPSILON_UM = 0.0005


class CheckError(Exception):
    pass


def overlaps(first, second):
    """True when two boxes share an area."""
    return (min(first[2], second[2]) - max(first[0], second[0]) > EPSILON_UM and
            min(first[3], second[3]) - max(first[1], second[1]) > EPSILON_UM)


# Abstract and technology

def read_abstract(path):
    """Outline, pin shapes by pin and obstructions by layer of the block, in microns."""
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {BLOCK}\n(.*?)^END {BLOCK}\n", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path} has no macro {BLOCK}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body, re.S | re.M):
        name, pin_body = match.groups()
        use = re.search(r"USE (\w+) ;", pin_body)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": layer_rects(pin_body, path)}
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\n", body, re.S | re.M)
    obstructions = {}
    for layer, box in (layer_rects(obstruction.group(1), path) if obstruction else []):
        obstructions.setdefault(layer, []).append(box)
    if not size or not pins:
        raise CheckError(f"{path}: macro {BLOCK} has no size or no pins")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def layer_rects(text, path):
    rects = []
    layer = None
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("LAYER "):
            layer = line.split()[1]
        elif line.startswith("RECT "):
            values = line.replace(";", " ").split()[1:]
            if layer is None or len(values) != 4:
                raise CheckError(f"{path}: cannot read '{line}'")
            rects.append((layer, tuple(float(value) for value in values)))
    return rects


def read_technology(path):
    """Default wire width of each routing layer and the metal shapes of each via, in microns."""
    text = Path(path).read_text()
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"TYPE ROUTING ;", body):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            if width:
                widths[name] = float(width.group(1))
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
        name, body = match.groups()
        vias[name] = [(layer, box) for layer, box in layer_rects(body, path) if layer in widths]
    if not widths or not vias:
        raise CheckError(f"{path} gives no routing layers or no vias")
    return widths, vias


# Routed top

def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1\n", text, re.S | re.M):
        sections[match.group(1)] = match.group(3)
    return sections


def statements(section):
    return [statement.strip() for statement in re.split(r";\s*\n", section) if statement.strip().startswith("-")]


def read_def_vias(section, scale, widths):
    vias = {}
    for statement in statements(section or ""):
        name = statement.split()[1]
        shapes = []
        for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            if layer in widths:
                shapes.append((layer, tuple(int(value) / scale for value in values)))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) \S+ (\S+).*\+ CUTSPACING (\d+) (\d+)"
                          r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
        if rule:
            cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
            space_x, space_y = int(rule.group(5)), int(rule.group(6))
            rows, columns = 1, 1
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            if rowcol:
                rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            enclosures = [int(rule.group(index)) for index in (7, 8, 9, 10)]
            for layer, (grow_x, grow_y) in ((rule.group(3), enclosures[0:2]), (rule.group(4), enclosures[2:4])):
                shapes.append((layer, tuple(value / scale for value in
                                            (-half_x - grow_x, -half_y - grow_y, half_x + grow_x, half_y + grow_y))))
        vias[name] = shapes
    return vias


def routed_shapes(text, scale, widths, vias, special):
    """Metal boxes of one net's routing, by layer, in microns."""
    shapes = []
    for part in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
        part = re.split(r"\+ (?:USE|SHAPE(?! )|SOURCE|WEIGHT|PROPERTY|FIXED|COVER|NONDEFAULTRULE)\b", part)[0]
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        width = widths.get(layer)
        index = 1
        if special:
            width = int(tokens[1]) / scale
            index = 2
        points = []
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0]) / scale
                y = previous[1] if values[1] == "*" else int(values[1]) / scale
                previous = (x, y)
                points.append(previous)
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) / scale for value in tokens[index + 2:end])
                shapes.append((layer, (previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2)))
                index = end + 1
            elif token in vias:
                for via_layer, box in vias[token]:
                    shapes.append((via_layer, (previous[0] + box[0], previous[1] + box[1],
                                               previous[0] + box[2], previous[1] + box[3])))
                index += 1
            else:
                index += 1
        if width is None:
            continue
        half = width / 2
        for first, second in zip(points, points[1:]):
            low_x, high_x = sorted((first[0], second[0]))
            low_y, high_y = sorted((first[1], second[1]))
            if special:
                # Special wires end flush at their points and take their width across
                if low_x == high_x:
                    shapes.append((layer, (low_x - half, low_y, high_x + half, high_y)))
                else:
                    shapes.append((layer, (low_x, low_y - half, high_x, high_y + half)))
            else:
                shapes.append((layer, (low_x - half, low_y - half, high_x + half, high_y + half)))
    return shapes


def read_routed_top(path, widths, tech_vias):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no units")
    scale = int(units.group(1))
    sections = def_sections(text)
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in sections:
            raise CheckError(f"{path} has no {name} section")
    vias = dict(tech_vias)
    vias.update(read_def_vias(sections.get("VIAS"), scale, widths))

    instances = {}
    for statement in statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match and match.group(2) == BLOCK:
            instances[match.group(1)] = {"origin": (int(match.group(3)) / scale, int(match.group(4)) / scale),
                                         "orient": match.group(5)}

    pin_nets = {}
    net_shapes = {}
    for statement in statements(sections["NETS"]):
        name = statement.split()[1]
        head = statement.split("+", 1)[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if instance in instances:
                pin_nets[(instance, pin)] = name
        if "+ ROUTED" in statement:
            net_shapes[name] = routed_shapes(statement, scale, widths, vias, special=False)

    supply_shapes = {}
    for statement in statements(sections["SPECIALNETS"]):
        name = statement.split()[1]
        supply_shapes[name] = routed_shapes(statement, scale, widths, vias, special=True)
    return instances, pin_nets, net_shapes, supply_shapes


def place(box, origin):
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


# Status files of the trial's stages

def read_status(path):
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing")
    entries = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        entries.setdefault(key, []).append(value)
    return entries


def read_csv(path):
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def main():
    parser = argparse.ArgumentParser(description="Checks the routed and timed trial top level: pins reached, "
                                                 "router violations, supply pins joined and slack by port group.")
    parser.add_argument("--views", type=Path, required=True, help="hand-off folder that the trial read")
    parser.add_argument("--tech-lef", type=Path, required=True, help="the kit's technology LEF")
    parser.add_argument("--top", type=Path, required=True, help="folder of the generated netlist and pin list")
    parser.add_argument("--results", type=Path, required=True, help="folder of the trial's layout and timing")
    parser.add_argument("--summary", type=Path, help="CSV file for the figures")
    options = parser.parse_args()

    findings = []
    figures = []
    try:
        outline, pins, obstructions = read_abstract(options.views / f"{BLOCK}.lef")
        widths, tech_vias = read_technology(options.tech_lef)
        pin_rows = read_csv(options.top / "pins.csv")
        print(f"check trial: read {BLOCK}.lef, the pin list of {len(pin_rows)} pins and the routed top")
        instances, pin_nets, net_shapes, supply_shapes = read_routed_top(
            options.results / "5_route.def", widths, tech_vias)
        if not instances:
            raise CheckError(f"the routed top has no {BLOCK} instance")
        for name, instance in instances.items():
            if instance["orient"] != "N":
                findings.append(f"{name} is placed {instance['orient']}, not R0")

        # Pins reached: a wire of the pin's net lies on the pin's shape, on the pin's layer
        # A reached pin under the abstract's obstruction is a finding too, because the router takes an obstruction
        # over a pin as the pin itself, where a stricter router or a check against the abstract would find a short.
        signal_pins = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
        missed = []
        covered = []
        for instance in sorted(instances):
            origin = instances[instance]["origin"]
            for pin in sorted(signal_pins):
                net = pin_nets.get((instance, pin))
                shapes = [(layer, place(box, origin)) for layer, box in pins[pin]["shapes"]]
                touched = net is not None and any(
                    wire_layer == layer and overlaps(wire, box)
                    for layer, box in shapes for wire_layer, wire in net_shapes.get(net, []))
                under = sorted({layer for layer, box in pins[pin]["shapes"]
                                if any(overlaps(obstruction, box) for obstruction in obstructions.get(layer, []))})
                if not touched:
                    reason = "on no net" if net is None else "no wire of its net reaches it"
                    missed.append(f"{instance}/{pin}: {reason}")
                if under:
                    covered.append(f"{instance}/{pin}: its shape lies under the abstract's obstruction on "
                                   f"{', '.join(under)}")
        total = len(instances) * len(signal_pins)
        reached = total - len(missed)
        print(f"check trial: pins reached {reached} of {total}, {len(covered)} under the abstract's obstruction")
        figures.append(("pins reached", reached, total))
        figures.append(("pins under obstruction", len(covered), total))
        for kind, lines in (("not reached", missed), ("under obstruction", covered)):
            if lines:
                findings.append(f"{len(lines)} pins {kind}")
            for line in lines[:20]:
                print(f"  {kind}: {line}")
            if len(lines) > 20:
                print(f"  {kind}: {len(lines) - 20} more")

        # Router violations
        route_status = read_status(options.results / "5_route_status.txt")
        violations = route_status.get("violations")
        if not violations:
            raise CheckError("the route status holds no violation count")
        violations = int(violations[-1])
        print(f"check trial: router violations {violations}")
        figures.append(("router violations", violations, ""))
        if violations:
            findings.append(f"{violations} router violations")

        # Supply pins: an M9 strap of the top's grid lies on the pin and crosses no obstruction of the block
        grid_status = read_status(options.results / "2_grid_status.txt")
        for line in grid_status.get("cut_off", []):
            findings.append(f"the grid's {line} is cut off")
        joined = 0
        supply_total = 0
        for instance in sorted(instances):
            origin = instances[instance]["origin"]
            block_box = place((0.0, 0.0, *outline), origin)
            blocked = [place(box, origin) for box in obstructions.get(SUPPLY_LAYER, [])]
            for pin in sorted(name for name, value in pins.items() if value["use"] in ("POWER", "GROUND")):
                for layer, box in pins[pin]["shapes"]:
                    if layer != SUPPLY_LAYER:
                        continue
                    supply_total += 1
                    pin_box = place(box, origin)
                    straps = [strap for strap_layer, strap in supply_shapes.get(pin, [])
                              if strap_layer == SUPPLY_LAYER and overlaps(strap, pin_box)]
                    clear = [strap for strap in straps
                             if not any(overlaps(strap, obstruction) and overlaps(obstruction, block_box)
                                        for obstruction in blocked)]
                    if clear:
                        joined += 1
                    else:
                        why = "its strap crosses the abstract's M9 obstruction" if straps else "no strap lies on it"
                        print(f"  not joined: {instance}/{pin} at x = {(pin_box[0] + pin_box[2]) / 2:.3f} um: {why}")
        print(f"check trial: supply pins joined {joined} of {supply_total}")
        figures.append(("supply pins joined", joined, supply_total))
        if joined != supply_total or not supply_total:
            findings.append(f"{supply_total - joined} supply pins not joined")

        # Slack by port group, direction and corner
        timed = [row for row in pin_rows if row["timed"] == "1" and row["group"] != "clock"]
        for corner in CORNERS:
            rows = {(row["instance"], row["pin"]): row for row in read_csv(options.results / f"timing_{corner}.csv")}
            worst = {}
            for pin in timed:
                key = (pin["instance"], pin["pin"])
                row = rows.get(key)
                if row is None:
                    findings.append(f"{corner}: {'/'.join(key)} has no timing row")
                    continue
                for check in ("setup", "hold"):
                    if check == "hold" and pin["group"] in SETUP_ONLY_GROUPS:
                        continue
                    try:
                        slack = float(row[f"{check}_ps"])
                    except ValueError:
                        slack = math.inf
                    group = (pin["group"], pin["direction"], check)
                    if slack >= NO_PATH_PS:
                        worst.setdefault(group, [None, 0])[1] += 1
                        continue
                    entry = worst.setdefault(group, [None, 0])
                    if entry[0] is None or slack < entry[0]:
                        entry[0] = slack
            print(f"check trial: {corner.upper()} worst slack by port group (ps)")
            no_path = []
            groups = sorted({(group, direction) for group, direction, _ in worst},
                            key=lambda item: (GROUP_ORDER.index(item[0]), item[1]))
            for group, direction in groups:
                cells = []
                for check in ("setup", "hold"):
                    entry = worst.get((group, direction, check))
                    if entry is None:
                        cells.append(f"{check} --")
                        continue
                    slack, untimed = entry
                    cells.append(f"{check} {'none' if slack is None else f'{slack:+.1f}'}")
                    figures.append((f"{corner} {group} {direction} {check}",
                                    "" if slack is None else round(slack, 1), ""))
                    if slack is None:
                        no_path.append(f"{group} {direction} {check}")
                    elif slack < 0:
                        findings.append(f"{corner}: {group} {direction} {check} slack {slack:+.1f} ps")
                    if untimed and slack is not None:
                        findings.append(f"{corner}: {untimed} {group} {direction} pins have no {check} path")
                print(f"  {group:<9} {direction:<7} {cells[0]:<16} {cells[1]}")
            if no_path:
                findings.append(f"{corner}: no path crosses a block pin in {len(no_path)} of the "
                                f"{len([key for key in worst])} group checks ({', '.join(no_path[:3])}"
                                f"{' and more' if len(no_path) > 3 else ''})")

            # Clock arrival at the registers against the block's mean register arrival
            targets = {(row["corner"], row["clock"]): float(row["mean"])
                       for row in read_csv(options.top / "arrivals.csv")}
            for row in read_csv(options.results / f"clock_{corner}.csv"):
                target = targets[(corner, row["clock"])]
                if not math.isfinite(float(row["pin_ps"])) or float(row["pin_ps"]) >= NO_PATH_PS:
                    print(f"  {row['clock']} does not reach {row['instance']}")
                    findings.append(f"{corner}: {row['clock']} does not reach {row['instance']}")
                    continue
                later = float(row["register_mean_ps"]) - float(row["pin_ps"])
                print(f"  {row['clock']} at {row['instance']}: registers {later:.1f} ps after the pin, "
                      f"the block's mean {target:.1f} ps ({later - target:+.1f} ps)")
                figures.append((f"{corner} {row['clock']} {row['instance']} registers after pin", round(later, 1),
                                round(target, 1)))
    except (CheckError, OSError, KeyError, ValueError) as error:
        findings.append(f"the check could not run: {error}")

    if options.summary:
        options.summary.parent.mkdir(parents=True, exist_ok=True)
        with open(options.summary, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["figure", "value", "of"])
            writer.writerows(figures)
    for finding in findings:
        print(f"check trial: FAIL {finding}")
    if findings:
        return 1
    print("check trial: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
