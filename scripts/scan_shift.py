#!/usr/bin/env python3
# Scan shift simulation

import argparse
import csv
import random
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_models  # noqa: E402

CHAINS = 16
RING_CHAIN = 15
SHIFT_PERIOD_NS = 10.0
ALTERNATING_BITS = 32
WALK_BITS = 16
RANDOM_BITS = 64
MARGIN_CYCLES = 64


class CheckError(Exception):
    pass


def read_chains(path):
    """Chain number, clock and length of every chain in the stitch record."""
    if not Path(path).is_file():
        raise CheckError(f"stitch record {path} is missing")
    chains = {}
    with open(path, newline="") as handle:
        for line, row in enumerate(csv.DictReader(handle), start=2):
            try:
                chain = int(row["chain"])
                length = int(row["length"])
                clock = row["clock"].strip()
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path}:{line}: cannot read {row}")
            if chain in chains or not 0 <= chain < CHAINS or length < 1:
                raise CheckError(f"{path}:{line}: chain {chain} of length {length} is repeated or out of range")
            chains[chain] = (clock, length)
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def chain_pattern(chain, cycles):
    """Alternating bits, a walking one and a walking zero placed by chain number, then bits drawn per chain."""
    bits = [cycle % 2 for cycle in range(ALTERNATING_BITS)]
    bits += [1 if cycle == chain else 0 for cycle in range(WALK_BITS)]
    bits += [0 if cycle == chain else 1 for cycle in range(WALK_BITS)]
    draw = random.Random(0x5CA0 + chain)
    bits += [draw.randint(0, 1) for _ in range(cycles - len(bits))]
    return bits


def measure(sent, seen, least_bits):
    """Chain lengths at which the output repeats the input, with the inversion that each length implies, and
    those at which it repeats it with the opposite inversion."""
    lengths = []
    opposite = []
    cycles = len(sent)
    for lag in range(cycles - least_bits + 1):
        length = lag + 1
        for flip, found in ((length % 2, lengths), (1 - length % 2, opposite)):
            wanted = "01" if flip == 0 else "10"
            if all(seen[cycle + lag] == wanted[sent[cycle]] for cycle in range(cycles - lag)):
                found.append(length)
    return lengths, opposite


def first_misses(sent, seen, length, count=3):
    """Cycles at which the output differs from the input sent length - 1 cycles before."""
    wanted = "01" if length % 2 == 0 else "10"
    misses = []
    for cycle in range(len(sent) - length + 1):
        got = seen[cycle + length - 1]
        if got != wanted[sent[cycle]]:
            misses.append(f"cycle {cycle + length - 1} gave {got} for {wanted[sent[cycle]]}")
    return len(misses), misses[:count]


def main():
    parser = argparse.ArgumentParser(description="Shifts known patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="flat netlist with the chains stitched")
    parser.add_argument("--chains", required=True, help="stitch record: chain, clock, length, first, last")
    parser.add_argument("--macro-models", required=True, help="list file of the macro models")
    parser.add_argument("--harness", required=True, help="harness module scan_shift_tb")
    parser.add_argument("--work", required=True, help="folder for the generated models, patterns and log")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files}, {top} and {work}; plusargs are appended")
    parser.add_argument("--period-ns", type=float, default=SHIFT_PERIOD_NS, help="shift period of both clocks")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds the simulation may take")
    options = parser.parse_args()

    start = time.monotonic()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read the chains and the netlist's cells
    try:
        chains = read_chains(options.chains)
        print(f"scan: {options.chains} lists {CHAINS} chains of {min(l for _, l in chains.values())} to "
              f"{max(l for _, l in chains.values())} flops")
        for required in (options.netlist, options.harness):
            if not Path(required).is_file():
                raise CheckError(f"{required} is missing")
        cells = gate_models.netlist_cells(options.netlist)
        files = gate_models.write_models(cells, work / "models", gate_models.read_list(options.macro_models))
    except (CheckError, gate_models.ModelError) as error:
        print(f"scan: {error}")
        print("FAIL  scan shift: cannot run")
        return 2

    # Write the patterns, one line a cycle, scan_in[15] first
    longest = max(length for _, length in chains.values())
    least_bits = ALTERNATING_BITS + 2 * WALK_BITS + RANDOM_BITS
    cycles = longest + least_bits + MARGIN_CYCLES
    patterns = {chain: chain_pattern(chain, cycles) for chain in range(CHAINS)}
    pattern_file = work / "scan_in.txt"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    print(f"scan: {cycles} shift cycles at {options.period_ns:g} ns on clk and ring_clk, scan_en high, "
          f"patterns in {pattern_file}")

    # Simulate
    file_list = work / "files.f"
    file_list.write_text("\n".join(files + [str(Path(options.netlist).resolve()), str(Path(options.harness).resolve())])
                         + "\n")
    command = shlex.split(options.simulator.format(files=file_list, top="scan_shift_tb", work=work))
    command += [f"+pattern={pattern_file}", f"+cycles={cycles}", f"+period_ns={options.period_ns}"]
    log_path = work / "shift.log"
    print(f"scan: simulating {Path(options.netlist).name}, log in {log_path}", flush=True)
    simulated = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"scan: the simulation ran past {options.timeout:g} s")
        print("FAIL  scan shift: cannot run")
        return 2
    except OSError as error:
        print(f"scan: {error}")
        print("FAIL  scan shift: cannot run")
        return 2
    print(f"scan: simulation took {time.monotonic() - simulated:.1f} s, exit {status}")

    # Read one output line a cycle
    seen = [None] * cycles
    done = False
    for line in log_path.read_text(errors="replace").splitlines():
        words = line.split()
        if words[:2] == ["SHIFT", "DONE"]:
            done = len(words) == 3 and words[2] == str(cycles)
        elif words[:1] == ["SHIFT"] and len(words) == 3 and words[1].isdigit() and int(words[1]) < cycles \
                and len(words[2]) == CHAINS:
            seen[int(words[1])] = words[2].lower()
        elif words[:1] == ["SHIFT"]:
            print(f"scan: cannot read '{line}'")
            done = False
            break
    if status != 0 or not done or None in seen:
        for line in log_path.read_text(errors="replace").splitlines()[-15:]:
            print(f"    {line}")
        print(f"scan: the simulation exited {status} with {sum(v is not None for v in seen)} of {cycles} cycles read")
        print("FAIL  scan shift: cannot run")
        return 2

    # Measure each chain
    failures = []
    print("chain  clock     listed  measured  inverts  result")
    for chain in range(CHAINS):
        clock, listed = chains[chain]
        wanted_clock = "ring_clk" if chain == RING_CHAIN else "clk"
        sent = patterns[chain]
        column = CHAINS - 1 - chain
        seen_chain = [word[column] for word in seen]
        lengths, opposite = measure(sent, seen_chain, least_bits)
        if clock != wanted_clock:
            result = f"listed on {clock}, not {wanted_clock}"
        elif lengths == [listed]:
            result = "pass"
        elif len(lengths) == 1:
            result = f"length {lengths[0]}, not {listed}"
        elif len(lengths) > 1:
            result = f"the pattern fits lengths {lengths}"
        elif opposite:
            result = f"length {opposite[0]} with the opposite inversion"
        else:
            misses, examples = first_misses(sent, seen_chain, listed)
            unknown = sum(1 for value in seen_chain[listed - 1:] if value not in "01")
            result = f"broken: {misses} of {cycles - listed + 1} bits wrong, {unknown} unknown; " + "; ".join(examples)
        measured = str(lengths[0]) if len(lengths) == 1 else (f"{opposite[0]}?" if opposite and not lengths else "-")
        inverts = "yes" if listed % 2 else "no"
        print(f"{chain:5d}  {clock:8s}  {listed:6d}  {measured:>8s}  {inverts:>7s}  {result}")
        if result != "pass":
            failures.append(f"chain {chain}: {result}")

    # Verdict
    seconds = time.monotonic() - start
    if failures:
        for failure in failures:
            print(f"scan: {failure}")
        print(f"FAIL  scan shift: {len(failures)} of {CHAINS} chains fail ({seconds:.0f} s)")
        return 1
    print(f"PASS  scan shift: {CHAINS} chains shift {cycles} cycles at their listed lengths ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
