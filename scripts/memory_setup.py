#!/usr/bin/env python3
# Memory set-up

import argparse
import gzip
import json
import os
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# The three shapes of the memory plan; any other shape then fails at link.
SHAPES = ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x28"]
WITHDRAWN = ["fakeram7_256x256"]
WRAPPER_CELLS = ["ICGx1_ASAP7_75t_R"]
ROLES = {"slow": "SS", "typical": "TT", "fast": "FF"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def fail(text):
    print(f"memory set-up: error: {text}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def macro_lef(platform, shape):
    path = platform / "lef" / f"{shape}.lef"
    if not path.is_file():
        fail(f"{shape}: no LEF at {path}")
    if not re.search(rf"^\s*MACRO\s+{shape}\s*$", read_text(path), re.M):
        fail(f"{shape}: {path} does not define MACRO {shape}")
    return path


def macro_lib(platform, shape):
    path = platform / "lib" / "NLDM" / f"{shape}.lib"
    if not path.is_file():
        fail(f"{shape}: no Liberty at {path}")
    if not re.search(rf"\bcell\s*\(\s*\"?{shape}\"?\s*\)", read_text(path)):
        fail(f"{shape}: {path} does not define cell {shape}")
    return path


def has_body(path, module):
    code = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    found = re.search(rf"(\(\*[^*]*blackbox[^*]*\*\)\s*)?\bmodule\s+{module}\b(.*?)\bendmodule\b", code, re.S)
    return bool(found) and not found[1] and re.search(r"\b(always\w*|assign)\b", found[2]) is not None


def macro_model(platform, models, shape):
    # Take the project's model first, because the kit's fakeram models OR each write into the old word.
    candidates = [models / f"{shape}.sv", models / f"{shape}.v",
                  platform / "verilog" / f"{shape}.sv", platform / "verilog" / f"{shape}.v"]
    for path in candidates:
        if path.is_file() and has_body(path, shape):
            return path
    fail(f"{shape}: no behavioural model in {models} or the kit (the kit ships an empty stub for some shapes)")


def cell_libs(platform, cell):
    match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL|SRAM)", cell)
    if not match:
        fail(f"{cell}: not an ASAP7 cell name")
    flavour = FLAVOURS[match[1]]
    found = {}
    for role, corner in ROLES.items():
        for path in sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{flavour}_{corner}_nldm_*.lib*")):
            if re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)", read_text(path)):
                found[role] = path
                break
        else:
            fail(f"{cell}: no {corner} Liberty of {flavour} defines it")
    return found


def write_list(folder, name, paths):
    (folder / name).write_text("".join(f"{path}\n" for path in paths))
    print(f"memory set-up: wrote {folder / name} ({len(paths)} files)")


def main():
    parser = argparse.ArgumentParser(description="Writes the macro LEF, Liberty and model lists without the withdrawn shape.")
    parser.add_argument("--out", required=True, type=Path, help="folder for the lists")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--models", type=Path, default=PROJECT / "tb" / "models")
    parser.add_argument("--shapes", default=",".join(SHAPES), help="comma-separated macro shapes")
    parser.add_argument("--withdrawn", default=",".join(WITHDRAWN), help="comma-separated shapes that no build may use")
    options = parser.parse_args()

    shapes = [name for name in options.shapes.split(",") if name]
    withdrawn = [name for name in options.withdrawn.split(",") if name]
    print(f"memory set-up: platform {options.platform}")
    print(f"memory set-up: shapes {' '.join(shapes)}; withdrawn {' '.join(withdrawn) or 'none'}")

    # Refuse a withdrawn shape outright
    if refused := sorted(set(shapes) & set(withdrawn)):
        fail(f"withdrawn shape asked for: {' '.join(refused)}")

    # Gather the macro views
    setup = {"platform": str(options.platform), "withdrawn": withdrawn, "macros": {}, "cells": {}}
    for shape in shapes:
        lib = macro_lib(options.platform, shape)
        setup["macros"][shape] = {
            "lef": str(macro_lef(options.platform, shape)),
            "lib": {role: str(lib) for role in ROLES},
            "typical_only": True,
            "model": str(macro_model(options.platform, options.models, shape)),
        }
        print(f"memory set-up: {shape}: LEF, typical Liberty for every role, model {setup['macros'][shape]['model']}")

    # Find the wrapper cells' Liberty
    for cell in WRAPPER_CELLS:
        setup["cells"][cell] = {role: str(path) for role, path in cell_libs(options.platform, cell).items()}
        print(f"memory set-up: {cell}: {', '.join(Path(path).name for path in setup['cells'][cell].values())}")

    # Write the lists
    options.out.mkdir(parents=True, exist_ok=True)
    for stale in [*options.out.glob("*.list"), options.out / "setup.json"]:
        stale.unlink(missing_ok=True)
    macros = setup["macros"].values()
    write_list(options.out, "macro_lef.list", [entry["lef"] for entry in macros])
    write_list(options.out, "macro_model.list", [entry["model"] for entry in macros])
    for role in ROLES:
        write_list(options.out, f"macro_lib_{role}.list", [entry["lib"][role] for entry in macros])
        write_list(options.out, f"cell_lib_{role}.list", list(dict.fromkeys(libs[role] for libs in setup["cells"].values())))

    # Write the make include for the flow
    lines = [f"MEMORY_LEF = {' '.join(entry['lef'] for entry in macros)}",
             f"MEMORY_MODEL = {' '.join(entry['model'] for entry in macros)}"]
    lines += [f"MEMORY_LIB_{role.upper()} = {' '.join(entry['lib'][role] for entry in macros)}" for role in ROLES]
    lines += [f"MEMORY_SHAPES = {' '.join(shapes)}"]
    (options.out / "memory.mk").write_text("\n".join(lines) + "\n")

    # Write the record last, since make takes it as the sign of a finished set-up
    (options.out / "setup.json").write_text(json.dumps(setup, indent=2) + "\n")
    print(f"memory set-up: done, {len(shapes)} shapes in {options.out}")


if __name__ == "__main__":
    main()
