#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import csv
import re
import sys
from pathlib import Path

# Targets of the specification
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT_TOLERANCE = 0.01
DIE_TOLERANCE_UM = 0.0005
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_CHAINS = 16
RING_CHAIN = 15
MACROS = {"fakeram_256x128": 8, "fakeram_256x64": 1, "fakeram7_64x28": 4}
ORIENTATIONS = {"N": "R0", "FN": "MY"}
MIN_PIN_HALO_UM = 1.0
BANK_CHANNEL_UM = (8.0, 12.0)
SOUTHWEST_SHARE = 0.1
EDGES = [
    ("west", r"hdl_"),
    ("east", r"dsp_|ret_"),
    ("north", r"axi_|upl_"),
    ("south", r"ring_in_|ring_out_|ring_node_id|scan_|clk$|rst_n$|ring_clk$|ring_rst_n$"),
]

# Spare-cell pool
SPARE_CELLS = {
    "flop0": "SDFHx1_ASAP7_75t_R",
    "flop1": "SDFHx1_ASAP7_75t_R",
    "nand0": "NAND2x1_ASAP7_75t_R",
    "nand1": "NAND2x1_ASAP7_75t_R",
    "nor0": "NOR2x1_ASAP7_75t_R",
    "nor1": "NOR2x1_ASAP7_75t_R",
    "inv0": "INVx1_ASAP7_75t_R",
    "inv1": "INVx1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "xor2": "XOR2x2_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
}
SPARE_FLOPS = ("flop0", "flop1")
SPARE_TIES = {"tielo": ("L", "tie_lo"), "tiehi": ("H", "tie_hi")}
SPARE_REACH_UM = 30.0
SPARE_SHARE_PCT = (0.5, 1.5)
REGISTERS = r"(DFF|SDF|DHL|DLL|ASYNC_DFF)"
NOT_STANDARD = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")

failures = []


def report(ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def read_lefs(paths):
    cells = {}
    cell = None
    pin = None
    units = 1000.0
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = {"class": "", "size": (0.0, 0.0), "pins": {}}
                cells[words[1]] = cell
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                cell["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append([float(word) for word in words[1:5]])
            elif words[0] == "END" and pin is not None and len(words) > 1:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in cells:
                cell = None
    return cells, units


def def_statements(text, section):
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.M | re.S)
    if not found:
        return []
    return [statement.split() for statement in found.group(1).split(";") if statement.strip()]


def read_def(path, cells):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, across, up, step_x, step_y = found.groups()
        rows.append((float(x) / units, float(y) / units, (float(x) + int(across) * float(step_x)) / units,
                     float(step_x) / units))
    instances = {}
    for words in def_statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        entry = {"master": master, "place": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                entry["place"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                entry["orient"] = words[index + 5]
                entry["status"] = word
            if word == "HALO":
                values = words[index + 1:index + 5]
                if values and values[0] == "SOFT":
                    values = words[index + 2:index + 6]
                entry["halo"] = [float(value) / units for value in values]
        if master not in cells:
            sys.exit(f"check: {path}: cell {master} of {name} is in no LEF given")
        width, height = cells[master]["size"]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        entry["size"] = (width, height)
        instances[name] = entry
    pins = {}
    for words in def_statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"net": None, "layer": None, "place": None, "direction": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["place"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        pins[words[1]] = pin
    nets = {}
    for words in def_statements(text, "NETS"):
        if words[0] != "-":
            continue
        members = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        nets[words[1]] = members
    return {"die": die, "rows": rows, "instances": instances, "pins": pins, "nets": nets}


def bbox(entry):
    x, y = entry["place"]
    width, height = entry["size"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def pin_side(cells, instance):
    # The side of the macro's outline that its signal pins touch, after orientation
    cell = cells[instance["master"]]
    width, _ = cell["size"]
    xs = [rect[0] for pin in cell["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    west = sum(1 for x in xs if x < 0.1) > len(xs) / 2
    east = sum(1 for x in xs if x > width - 0.2) > len(xs) / 2
    side = "west" if west else "east" if east else None
    if side and instance["orient"] == "FN":
        side = "east" if side == "west" else "west"
    return side


def check_settings(settings, aspect):
    print("settings")
    for name in ("CORE_UTILIZATION", "DIE_ASPECT_RATIO", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                 "MIN_CLK_ROUTING_LAYER", "SCAN_CHAINS", "SCAN_RING_CHAIN", "MACRO_HALO_PIN_SIDE", "SPARE_CELLS",
                 "SPARE_VT", "SPARE_REACH"):
        if name not in settings:
            report(False, f"settings: {name} is not set")
            return
    report(float(settings["CORE_UTILIZATION"]) == UTILIZATION_PCT,
           f"settings: starting utilization {settings['CORE_UTILIZATION']}% (target {UTILIZATION_PCT:g}%)")
    report(float(settings["DIE_ASPECT_RATIO"]) == aspect,
           f"settings: die aspect ratio {settings['DIE_ASPECT_RATIO']} (target {aspect:g})")
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        report(settings[name] in SIGNAL_LAYERS, f"settings: {name} {settings[name]} is a signal layer (M1 to M7)")
    report(settings["MAX_ROUTING_LAYER"] == SIGNAL_LAYERS[-1],
           f"settings: signals route up to {settings['MAX_ROUTING_LAYER']} (target {SIGNAL_LAYERS[-1]})")
    report(int(settings["SCAN_CHAINS"]) == SCAN_CHAINS and int(settings["SCAN_RING_CHAIN"]) == RING_CHAIN,
           f"settings: {settings['SCAN_CHAINS']} scan chains, ring chain {settings['SCAN_RING_CHAIN']}")
    report(float(settings["MACRO_HALO_PIN_SIDE"]) >= MIN_PIN_HALO_UM,
           f"settings: pin-side halo {settings['MACRO_HALO_PIN_SIDE']} um (at least {MIN_PIN_HALO_UM:g})")
    words = settings["SPARE_CELLS"].split()
    mix = {cell: f"{prefix}_ASAP7_75t_{settings['SPARE_VT']}" for cell, prefix in zip(words[::2], words[1::2])}
    report(mix == SPARE_CELLS and len(words) == 2 * len(mix),
           f"settings: the spare group's {len(mix)} cells and masters are the pool's mix of {len(SPARE_CELLS)}")
    gates = set(SPARE_CELLS) - set(SPARE_FLOPS) - set(SPARE_TIES)
    unknown = set(settings.get("SPARE_TIE_HIGH", "").split()) - gates
    report(not unknown, f"settings: cells tied high {settings.get('SPARE_TIE_HIGH', '')} are gates of the group")
    report(float(settings["SPARE_REACH"]) <= SPARE_REACH_UM,
           f"settings: spare reach {settings['SPARE_REACH']} um (at most {SPARE_REACH_UM:g})")


def check_die(layout, aspect, die, stage):
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    report(abs(ratio - aspect) <= ASPECT_TOLERANCE * aspect,
           f"outline ({stage}): die {width:.3f} x {height:.3f} um, {ratio:.4f}:1 (target {aspect:g}:1)")
    if die:
        report(abs(width - die[0]) <= DIE_TOLERANCE_UM and abs(height - die[1]) <= DIE_TOLERANCE_UM,
               f"outline ({stage}): die {width:.3f} x {height:.3f} um (target {die[0]:.3f} x {die[1]:.3f} um)")


def check_outline(layout, cells, aspect, die):
    print("outline")
    check_die(layout, aspect, die, "floorplan")
    if not layout["rows"]:
        report(False, "outline: the floorplan has no rows")
        return
    core = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]), max(row[1] for row in layout["rows"]))
    row_height = min(cell["size"][1] for cell in cells.values() if cell["class"].startswith("CORE"))
    core_area = (core[2] - core[0]) * (core[3] + row_height - core[1])
    area = 0.0
    for instance in layout["instances"].values():
        cell = cells[instance["master"]]
        if cell["class"] in ("CORE WELLTAP", "ENDCAP PRE", "CORE SPACER"):
            continue
        area += cell["size"][0] * cell["size"][1]
    utilization = 100.0 * area / core_area
    report(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
           f"outline: utilization {utilization:.2f}% of a {core_area:.0f} um2 core, cells and macros without taps "
           f"(target {UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE_PCT:g}%)")


def check_macros(layout, cells, settings, stage):
    print(f"macros ({stage})")
    macros = {name: entry for name, entry in layout["instances"].items() if cells[entry["master"]]["class"] == "BLOCK"}
    counts = {}
    for entry in macros.values():
        counts[entry["master"]] = counts.get(entry["master"], 0) + 1
    report(counts == MACROS, f"macros: {', '.join(f'{count} {name}' for name, count in sorted(counts.items()))}")
    pin_halo = float(settings.get("MACRO_HALO_PIN_SIDE", MIN_PIN_HALO_UM))
    keep_outs = {}
    for name, entry in sorted(macros.items()):
        if entry["place"] is None or entry.get("status") != "FIXED":
            report(False, f"macros: {name} is not fixed in place")
            continue
        report(entry["orient"] in ORIENTATIONS,
               f"macros: {name} orientation {ORIENTATIONS.get(entry['orient'], entry['orient'])} (R0 or MY)")
        if layout["rows"]:
            origin_x = min(row[0] for row in layout["rows"])
            origin_y = min(row[1] for row in layout["rows"])
            site = layout["rows"][0][3]
            height = min(cell["size"][1] for cell in cells.values() if cell["class"] == "CORE")
            steps = ((entry["place"][0] - origin_x) / site, (entry["place"][1] - origin_y) / height)
            report(all(abs(step - round(step)) < 1e-3 for step in steps),
                   f"macros: {name} on the placement grid ({steps[0]:.2f} sites, {steps[1]:.2f} rows from the core corner)")
        side = pin_side(cells, entry)
        halo = entry["halo"]
        if halo is None or side is None:
            report(False, f"macros: {name} has {'no halo' if halo is None else 'no pin edge'}")
            continue
        left, bottom, right, top = halo
        facing = left if side == "west" else right
        report(facing >= pin_halo - 1e-6 and min(halo) >= 0,
               f"macros: {name} halo {left:g} {bottom:g} {right:g} {top:g} um, {facing:g} on its {side} pin edge")
        x0, y0, x1, y1 = bbox(entry)
        keep_outs[name] = (x0 - left, y0 - bottom, x1 + right, y1 + top)
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(bbox(macros[first]), bbox(macros[second])):
                report(False, f"macros: {first} overlaps {second}")

    # Bank tiles face their pins across a shared channel
    for bank in range(4):
        pair = {half: next((entry for name, entry in macros.items()
                            if re.search(rf"u_output[./]u_bank_{bank}[./]u_macro_{half}$", name)), None)
                for half in ("high", "low")}
        if None in pair.values():
            report(False, f"macros: bank {bank} lacks a macro")
            continue
        west, east = sorted(pair.values(), key=lambda entry: entry["place"][0])
        channel = bbox(east)[0] - bbox(west)[2]
        report(pin_side(cells, west) == "east" and pin_side(cells, east) == "west"
               and BANK_CHANNEL_UM[0] <= channel <= BANK_CHANNEL_UM[1],
               f"macros: bank {bank} pins face a {channel:.2f} um channel")
    return keep_outs


def check_keep_outs(layout, cells, keep_outs):
    print("keep-outs")
    intruders = []
    for name, entry in layout["instances"].items():
        if entry["place"] is None or cells[entry["master"]]["class"] == "BLOCK":
            continue
        box = bbox(entry)
        for macro, keep_out in keep_outs.items():
            if overlaps(box, keep_out):
                intruders.append(f"{name} in the halo of {macro}")
    report(not intruders, f"keep-outs: {len(intruders)} cells inside macro halos" +
           (f", such as {intruders[0]}" if intruders else ""))


def pin_edge(place, die):
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(layout, pin_order):
    print("pins")
    die = layout["die"]
    placed = {}
    wrong = []
    for name, pin in layout["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["place"] is None or pin["layer"] is None:
            wrong.append(f"{name} is not placed")
            continue
        edge = pin_edge(pin["place"], die)
        planned = next((plan for plan, pattern in EDGES if re.match(pattern, name)), None)
        if planned != edge or pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(f"{name} on the {edge} edge, {pin['layer']} (plan: {planned})")
        placed[name] = (edge, pin["place"])
    report(not wrong and placed, f"pins: {len(placed)} pins on their plan edges, on M1 to M7" +
           (f"; {len(wrong)} not, such as {wrong[0]}" if wrong else ""))
    south = sorted((place[0], name) for name, (edge, place) in placed.items() if edge == "south")
    report(bool(south) and south[0][1] == "rst_n", f"pins: westmost south pin is {south[0][1] if south else None} (rst_n)")
    limit = die[0] + SOUTHWEST_SHARE * (die[2] - die[0])
    for name in ("clk", "rst_n"):
        report(name in placed and placed[name][0] == "south" and placed[name][1][0] <= limit,
               f"pins: {name} at the southwest corner (within {limit:.1f} um of the west edge)")

    # The recorded order must match the layout
    rows = list(csv.DictReader(open(pin_order))) if Path(pin_order).is_file() else []
    recorded = {row["pin"]: row for row in rows}
    mismatched = [name for name, (edge, place) in placed.items()
                  if name not in recorded or recorded[name]["edge"] != edge
                  or abs(float(recorded[name]["x_um"]) - place[0]) > 0.05
                  or abs(float(recorded[name]["y_um"]) - place[1]) > 0.05]
    report(bool(rows) and not mismatched and len(recorded) == len(placed),
           f"pins: recorded pin order lists {len(recorded)} pins" +
           (f"; {len(mismatched)} differ from the layout, such as {mismatched[0]}" if mismatched else ""))


def pin_nets(layout):
    pin_net = {}
    for net, members in layout["nets"].items():
        for member in members:
            pin_net[member] = net
    return pin_net


def pin_direction(layout, cells, instance, pin):
    return cells[layout["instances"][instance]["master"]]["pins"].get(pin, {}).get("direction", "")


def net_driver(layout, cells, net):
    for instance, pin in layout["nets"].get(net, []):
        if instance == "PIN" and layout["pins"].get(pin, {}).get("direction") == "INPUT":
            return ("PIN", pin)
        if instance != "PIN" and pin_direction(layout, cells, instance, pin) == "OUTPUT":
            return (instance, pin)
    return None


def loads_behind(layout, cells, pin_net, net):
    # Loads of a net behind any buffers and inverters that repairs put in, with their inversion count
    leaves = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in layout["nets"].get(current, []):
            if instance == "PIN":
                leaves.append((instance, pin, inversions))
                continue
            master = layout["instances"][instance]["master"]
            if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                frontier.append((pin_net.get((instance, "Y")), inversions + ("INV" in master)))
            elif pin_direction(layout, cells, instance, pin) == "INPUT":
                leaves.append((instance, pin, inversions))
    return leaves


def check_scan(layout, cells, chain_record):
    print("scan")
    instances = layout["instances"]
    nets = layout["nets"]
    pin_net = pin_nets(layout)

    def driver(net):
        return net_driver(layout, cells, net)

    def follow(net):
        return loads_behind(layout, cells, pin_net, net)

    roots = {}

    def clock_root(net):
        seen = []
        while net is not None and net not in roots:
            seen.append(net)
            source = driver(net)
            if source is None:
                net = None
                break
            instance, pin = source
            if instance == "PIN":
                roots[net] = pin
                break
            master = instances[instance]["master"]
            entry = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|INV|HB)", master) else None
            net = pin_net.get((instance, entry)) if entry else None
        root = roots.get(net) if net is not None else None
        for visited in seen:
            roots[visited] = root
        return root

    flops = {name for name, entry in instances.items() if entry["master"].startswith("SDF")}
    report(bool(flops), f"scan: {len(flops)} scan flops")
    plain = [name for name, entry in instances.items()
             if re.match(r"DFF|DHL|DLL", entry["master"])]
    report(not plain, f"scan: {len(plain)} flops without scan" + (f", such as {plain[0]}" if plain else ""))

    chains = {}
    visited = set()
    for chain in range(SCAN_CHAINS):
        net = layout["pins"].get(f"scan_in[{chain}]", {}).get("net")
        members = []
        ending = None
        while net is not None:
            leaves = follow(net)
            loads = [(instance, inversions) for instance, pin, inversions in leaves if pin == "SI" and instance in flops]
            if len(loads) > 1 or any(inversions % 2 for _, inversions in loads):
                ending = f"net {net} feeds {len(loads)} scan inputs, or one through an odd number of inverters"
                break
            if loads:
                flop = loads[0][0]
                if flop in visited:
                    ending = f"{flop} is on two chains"
                    break
                visited.add(flop)
                members.append(flop)
                net = pin_net.get((flop, "QN"))
                continue
            ending = "scan_out" if ("PIN", f"scan_out[{chain}]", 0) in [(i, p, v % 2) for i, p, v in leaves] \
                else f"net {net} reaches neither a scan input nor scan_out[{chain}]"
            break
        chains[chain] = members
        report(ending == "scan_out" and members,
               f"scan: chain {chain} runs from scan_in[{chain}] through {len(members)} flops to scan_out[{chain}]"
               + ("" if ending == "scan_out" else f" ({ending})"))
        if members and re.search(r"_sync[./]stage1_q", members[-1]):
            report(False, f"scan: chain {chain} ends on the synchronizer's first stage {members[-1]}")
        for first, second in zip(members, members[1:] + [None]):
            if re.search(r"_sync[./]stage1_q", first) and second != first.replace("stage1_q", "stage2_q"):
                report(False, f"scan: synchronizer stage {first} is followed by {second}, not by its second stage")

    report(visited == flops, f"scan: {len(flops - visited)} scan flops on no chain")
    for chain, members in chains.items():
        wanted = "ring_clk" if chain == RING_CHAIN else "clk"
        others = [flop for flop in members if clock_root(pin_net.get((flop, "CLK"))) != wanted]
        report(members and not others, f"scan: chain {chain} holds {wanted} flops only" +
               (f"; {len(others)} others, such as {others[0]}" if others else ""))
    core = [len(members) for chain, members in chains.items() if chain != RING_CHAIN]
    report(core and max(core) - min(core) <= max(2, 0.01 * sum(core) / len(core)),
           f"scan: core chains hold {min(core) if core else 0} to {max(core) if core else 0} flops")

    # Scan enable reaches every scan flop through buffers and inverter pairs alone
    enable = layout["pins"].get("scan_en", {}).get("net")
    reached = {instance for instance, pin, inversions in follow(enable) if pin == "SE" and inversions % 2 == 0}
    port_loads = len([member for member in nets.get(enable, []) if member[0] != "PIN"])
    report(flops and flops <= reached, f"scan: scan_en reaches {len(reached & flops)} of {len(flops)} scan flops")
    report(0 < port_loads <= 64, f"scan: scan_en port drives {port_loads} loads, the root of a buffer tree")

    # The flow's record agrees with the layout
    rows = list(csv.DictReader(open(chain_record))) if Path(chain_record).is_file() else []
    agreed = len(rows) == SCAN_CHAINS and all(int(row["length"]) == len(chains.get(int(row["chain"]), []))
                                              for row in rows)
    report(agreed, f"scan: the stitch record lists {len(rows)} chains of the layout's lengths")
    return visited


def standard_cell_regions(layout, cells):
    # The regions between the data row's macros, from their places in the DEF
    macros = {name: bbox(entry) for name, entry in layout["instances"].items()
              if cells[entry["master"]]["class"] == "BLOCK" and entry["place"] is not None}

    def macro(path):
        return next((box for name, box in macros.items() if re.search(rf"{path}$", name)), None)

    banks = [[macro(rf"u_output[./]u_bank_{bank}[./]u_macro_{half}") for half in ("high", "low")] for bank in range(4)]
    header = macro(r"u_output[./]u_header[./]u_macro")
    if header is None or any(None in pair for pair in banks) or not layout["rows"]:
        return None
    first = banks[0][0]
    banks = [sorted(pair) for pair in banks]
    row_height = min(cell["size"][1] for cell in cells.values() if cell["class"] == "CORE")
    core = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]), max(row[1] for row in layout["rows"]) + row_height)
    # The header macro stands at the west end of the row, or in the south band of a derivative
    data_row = [box for pair in banks for box in pair]
    in_row = header[3] > min(box[1] for box in data_row)
    if in_row:
        data_row.append(header)
    bottom = min(box[1] for box in data_row)
    top = max(box[3] for box in data_row)
    regions = [
        ("fill strip", (core[0], top, core[2], core[3]), []),
        ("south band", (core[0], core[1], core[2], bottom), [] if in_row else [header]),
        ("output column", (max(box[2] for pair in banks for box in pair), bottom, core[2], top), []),
    ]
    if in_row:
        regions.append(("west channel", (core[0], bottom, first[0], top), [header]))
    for bank, (west, east) in enumerate(banks):
        regions.append((f"bank channel {bank}", (west[2], bottom, east[0], top), []))
    return regions


def region_label(name):
    return name if name.startswith("bank") else f"the {name}"


def region_of(regions, point):
    x, y = point
    for name, (x0, y0, x1, y1), excluded in regions:
        if x0 <= x <= x1 and y0 <= y <= y1 and \
                not any(box[0] < x < box[2] and box[1] < y < box[3] for box in excluded):
            return name
    return None


def centre(entry):
    x0, y0, x1, y1 = bbox(entry)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def clock_source(layout, cells, pin_net, net):
    # The port at the root of a clock net, and whether a clock gate lies on the way
    gated = False
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        source = net_driver(layout, cells, net)
        if source is None:
            return None, gated
        instance, pin = source
        if instance == "PIN":
            return pin, gated
        master = layout["instances"][instance]["master"]
        if master.startswith("ICG"):
            gated = True
            net = pin_net.get((instance, "CLK"))
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = pin_net.get((instance, "A"))
        else:
            return None, gated
    return None, gated


def such_as(faults, text=None):
    if not faults:
        return ""
    if text is None:
        text = "fault, " if len(faults) == 1 else "faults, "
    return f"; {len(faults)} {text}such as {faults[0]}"


def check_spares(layout, cells, settings, stage, chained=None, reference=None):
    print(f"spares ({stage})")
    instances = layout["instances"]
    pattern = re.compile(rf"spare_(\d+)_({'|'.join(SPARE_CELLS)})$")
    groups = {}
    stray = []
    for name in instances:
        if not name.startswith("spare_"):
            continue
        found = pattern.match(name)
        if found:
            groups.setdefault(int(found.group(1)), {})[found.group(2)] = name
        else:
            stray.append(name)
    if not groups:
        report(False, "spares: the layout holds no spare group (spare_<group>_<cell>)" +
               such_as(stray, "other spare_ instances, "))
        return
    spares = [name for members in groups.values() for name in members.values()]

    # Count and share of the placed standard cells
    standard = sum(1 for entry in instances.values()
                   if cells[entry["master"]]["class"].startswith("CORE")
                   and cells[entry["master"]]["class"] not in NOT_STANDARD)
    share = 100.0 * len(spares) / standard
    report(SPARE_SHARE_PCT[0] <= share <= SPARE_SHARE_PCT[1],
           f"spares: {len(groups)} groups, {len(spares)} cells, {share:.2f}% of {standard} placed standard cells "
           f"(about 1%, {SPARE_SHARE_PCT[0]:g} to {SPARE_SHARE_PCT[1]:g}%)")

    # Names and mix
    numbers = sorted(groups)
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    report(not gaps and not stray, f"spares: groups numbered 0 to {numbers[-1]}" +
           (f", {len(gaps)} numbers missing, such as {gaps[0]}" if gaps else "") +
           such_as(stray, "stray spare_ instances, "))
    faults = []
    for group, members in sorted(groups.items()):
        missing = [cell for cell in SPARE_CELLS if cell not in members]
        if missing:
            faults.append(f"group {group} lacks {' '.join(missing)}")
        faults += [f"{name} is {instances[name]['master']}" for cell, name in members.items()
                   if instances[name]["master"] != SPARE_CELLS[cell]]
    report(not faults, f"spares: every group holds the {len(SPARE_CELLS)} cells of the mix on their masters" +
           such_as(faults))
    loose = [name for name in spares if instances[name].get("status") != "FIXED"]
    report(not loose, f"spares: {len(spares) - len(loose)} of {len(spares)} spare cells FIXED" + such_as(loose, "not, "))
    if reference is not None:
        placed = reference["instances"]
        before = [name for name in placed if name.startswith("spare_")]
        moved = [name for name in before if name not in instances or
                 (instances[name]["place"], instances[name]["orient"]) != (placed[name]["place"], placed[name]["orient"])]
        report(not moved and len(before) == len(spares),
               f"spares: {len(before) - len(moved)} of {len(before)} placed spare cells keep their place, "
               f"{len(spares)} in this DEF" + such_as(moved, "removed or moved, "))

    # Tie nets, open outputs and the flops' pins
    pin_net = pin_nets(layout)
    enable = layout["pins"].get("scan_en", {}).get("net")
    enabled = {instance for instance, pin, inversions in loads_behind(layout, cells, pin_net, enable)
               if pin == "SE" and inversions % 2 == 0}
    ties = []
    driven = []
    clocks = []
    flop_pins = []
    inputs = outputs = 0
    for group, members in sorted(groups.items()):
        names = set(members.values())
        tie_nets = {}
        for cell, (pin, suffix) in SPARE_TIES.items():
            net = f"spare_{group}_{suffix}"
            tie_nets[suffix] = net
            if cell in members and pin_net.get((members[cell], pin)) != net:
                ties.append(f"{members[cell]} {pin} is not on {net}")
            foreign = [f"{instance} {pin}" for instance, pin in layout["nets"].get(net, []) if instance not in names]
            if foreign:
                ties.append(f"{net} reaches {foreign[0]}")
        for cell, name in members.items():
            if cell in SPARE_TIES:
                continue
            if cell in SPARE_FLOPS:
                inputs += 1
                if pin_net.get((name, "D")) != tie_nets["tie_lo"]:
                    ties.append(f"{name} D is on {pin_net.get((name, 'D'))}")
                root, gated = clock_source(layout, cells, pin_net, pin_net.get((name, "CLK")))
                if root != "clk" or gated:
                    clocks.append(f"{name} CLK from {root}" + (" through a clock gate" if gated else ""))
                if name not in enabled:
                    flop_pins.append(f"{name} SE not on scan_en")
                if pin_net.get((name, "SI")) is None or pin_net.get((name, "QN")) is None:
                    flop_pins.append(f"{name} SI or QN open")
                elif chained is not None and name not in chained:
                    flop_pins.append(f"{name} on no chain")
                continue
            wanted = set(tie_nets.values())
            if "SPARE_TIE_HIGH" in settings:
                wanted = {tie_nets["tie_hi" if cell in settings["SPARE_TIE_HIGH"].split() else "tie_lo"]}
            for pin, entry in cells[instances[name]["master"]]["pins"].items():
                net = pin_net.get((name, pin))
                if entry["use"] != "SIGNAL":
                    continue
                if entry["direction"] == "INPUT":
                    inputs += 1
                    if net not in wanted:
                        ties.append(f"{name} {pin} is on {net}")
                elif entry["direction"] == "OUTPUT":
                    outputs += 1
                    if net is not None and layout["nets"].get(net) != [(name, pin)]:
                        driven.append(f"{name} {pin} drives {net}")
    polarity = f", high for {settings['SPARE_TIE_HIGH']}" if "SPARE_TIE_HIGH" in settings else ""
    report(not ties, f"spares: the tie cells drive all {inputs} inputs of their groups, gates and flop D pins{polarity}, "
                     f"and nothing else" + such_as(ties))
    report(not driven, f"spares: {outputs - len(driven)} of {outputs} gate outputs open" + such_as(driven, "not, "))
    flops = [name for members in groups.values() for cell, name in members.items() if cell in SPARE_FLOPS]
    report(not clocks, f"spares: {len(flops) - len(clocks)} of {len(flops)} spare flops clocked from clk "
                       f"on a free-running branch" + such_as(clocks, "not, "))
    report(not flop_pins, f"spares: {len(flops)} spare flops with SE on scan_en" +
           (" and on the chains" if chained is not None else ", SI and QN connected") + such_as(flop_pins))
    if chained is None:
        print("spares: the chains through the spare flops are held on the final DEF")

    # Groups in every region
    regions = standard_cell_regions(layout, cells)
    if regions is None:
        report(False, "spares: the data row's macros are missing, so the regions are unknown")
        return
    centres = {}
    for group, members in groups.items():
        boxes = [bbox(instances[name]) for name in members.values() if instances[name]["place"] is not None]
        if boxes:
            centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                              (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    held = {name: [] for name, _, _ in regions}
    for group, point in sorted(centres.items()):
        region = region_of(regions, point)
        if region is None:
            report(False, f"spares: group {group} at {point[0]:.1f} {point[1]:.1f} um lies in no standard-cell region")
        else:
            held[region].append(group)
    for name, members in held.items():
        report(bool(members), f"spares: {region_label(name)} holds {len(members)} groups" +
               (f" ({' '.join(str(group) for group in members)})" if members else ""))

    # Spread over the registers
    registers = [(name, centre(entry)) for name, entry in instances.items()
                 if re.match(REGISTERS, entry["master"]) and not name.startswith("spare_") and entry["place"] is not None]
    worst = (0.0, None, None)
    farther = 0
    for name, (x, y) in registers:
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres.items())
        farther += distance > SPARE_REACH_UM
        worst = max(worst, (distance, name, group), key=lambda item: item[0])
    distance, name, group = worst
    where = region_of(regions, centre(instances[name])) if name else None
    report(bool(registers) and distance <= SPARE_REACH_UM,
           f"spares: every register within {SPARE_REACH_UM:g} um of a group, worst {distance:.2f} um at {name} "
           f"(in {region_label(where) if where else 'no region'}) from group {group}, "
           + (f"{farther} of {len(registers)} registers farther" if farther else f"{len(registers)} registers"))


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplan, the placed design and the flow's settings to "
                                                 "the floorplan and scan targets.")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the flow's settings, then a derivative's, whose values replace the first ones")
    parser.add_argument("--aspect", type=float, required=True, help="the configuration's die aspect ratio, width to height")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the configuration's die in um, held within 0.5 nm on every DEF")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written after macro and pin placement")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--scan-layout", help="final DEF whose chains are checked instead of the placed design's, "
                                                  "and whose spares are held to the placed ones")
    options = parser.parse_args()
    for path in [*options.settings, *options.lefs, options.floorplan, options.placed]:
        if not Path(path).is_file():
            sys.exit(f"check: {path} is missing")

    settings = {}
    for path in options.settings:
        settings.update(read_settings(path))
    cells, _ = read_lefs(options.lefs)
    print(f"check: {len(cells)} cells from {len(options.lefs)} LEF files")
    check_settings(settings, options.aspect)

    floorplan = read_def(options.floorplan, cells)
    print(f"check: floorplan {options.floorplan}, {len(floorplan['instances'])} instances")
    check_outline(floorplan, cells, options.aspect, options.die)
    check_macros(floorplan, cells, settings, "floorplan")

    placed = read_def(options.placed, cells)
    print(f"check: placement {options.placed}, {len(placed['instances'])} instances")
    unplaced = [name for name, entry in placed["instances"].items() if entry["place"] is None]
    report(not unplaced, f"placement: {len(unplaced)} unplaced instances")
    check_die(placed, options.aspect, options.die, "placement")
    keep_outs = check_macros(placed, cells, settings, "placement")
    check_keep_outs(placed, cells, keep_outs)
    check_pins(placed, options.pin_order)
    if options.scan_layout:
        if not Path(options.scan_layout).is_file():
            sys.exit(f"check: {options.scan_layout} is missing")
        scan_layout = read_def(options.scan_layout, cells)
        print(f"check: scan chains and spares of {options.scan_layout}, {len(scan_layout['instances'])} instances")
        check_die(scan_layout, options.aspect, options.die, "final")
        chained = check_scan(scan_layout, cells, options.scan_chains)
        check_spares(placed, cells, settings, "placement")
        check_spares(scan_layout, cells, settings, "final", chained, placed)
    else:
        chained = check_scan(placed, cells, options.scan_chains)
        check_spares(placed, cells, settings, "placement", chained)

    if failures:
        print(f"check: {len(failures)} failed")
        return 1
    print("check: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
