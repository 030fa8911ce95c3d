#!/usr/bin/env python3
"""Constraint and supply faults in layout stage logs"""

import argparse
import re
import sys
from pathlib import Path

# Timer warnings of a constraint that names nothing or does nothing
UNMATCHED = re.compile(r"\[(WARNING|ERROR) STA-\d+\].*(not found|does nothing|matches nothing|matched nothing)")

# Constraint gaps as check_setup prints them
GAP = re.compile(r"^Warning: There (is|are) (\d+) (.*)")

# Supply faults of the grid checks
SUPPLY = re.compile(r"\[(WARNING|ERROR) (PDN|PSM)-\d+\].*(unconnected|not connected|disconnected|floating)", re.IGNORECASE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", nargs="+", required=True, help="stage logs to search for constraint and supply faults")
    parser.add_argument("--constraints", required=True, help="check_setup -verbose report of the placed design")
    args = parser.parse_args()

    faults = []

    # Search every stage log
    for name in args.logs:
        path = Path(name)
        if not path.is_file():
            faults.append(f"{name}: missing log")
            continue
        print(f"check_flow_logs: reading {name}", flush=True)
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            if UNMATCHED.search(line):
                faults.append(f"{name}:{number}: constraint matches nothing: {line.strip()}")
            if SUPPLY.search(line):
                faults.append(f"{name}:{number}: supply fault: {line.strip()}")

    # Read the constraint report, which must exist even when clean
    report = Path(args.constraints)
    if not report.is_file():
        faults.append(f"{args.constraints}: missing check_setup report")
    else:
        print(f"check_flow_logs: reading {args.constraints}", flush=True)
        lines = report.read_text(errors="replace").splitlines()
        for number, line in enumerate(lines, 1):
            match = GAP.match(line)
            if match:
                listed = []
                for following in lines[number:]:
                    if not following.startswith("  "):
                        break
                    listed.append(following.strip())
                faults.append(f"{args.constraints}:{number}: {match.group(2)} {match.group(3)} {', '.join(listed[:8])}")
            elif line.strip() and not line.startswith("  "):
                faults.append(f"{args.constraints}:{number}: unparsed line: {line.strip()}")

    for fault in faults:
        print(f"  FAIL {fault}")
    print(f"check_flow_logs: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
