#!/usr/bin/env python3
"""Outcome of the stray-beat cases in testbench run logs"""

import argparse
import re
import sys
from pathlib import Path

CASES = range(1, 8)
FAILURE = re.compile(r"^BENCH FAIL at [0-9.]+ ns: stray beat case (\d): (.*)$")
PASSED = re.compile(r"stray beat case (\d) passed$")
STARTED = re.compile(r"\] stray beat case (\d): ")


def read_folder(folder):
    """Case lines of every run log in one simulator's folder"""
    runs = {}
    for path in sorted(folder.glob("*.log")):
        lines = path.read_text(errors="replace").splitlines()
        own = [line for line in lines if not line.startswith("- ")]
        runs[path.stem] = {
            "verdict": own[-1] if own else "(empty log)",
            "started": {int(m.group(1)) for m in map(STARTED.search, lines) if m},
            "passed": {int(m.group(1)) for m in map(PASSED.search, lines) if m},
            "failures": [(int(m.group(1)), m.group(0)) for m in map(FAILURE.match, lines) if m],
        }
    return runs


def case_outcome(runs, number):
    """Failed, passed or not reached, with the first failing line and its run"""
    for name, run in runs.items():
        for case, line in run["failures"]:
            if case == number:
                return "failed", f"{name}: {line}"
    for name, run in runs.items():
        if number in run["passed"]:
            return "passed", name
    for name, run in runs.items():
        if number in run["started"]:
            return "not finished", name
    return "not reached", ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", nargs="+", required=True, help="one folder of run logs for each simulator")
    parser.add_argument("--fail", nargs="*", type=int, default=[], help="cases that must fail in every folder")
    parser.add_argument("--pass", dest="must_pass", nargs="*", type=int, default=[],
                        help="cases that must pass in every folder")
    args = parser.parse_args()

    misses = []
    for name in args.logs:
        folder = Path(name)
        runs = read_folder(folder) if folder.is_dir() else {}
        print(f"{folder}: {len(runs)} run logs")
        if not runs:
            misses.append(f"{folder}: no run logs")
            continue

        # Last line of every run
        for run_name, run in runs.items():
            print(f"  run {run_name}: {run['verdict']}")

        # Each case, against its expectation
        for number in CASES:
            outcome, where = case_outcome(runs, number)
            expected = "fail" if number in args.fail else "pass" if number in args.must_pass else "any"
            print(f"  case {number}: {outcome}, expected {expected}" + (f" ({where})" if where else ""))
            if expected == "fail" and outcome != "failed":
                misses.append(f"{folder}: case {number} {outcome}, expected to fail")
            if expected == "pass" and outcome != "passed":
                misses.append(f"{folder}: case {number} {outcome}, expected to pass")

    for miss in misses:
        print(f"MISS {miss}")
    print("stray-beat cases: " + ("as expected" if not misses else f"{len(misses)} expectations not met"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
