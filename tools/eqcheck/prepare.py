#!/usr/bin/env python3
# Equivalence job set-up

import argparse
import re
import string
import sys
from pathlib import Path

# Findings of the reference that let an x of the RTL take any value
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def fail(text):
    print(f"eqcheck set-up: error: {text}", file=sys.stderr)
    sys.exit(1)


def without_outputs(text, top, ports):
    header = re.search(rf"^\s*module\s+{top}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        fail(f"no module {top} with a port list in the netlist")
    names = [name.strip() for name in header[1].split(",")]
    kept = [name for name in names if name.lstrip("\\") not in ports]
    if len(names) - len(kept) != len(ports):
        fail(f"the netlist's {top} lacks some of {' '.join(ports)}")
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?\\?{port}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return f"{text[:header.start(1)]}{', '.join(kept)}{text[header.end(1):body_start]}{body}{text[body_end:]}"


def main():
    parser = argparse.ArgumentParser(description="Copies the netlist without the scan outputs and writes the job.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--reference", required=True, type=Path, help="the reference folder, holding ref.v and ref.findings")
    parser.add_argument("--libraries", required=True, type=Path, help="the list of Liberty files that synthesis read")
    parser.add_argument("--template", required=True, type=Path)
    parser.add_argument("--job", required=True, type=Path)
    parser.add_argument("--top", default="spc")
    parser.add_argument("--drop", default="scan_out", help="comma-separated outputs that the reference lacks")
    options = parser.parse_args()

    # Copy the netlist without the dropped outputs
    ports = [name for name in options.drop.split(",") if name]
    copy = options.reference / "net.v"
    copy.write_text(without_outputs(options.netlist.read_text(), options.top, ports))
    print(f"eqcheck set-up: {options.netlist} copied to {copy} without {' '.join(ports)}")

    # Choose how an x of the reference counts
    kinds = {line.split()[0] for line in (options.reference / "ref.findings").read_text().splitlines() if line.strip()}
    loose = sorted(kinds & LOOSE_FINDINGS)
    golden_x = "dont_care" if loose else "free"
    print(f"eqcheck set-up: golden_x {golden_x}" + (f" (reference findings: {' '.join(loose)})" if loose else ""))

    # Write the job
    libraries = [line for line in options.libraries.read_text().splitlines() if line.strip()]
    if not libraries:
        fail(f"{options.libraries} names no library")
    quoted = "[" + ", ".join(f"'{path}'" for path in libraries) + "]"
    job = string.Template(options.template.read_text()).substitute(liberty_files=quoted, golden_x=golden_x)
    options.job.write_text(job)
    print(f"eqcheck set-up: wrote {options.job} with {len(libraries)} libraries")


if __name__ == "__main__":
    main()
