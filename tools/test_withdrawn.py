#!/usr/bin/env python3
# Withdrawn macro build test

import argparse
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CASE = PROJECT / "tests" / "cases" / "withdrawn_macro"
SHAPE = "fakeram7_256x256"

# gatesyn's message for an instance whose module no source or library defines
UNKNOWN_MODULE = re.compile(rf"^ERROR: \[SV-001\] \S*withdrawn_macro\.sv:\d+: there is no module, interface, program or primitive '{SHAPE}'$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Synthesizes a store on the withdrawn shape and expects a link failure.")
    parser.add_argument("--memory", required=True, type=Path, help="the memory set-up folder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", default="4")
    options = parser.parse_args()

    # Check that the case still instantiates the shape
    source = CASE / "withdrawn_macro.sv"
    if not re.search(rf"^\s*{SHAPE}\s+u_macro\b", source.read_text(), re.M):
        print(f"test-withdrawn: FAIL: {source} no longer instantiates {SHAPE}")
        return 1

    # Run the project's synthesis script on it
    options.out.mkdir(parents=True, exist_ok=True)
    files = options.out / "rtl.f"
    files.write_text(f"{source}\n")
    netlist = options.out / "withdrawn_macro.v"
    netlist.unlink(missing_ok=True)
    command = ["gatesyn", str(PROJECT / "tools" / "synth.tcl"), "top=withdrawn_macro", f"files={files}",
               f"sdc={CASE / 'withdrawn_macro.sdc'}", f"memory={options.memory}", f"out={options.out}",
               f"threads={options.threads}"]
    print(f"test-withdrawn: synthesizing {source.name} with the memory set-up in {options.memory}")
    result = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (options.out / "synth.log").write_text(log)
    print(f"test-withdrawn: synthesis exited with {result.returncode}, log in {options.out / 'synth.log'}")

    # Judge the outcome
    if result.returncode == 0 or netlist.exists():
        print(f"test-withdrawn: FAIL: synthesis linked {SHAPE}; the memory set-up still offers the withdrawn shape")
        return 1
    if "synth: 1 source files" not in log:
        print("test-withdrawn: FAIL: synthesis stopped before it read the RTL, so the link was never tried")
        print(log[-2000:])
        return 1
    found = UNKNOWN_MODULE.search(log)
    if not found:
        print(f"test-withdrawn: FAIL: synthesis failed, but not because {SHAPE} is unknown")
        print(log[-2000:])
        return 1
    print(f"test-withdrawn: {found[0]}")
    print(f"test-withdrawn: PASS: a build that instantiates {SHAPE} fails at link")
    return 0


if __name__ == "__main__":
    sys.exit(main())
