#!/usr/bin/env python3
"""Continuous-integration checks"""

import argparse
import subprocess
import sys
import threading
import time
from pathlib import Path

# Each check: name, command, checks it waits for
CHECKS = [
    ("signoff-function", "signoff run signoff/spc.toml --only lock,design,bench,coverage,mutants -j 6 --out {build}/signoff/function", []),
    ("withdrawn-macro", "make BUILD={build} test-withdrawn", []),
    ("synthesis", "make BUILD={build} synth", []),
    ("four-state", "make BUILD={build} check-x", ["synthesis"]),
    ("placement", "make BUILD={build} place", ["synthesis"]),
    ("flow-logs", "make BUILD={build} check-flow", ["placement"]),
    ("floorplan-targets", "make BUILD={build} check-floorplan", ["placement"]),
    ("floorplan-cases", "make BUILD={build} test-check-floorplan", ["placement"]),
    ("scan-shift", "make BUILD={build} check-scan", ["placement"]),
    ("slvt-share", "make BUILD={build} check-vt", ["placement"]),
    ("equivalence", "make BUILD={build} equivalence-placed", ["placement"]),
    ("signoff-early", "make BUILD={build} signoff-early", ["placement"]),
    ("trial-top", "make BUILD={build} trial-top TRIAL_VIEWS=handoff", []),
    ("trial-top-cases", "make BUILD={build} test-trial-top TRIAL_VIEWS=handoff", ["trial-top"]),
    ("stray-beat-strength", "make BUILD={build} stray-beat-base stray-beat-wrong", []),
    ("gating-mutants", "make BUILD={build} gating-mutants", []),
    ("upload-cases", "make BUILD={build} upload-cases", []),
    ("upload-cases-mutant", "make BUILD={build} upload-cases-mutant", []),
    ("power-split-case", "make BUILD={build} test-power-split", []),
    ("footprint", "make BUILD={build} check-footprint test-check-footprint", []),
    ("sq-placement", "make BUILD={build} sq-place", ["synthesis"]),
    ("sq-floorplan-targets", "make BUILD={build} sq-check-floorplan", ["sq-placement"]),
    ("sq-outline-case", "make BUILD={build} test-check-outline", ["synthesis"]),
    ("sq-trial-top", "make BUILD={build} sq-trial-top TRIAL_VIEWS=handoff/sq", []),
    ("sq-footprint", "make BUILD={build} check-footprint FOOTPRINT_REFERENCE=tests/cases/footprint/spc_sq_1_5 "
                     "FOOTPRINT_VIEWS=handoff/sq", []),
]


def run_check(name, command, log_dir, results, lock):
    log_path = log_dir / f"{name}.log"
    start = time.time()
    with lock:
        print(f"[ci] start {name}: {command}", flush=True)
    with open(log_path, "w") as log:
        process = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    passed = process.returncode == 0
    with lock:
        results[name] = passed
        state = "pass" if passed else f"FAIL (exit {process.returncode})"
        print(f"[ci] {name}: {state} after {elapsed:.0f} s, log {log_path}", flush=True)
        if not passed:
            tail = log_path.read_text(errors="replace").splitlines()[-40:]
            for line in tail:
                print(f"    {line}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--only", nargs="*", help="names of checks to run")
    args = parser.parse_args()

    log_dir = Path(args.build) / "ci"
    log_dir.mkdir(parents=True, exist_ok=True)
    selected = [c for c in CHECKS if not args.only or c[0] in args.only]
    results = {}
    lock = threading.Lock()
    threads = {}

    # Start each check once the checks it waits for have passed
    pending = list(selected)
    while pending or any(t.is_alive() for t in threads.values()):
        for check in list(pending):
            name, command, needs = check
            needed = [n for n in needs if any(c[0] == n for c in selected)]
            if any(n in results and not results[n] for n in needed):
                with lock:
                    results[name] = False
                    print(f"[ci] {name}: FAIL (not run, a check it needs failed)", flush=True)
                pending.remove(check)
            elif all(n in results for n in needed):
                thread = threading.Thread(target=run_check, args=(name, command.format(build=args.build), log_dir, results, lock))
                threads[name] = thread
                thread.start()
                pending.remove(check)
        time.sleep(1)

    passed = sum(1 for v in results.values() if v)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
