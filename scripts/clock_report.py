#!/usr/bin/env python3
# Clock insertion and skew check

import argparse
import csv
import sys
from pathlib import Path

FIELDS = ["clock", "sink", "kind", "master", "x_um", "y_um", "late_rise_ps", "early_rise_ps"]
KINDS = ("register", "macro")


def read_sinks(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            raise ValueError(f"{path}: header is {reader.fieldnames}, expected {FIELDS}")
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if row["kind"] not in KINDS:
            raise ValueError(f"{path}:{number}: {row['sink']} is a {row['kind']} sink ({row['master']}), "
                             "not a register or macro clock pin")
        for field in ("late_rise_ps", "early_rise_ps"):
            try:
                row[field] = float(row[field])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: {row['sink']} has no timed {field} ('{row[field]}')") from None
    return rows


def read_counts(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["clock", "registers"]:
            raise ValueError(f"{path}: header is {reader.fieldnames}, expected ['clock', 'registers']")
        try:
            return {row["clock"]: int(row["registers"]) for row in reader}
        except (TypeError, ValueError):
            raise ValueError(f"{path}: a register count is not a whole number") from None


def read_trunk(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["stage", "late_rise_ps"]:
            raise ValueError(f"{path}: header is {reader.fieldnames}, expected ['stage', 'late_rise_ps']")
        rows = list(reader)
    if not rows:
        raise ValueError(f"{path}: the trunk has no buffer")
    try:
        return {row["stage"]: float(row["late_rise_ps"]) for row in rows}
    except (TypeError, ValueError):
        raise ValueError(f"{path}: a trunk arrival is not a number") from None


def parse_clock(text):
    name, macros, insertion, skew = text.split(":")
    return name, int(macros), float(insertion), float(skew)


def main():
    parser = argparse.ArgumentParser(description="Holds each clock's insertion delay and skew over every one of its "
                                                 "sinks to their limits.")
    parser.add_argument("sinks", type=Path, help="sink table written by write_clock_sinks")
    parser.add_argument("registers", type=Path, help="the timer's register count for each clock")
    parser.add_argument("--clock", action="append", required=True, metavar="NAME:MACROS:INSERTION_PS:SKEW_PS",
                        help="a clock, the number of macro clock pins that it must reach, and its limits")
    parser.add_argument("--summary", type=Path, help="file that takes the figures as key value lines")
    parser.add_argument("--trunk", type=Path, help="trunk arrivals written by report_trunk; the first clock's "
                                                   "insertion is then split into trunk, tree and margin")
    options = parser.parse_args()

    try:
        clocks = [parse_clock(text) for text in options.clock]
    except ValueError:
        print(f"clock report: FAIL --clock takes NAME:MACROS:INSERTION_PS:SKEW_PS, got {options.clock}")
        return 1
    try:
        rows = read_sinks(options.sinks)
        counts = read_counts(options.registers)
        trunk = read_trunk(options.trunk) if options.trunk else None
    except (OSError, ValueError) as error:
        print(f"clock report: FAIL {error}")
        return 1
    print(f"clock report: {len(rows)} sinks read from {options.sinks}")

    failures = []
    figures = []
    for name, macro_count, insertion_limit, skew_limit in clocks:
        sinks = [row for row in rows if row["clock"] == name]
        registers = [row for row in sinks if row["kind"] == "register"]
        macros = [row for row in sinks if row["kind"] == "macro"]

        # Hold the traced sinks to the timer's count and the floorplan's macros
        if name not in counts:
            failures.append(f"{name}: the register table has no count")
            continue
        if len(registers) != counts[name] or len(macros) != macro_count:
            failures.append(f"{name}: traced {len(registers)} registers and {len(macros)} macro pins, the timer "
                            f"has {counts[name]} registers and the floorplan {macro_count} macros")
            continue
        if not registers:
            failures.append(f"{name}: no register is clocked")
            continue

        # Take the latest and earliest late arrival, so the skew holds no early and late derate difference
        latest = max(sinks, key=lambda row: row["late_rise_ps"])
        earliest = min(sinks, key=lambda row: row["late_rise_ps"])
        insertion = latest["late_rise_ps"]
        skew = insertion - earliest["late_rise_ps"]
        register_times = [row["late_rise_ps"] for row in registers]
        print(f"clock report: {name}: {len(registers)} registers and {len(macros)} macro pins")
        print(f"clock report: {name}: insertion {insertion:.1f} ps at {latest['sink']} (limit {insertion_limit:g})")
        print(f"clock report: {name}: skew {skew:.1f} ps, earliest {earliest['sink']} at "
              f"{earliest['late_rise_ps']:.1f} ps (limit {skew_limit:g})")
        print(f"clock report: {name}: registers from {min(register_times):.1f} to {max(register_times):.1f} ps")
        if macros:
            macro_times = [row["late_rise_ps"] for row in macros]
            print(f"clock report: {name}: macro pins from {min(macro_times):.1f} to {max(macro_times):.1f} ps")
        figures += [(f"{name}_insertion_ps", insertion), (f"{name}_skew_ps", skew),
                    (f"{name}_register_skew_ps", max(register_times) - min(register_times))]
        if trunk is not None and name == clocks[0][0]:
            last = max(trunk, key=lambda stage: trunk[stage])
            trunk_ps = trunk[last]
            print(f"clock report: {name}: trunk {trunk_ps:.1f} ps to {last}, tree {insertion - trunk_ps:.1f} ps "
                  f"below it, margin {insertion_limit - insertion:.1f} ps to {insertion_limit:g}")
            figures += [(f"{name}_trunk_ps", trunk_ps), (f"{name}_tree_ps", insertion - trunk_ps),
                        (f"{name}_margin_ps", insertion_limit - insertion)]
        if insertion > insertion_limit:
            failures.append(f"{name}: insertion {insertion:.1f} ps over {insertion_limit:g} ps")
        if skew > skew_limit:
            failures.append(f"{name}: skew {skew:.1f} ps over {skew_limit:g} ps")

    if options.summary:
        options.summary.write_text("".join(f"{key} {value:.1f}\n" for key, value in figures))
    for failure in failures:
        print(f"clock report: FAIL {failure}")
    if failures:
        return 1
    print("clock report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
