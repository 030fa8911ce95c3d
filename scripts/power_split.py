#!/usr/bin/env python3
"""Power split of a sign-off run"""

import argparse
import json
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw"]
PARTS = ["SRAM models", "constant macro figures", "flops", "clock gates", "tree buffers", "hold cells", "other logic"]
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
TREE = re.compile(r"^(clkbuf_|clkload|clock_trunk_|macro_clock_)")
HOLD = re.compile(r"^hold\d")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
LARGE_GROUP = 100


class SplitError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_instances(path):
    if not path.is_file():
        raise SplitError(f"{path} is missing")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise SplitError(f"{path} has no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        rows = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SplitError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            try:
                row = {column: float(fields[index[column]]) for column in COLUMNS[2:]}
            except ValueError:
                raise SplitError(f"{path}:{number}: a power field is not a number")
            row["instance"] = plain(fields[index["instance"]])
            row["cell"] = fields[index["cell"]]
            rows.append(row)
    if not rows:
        raise SplitError(f"{path} holds no instance")
    return rows


def read_figures(path):
    if not path.is_file():
        raise SplitError(f"{path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise SplitError(f"{path} has no figure {', '.join(missing)}")
    return figures


def part_of(row):
    if row["cell"].startswith("fakeram"):
        return "SRAM models"
    if FLOP.match(row["cell"]):
        return "flops"
    if row["cell"].startswith("ICG"):
        return "clock gates"
    if TREE.match(row["instance"]):
        return "tree buffers"
    if HOLD.match(row["instance"]):
        return "hold cells"
    return "other logic"


def split(rows, figures):
    parts = {name: {"count": 0, "mw": 0.0, "leakage_mw": 0.0} for name in PARTS}
    for row in rows:
        part = parts[part_of(row)]
        part["count"] += 1
        part["mw"] += 1e3 * row["total_w"]
        part["leakage_mw"] += 1e3 * row["leakage_w"]
    constant = figures["macro_power_mw"] - parts["SRAM models"]["mw"]
    parts["constant macro figures"]["mw"] = constant
    total = sum(part["mw"] for part in parts.values())
    if abs(total - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        raise SplitError(f"the parts add up to {total:.3f} mW, the run's power_mw is {figures['power_mw']:.3f} mW")
    return parts


def read_activity(path):
    if not path.is_file():
        raise SplitError(f"{path} is missing")
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY.match(line.strip())
            if not found:
                raise SplitError(f"{path}:{number}: activity line not understood")
            activity[plain(found.group(1))] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise SplitError(f"{path} sets no activity")
    return activity


def read_def_nets(path):
    """Each net's connections, and the net on each instance pin, from a DEF's NETS section."""
    text = Path(path).read_text()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("END NETS", start.end() if start else 0)
    if not start or end < 0:
        raise SplitError(f"{path} has no NETS section")
    nets = {}
    pin_net = {}
    for entry in text[start.end():end].split(";"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        net = plain(found.group(1))
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        nets[net] = pins
        for pin in pins:
            pin_net[pin] = net
    return nets, pin_net


def net_activity(activity, nets, net):
    for inst, pin in nets.get(net, []):
        key = f"{inst}.{pin}"
        if key in activity:
            return activity[key]
    return None


def clock_root(nets, pin_net, masters, net):
    """The port and the clock gates on the way from a clock net back to its source."""
    gates = []
    seen = set()
    while net and net not in seen:
        seen.add(net)
        drivers = [(inst, pin) for inst, pin in nets.get(net, []) if inst == "PIN" or pin in OUTPUTS]
        if not drivers:
            return None, gates
        inst, pin = drivers[0]
        if inst == "PIN":
            return pin, gates
        master = masters.get(inst, "")
        if master.startswith("ICG"):
            gates.append(inst)
            net = pin_net.get((inst, "CLK"))
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = pin_net.get((inst, "A"))
        else:
            return None, gates
    return None, gates


def group_of(instance):
    path = instance.split(".")[:-1]
    path = [re.sub(r"\[\d+\]", "[*]", part) for part in path]
    return ".".join(path[:2]) if path else "(top)"


def duties(rows, activity, def_path):
    nets, pin_net = read_def_nets(def_path)
    masters = {row["instance"]: row["cell"] for row in rows}
    clock = net_activity(activity, nets, pin_net.get(("PIN", "clk"), ""))
    if clock is None or clock[0] <= 0:
        raise SplitError("the activity file gives no toggle rate for clk")
    clock_rate = clock[0]

    # SRAM enables and clock pins
    srams = []
    for row in rows:
        if not row["cell"].startswith("fakeram"):
            continue
        name = row["instance"]
        enable = net_activity(activity, nets, pin_net.get((name, "ce_in"), ""))
        clock_pin = net_activity(activity, nets, pin_net.get((name, "clk"), ""))
        if enable is None or clock_pin is None:
            raise SplitError(f"{name}: no activity on its ce_in or clk net")
        srams.append((name, row["cell"], enable[1], clock_pin[0] / clock_rate, 1e3 * row["total_w"]))

    # Flops by group, gated or not
    groups = {}
    for row in rows:
        if not FLOP.match(row["cell"]):
            continue
        name = row["instance"]
        root, gates = clock_root(nets, pin_net, masters, pin_net.get((name, "CLK")))
        if root != "clk":
            continue
        clock_pin = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if clock_pin is None or output is None:
            raise SplitError(f"{name}: no activity on its clock or output pin")
        group = groups.setdefault(group_of(name), {"flops": 0, "gated": 0, "clock": 0.0, "data": 0.0, "mw": 0.0})
        group["flops"] += 1
        group["gated"] += 1 if gates else 0
        group["clock"] += clock_pin[0] / clock_rate
        group["data"] += 2 * output[0] / clock_rate
        group["mw"] += 1e3 * row["total_w"]
    return clock_rate, srams, groups


def main():
    parser = argparse.ArgumentParser(description="Splits a sign-off run's power by part, from its instance report.")
    parser.add_argument("run", type=Path, help="the sign-off run's folder")
    parser.add_argument("--def", dest="def_path", type=Path,
                        help="the run's layout, for the duty of each SRAM enable and flop group")
    args = parser.parse_args()

    try:
        rows = read_instances(args.run / "power" / "instances.tsv")
        figures = read_figures(args.run / "report.json")
        parts = split(rows, figures)
        print(f"power split of {args.run}: {figures['power_mw']:.2f} mW, {len(rows)} instances")
        print(f"  {'part':<24} {'cells':>7} {'mW':>8} {'leakage mW':>11}")
        for name in PARTS:
            part = parts[name]
            count = str(part["count"]) if name != "constant macro figures" else "-"
            print(f"  {name:<24} {count:>7} {part['mw']:8.2f} {part['leakage_mw']:11.3f}")
        print("  sign-off figures: " + ", ".join(f"{name} {figures[name]:.2f}" for name in FIGURES))

        if args.def_path:
            activity = read_activity(args.run / "activity" / "activity.tcl")
            clock_rate, srams, groups = duties(rows, activity, args.def_path)
            print(f"SRAM enables (clk at {clock_rate / 2e6:.1f} MHz)")
            print(f"  {'macro':<34} {'ce_in duty':>10} {'clock edges':>11} {'mW':>6}")
            for name, cell, enable, edges, power in srams:
                print(f"  {name:<34} {enable:10.3f} {edges:11.3f} {power:6.2f}")
            flops = sum(group["flops"] for group in groups.values())
            gated = sum(group["gated"] for group in groups.values())
            print(f"clk flops: {flops}, {gated} behind a clock gate ({100.0 * gated / flops:.1f}%)")
            print(f"  {'group':<34} {'flops':>6} {'gated':>6} {'clock duty':>10} {'Q changes':>9} {'mW':>6}")
            for name, group in sorted(groups.items(), key=lambda item: -item[1]["flops"]):
                if group["flops"] < LARGE_GROUP:
                    continue
                count = group["flops"]
                print(f"  {name:<34} {count:6d} {group['gated']:6d} {group['clock'] / count:10.3f} "
                      f"{group['data'] / count:9.3f} {group['mw']:6.2f}")
    except SplitError as error:
        print(f"power split: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
