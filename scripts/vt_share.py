#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 28.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")

# Physical cells carry no logic, so they are counted apart
PHYSICAL = [("tap", re.compile(r"^TAPCELL\w*_ASAP7_75t_")), ("fill", re.compile(r"^FILLER\w*_ASAP7_75t_")),
            ("decap", re.compile(r"^DECAP\w*_ASAP7_75t_"))]

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\(\*.*?\*\)|;|[^;\\/(]+|[/(]", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "timescale", "`timescale"}


class CheckError(Exception):
    pass


def verilog_instances(path):
    """Master of every instance in a flat Verilog netlist. Every statement must be a declaration, an
    assignment or an instance."""
    text = Path(path).read_text(errors="replace")
    statements = []
    current = []
    for token in TOKEN.findall(text):
        if token.startswith(("//", "/*", "(*")):
            continue
        if token == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(token)
    tail = "".join(current).strip()
    if tail != "endmodule":
        raise CheckError(f"{path} does not end with endmodule: '{tail[:60]}'")

    masters = []
    modules = 0
    for statement in statements:
        words = statement.split()
        while words[:1] == ["endmodule"]:
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            modules += 1
        elif words[0] in DECLARATIONS or words[0].startswith("`"):
            continue
        elif len(words) >= 2 and re.match(r"^[A-Za-z_][\w$]*$", words[0]) and \
                re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*\(", " ".join(words[1:])):
            masters.append(words[0])
        else:
            raise CheckError(f"{path}: cannot read the statement '{' '.join(words)[:80]}'")
    if modules != 1:
        raise CheckError(f"{path} holds {modules} modules, not one flat module")
    return masters


def def_instances(path):
    """Master of every component in a DEF, checked against the section's count."""
    text = Path(path).read_text(errors="replace")
    found = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not found:
        raise CheckError(f"{path} has no COMPONENTS section")
    masters = []
    for statement in found.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: cannot read the component '{' '.join(words)[:80]}'")
        masters.append(words[2])
    if len(masters) != int(found.group(1)):
        raise CheckError(f"{path} declares {found.group(1)} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Counts the SLVT share of the standard-cell instances.")
    parser.add_argument("layout", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--design", default="design.json", help="design description, for the macro names")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT, help="highest SLVT share allowed")
    options = parser.parse_args()

    try:
        if not Path(options.layout).is_file():
            raise CheckError(f"{options.layout} is missing")
        macros = set(json.loads(Path(options.design).read_text())["macros"] or [])
        print(f"vt: reading {options.layout}", flush=True)
        if options.layout.endswith(".def"):
            masters = def_instances(options.layout)
        else:
            masters = verilog_instances(options.layout)
        if not masters:
            raise CheckError(f"{options.layout} holds no instance")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"vt: {error}")
        print("FAIL  SLVT share: cannot run")
        return 2

    # Sort every instance
    flavours = Counter()
    excluded = Counter()
    unknown = Counter()
    for master in masters:
        kind = next((name for name, pattern in PHYSICAL if pattern.match(master)), None)
        if master in macros:
            excluded["macro"] += 1
        elif kind:
            excluded[kind] += 1
        elif CELL_NAME.match(master):
            flavours[FLAVOURS[CELL_NAME.match(master).group(1)]] += 1
        else:
            unknown[master] += 1
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"vt: {sum(unknown.values())} instances of cells that are neither kit cells nor listed macros: {names}")
        print("FAIL  SLVT share: cannot run")
        return 2

    # Report the shares
    cells = sum(flavours.values())
    print(f"vt: {len(masters)} instances; excluded: " +
          ", ".join(f"{excluded[kind]} {kind}" for kind in ("macro", "tap", "fill", "decap")))
    for flavour in ("RVT", "LVT", "SLVT"):
        print(f"vt: {flavour:4s} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / cells:5.1f}%")
    share = 100.0 * flavours["SLVT"] / cells
    verdict = "PASS" if share <= options.limit_pct else "FAIL"
    print(f"{verdict}  SLVT share: {share:.1f}% of {cells} standard cells, limit {options.limit_pct:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
