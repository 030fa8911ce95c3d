#!/usr/bin/env python3
# Four-state reset check

import argparse
import csv
import glob
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_models  # noqa: E402

CORE_CONTROLS = ["hdl_ready", "dsp_valid", "dsp_last", "dsp_error", "ret_ready", "axi_arvalid", "axi_rready",
                 "upl_req_ready", "upl_ack_ready"]
RING_CONTROLS = ["ring_out_valid"]

# Shortest legal reset pulse in each domain
RESET_CYCLES = 2
RING_RESET_CYCLES = 2

# A two-flop synchronizer and the registered reset take three edges, the registers clear on the fourth, and one
# more edge is allowed for outputs taken from them.
SETTLE_CYCLES = 5

# Ports are ready at most 72 clk cycles after rst_n rises, and the run goes well past that
READY_CYCLES = 72
RUN_CYCLES = 200
READY_PORTS = ["hdl_ready", "ret_ready", "upl_req_ready"]
IDLE_LOW = ["dsp_valid", "axi_arvalid"]

SHIFT_PERIOD_NS = 10.0
SHIFT_MARGIN_CYCLES = 8


class CheckError(Exception):
    pass


def parse_fields(words):
    fields = {}
    for word in words:
        name, equals, value = word.partition("=")
        if not equals:
            raise CheckError(f"cannot read '{word}'")
        fields[name] = value.lower()
    return fields


def main():
    parser = argparse.ArgumentParser(description="Resets the design from an unknown state with idle inputs and "
                                                 "checks that no control output stays unknown.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="flat netlist of the design")
    source.add_argument("--rtl", help="design description whose files are simulated instead of a netlist")
    parser.add_argument("--design", default="design.json", help="design description, for the clock periods")
    parser.add_argument("--macro-models", required=True, help="list file of the macro models")
    parser.add_argument("--chains", help="stitch record, whose longest chain sets the shift length")
    parser.add_argument("--harness", required=True, help="harness module four_state_tb")
    parser.add_argument("--work", required=True, help="folder for generated models and the log")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files}, {top} and {work}; plusargs are appended")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds the simulation may take")
    options = parser.parse_args()

    start = time.monotonic()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        # Read the clock periods
        if not Path(options.design).is_file():
            raise CheckError(f"{options.design} is missing")
        design = json.loads(Path(options.design).read_text())
        periods = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
        if "clk" not in periods or "ring_clk" not in periods:
            raise CheckError(f"{options.design} gives no period for clk or ring_clk")
        if not Path(options.harness).is_file():
            raise CheckError(f"{options.harness} is missing")
        macro_models = gate_models.read_list(options.macro_models)

        # Gather the sources and their cell models
        if options.netlist:
            if not Path(options.netlist).is_file():
                raise CheckError(f"{options.netlist} is missing")
            cells = gate_models.netlist_cells(options.netlist)
            scan_flops = sum(count for master, (count, _) in cells.items() if master.startswith("SDF"))
            files = gate_models.write_models(cells, work / "models", macro_models)
            files.append(str(Path(options.netlist).resolve()))
            subject = Path(options.netlist).name
        else:
            rtl = json.loads(Path(options.rtl).read_text())
            sources = [name for pattern in rtl["files"] for name in sorted(glob.glob(pattern))]
            if not sources:
                raise CheckError(f"{options.rtl} names no RTL file")
            kit_files = sorted(gate_models.KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
            if not kit_files:
                raise CheckError(f"no RVT cell models in {gate_models.KIT_MODELS}")
            files = [str(path) for path in kit_files] + macro_models + [str(Path(name).resolve()) for name in sources]
            scan_flops = 0
            subject = f"the RTL of {options.rtl}"
            print(f"four-state: {len(sources)} RTL files, kit cells from {gate_models.KIT_MODELS}")

        # Shift long enough to flush the longest chain
        if options.chains:
            with open(options.chains, newline="") as handle:
                lengths = [int(row["length"]) for row in csv.DictReader(handle)]
            if not lengths:
                raise CheckError(f"{options.chains} lists no chain")
            shift_cycles = max(lengths) + SHIFT_MARGIN_CYCLES
        elif scan_flops:
            raise CheckError(f"{subject} holds {scan_flops} scan flops: give the stitch record with --chains")
        else:
            shift_cycles = SHIFT_MARGIN_CYCLES
    except (CheckError, gate_models.ModelError, KeyError, ValueError, OSError) as error:
        print(f"four-state: {error}")
        print("FAIL  four-state reset: cannot run")
        return 2

    # Simulate
    file_list = work / "files.f"
    file_list.write_text("\n".join(files + [str(Path(options.harness).resolve())]) + "\n")
    command = shlex.split(options.simulator.format(files=file_list, top="four_state_tb", work=work))
    command += [f"+clk_period_ns={periods['clk']}", f"+ring_period_ns={periods['ring_clk']}",
                f"+shift_period_ns={SHIFT_PERIOD_NS}", f"+reset_cycles={RESET_CYCLES}",
                f"+ring_reset_cycles={RING_RESET_CYCLES}", f"+run_cycles={RUN_CYCLES}",
                f"+shift_cycles={shift_cycles}"]
    log_path = work / "four_state.log"
    print(f"four-state: {subject} from an unknown state, rst_n low for {RESET_CYCLES} clk cycles "
          f"({periods['clk']:g} ns), ring_rst_n low for {RING_RESET_CYCLES} ring_clk cycles "
          f"({periods['ring_clk']:g} ns), {RUN_CYCLES} idle cycles, then {shift_cycles} shift cycles; "
          f"log in {log_path}", flush=True)
    simulated = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"four-state: the simulation ran past {options.timeout:g} s")
        print("FAIL  four-state reset: cannot run")
        return 2
    except OSError as error:
        print(f"four-state: {error}")
        print("FAIL  four-state reset: cannot run")
        return 2
    print(f"four-state: simulation took {time.monotonic() - simulated:.1f} s, exit {status}")

    # Read the samples
    core = {}
    ring = {}
    shift = {}
    done = False
    try:
        for line in log_path.read_text(errors="replace").splitlines():
            words = line.split()
            if words == ["FOUR", "DONE"]:
                done = True
            elif words[:1] in (["CORE"], ["RING"], ["SHIFT"]):
                if len(words) < 3 or not words[1].isdigit():
                    raise CheckError(f"cannot read '{line}'")
                table = {"CORE": core, "RING": ring, "SHIFT": shift}[words[0]]
                table[int(words[1])] = parse_fields(words[2:])
    except CheckError as error:
        print(f"four-state: {error}")
        done = False
    wanted_core = RESET_CYCLES + RUN_CYCLES
    complete = (sorted(core) == list(range(1, wanted_core + 1)) and sorted(shift) == list(range(1, shift_cycles + 1))
                and len(ring) > SETTLE_CYCLES
                and all(set(CORE_CONTROLS) <= set(fields) for fields in core.values())
                and all(set(RING_CONTROLS) <= set(fields) for fields in ring.values())
                and all("scan_out" in fields for fields in shift.values()))
    if status != 0 or not done or not complete:
        for line in log_path.read_text(errors="replace").splitlines()[-15:]:
            print(f"    {line}")
        print(f"four-state: the simulation exited {status} with {len(core)} of {wanted_core} core samples, "
              f"{len(ring)} ring samples and {len(shift)} of {shift_cycles} shift samples")
        print("FAIL  four-state reset: cannot run")
        return 2

    failures = []

    # Control outputs known once reset has acted
    for domain, table, controls in (("clk", core, CORE_CONTROLS), ("ring_clk", ring, RING_CONTROLS)):
        cycles = [cycle for cycle in sorted(table) if cycle >= SETTLE_CYCLES]
        for name in controls:
            unknown = [cycle for cycle in cycles if table[cycle][name] not in ("0", "1")]
            first_known = next((cycle for cycle in sorted(table) if all(
                table[later][name] in ("0", "1") for later in sorted(table) if later >= cycle)), None)
            if unknown:
                failures.append(f"{name} is {table[unknown[0]][name]} in {len(unknown)} of {len(cycles)} {domain} "
                                f"cycles from cycle {SETTLE_CYCLES}, first in cycle {unknown[0]}")
                print(f"FAIL  {name:15s} unknown in {len(unknown)} of {len(cycles)} {domain} cycles, "
                      f"first in cycle {unknown[0]}")
            else:
                print(f"pass  {name:15s} known from {domain} cycle {first_known} "
                      f"(checked from {SETTLE_CYCLES} to {cycles[-1]})")

    # Ports ready and idle after the walk
    ready_from = RESET_CYCLES + READY_CYCLES
    for name in READY_PORTS:
        rise = next((cycle for cycle in sorted(core) if cycle > RESET_CYCLES and all(
            core[later][name] == "1" for later in sorted(core) if later >= cycle)), None)
        if rise is None or rise > ready_from:
            failures.append(f"{name} is not held at 1 from cycle {ready_from}, {READY_CYCLES} cycles after rst_n rises")
            print(f"FAIL  {name:15s} not ready {READY_CYCLES} cycles after rst_n rises")
        else:
            print(f"pass  {name:15s} ready {rise - RESET_CYCLES} cycles after rst_n rises")
    for domain, table, names in (("clk", core, IDLE_LOW), ("ring_clk", ring, RING_CONTROLS)):
        for name in names:
            high = [cycle for cycle in sorted(table) if cycle >= SETTLE_CYCLES and table[cycle][name] == "1"]
            if high:
                failures.append(f"{name} rises with no request, in {domain} cycle {high[0]}")
                print(f"FAIL  {name:15s} rises with no request, in {domain} cycle {high[0]}")
            else:
                print(f"pass  {name:15s} stays low with no request")

    # Scan outputs known once the chains are flushed
    flushed = [cycle for cycle in sorted(shift) if cycle > shift_cycles - SHIFT_MARGIN_CYCLES]
    unknown = [cycle for cycle in flushed if any(bit not in "01" for bit in shift[cycle]["scan_out"])]
    note = "" if scan_flops or options.chains else ", tied low before scan insertion"
    if unknown:
        failures.append(f"scan_out is {shift[unknown[0]]['scan_out']} in shift cycle {unknown[0]}")
        print(f"FAIL  {'scan_out':15s} unknown in shift cycle {unknown[0]} after {shift_cycles - SHIFT_MARGIN_CYCLES} "
              f"cycles of flush")
    else:
        print(f"pass  {'scan_out':15s} known in the last {len(flushed)} of {shift_cycles} shift cycles{note}")

    # Data outputs are shown, not judged
    for domain, table in (("clk", core), ("ring_clk", ring)):
        known = next((cycle for cycle in sorted(table) if all(
            table[later].get("data_known") == "1" for later in sorted(table) if later >= cycle)), None)
        state = f"known from {domain} cycle {known}" if known is not None else "unknown at the end of the run"
        print(f"note  data outputs of the {domain} domain are {state} (not judged)")

    # Verdict
    seconds = time.monotonic() - start
    if failures:
        for failure in failures:
            print(f"four-state: {failure}")
        print(f"FAIL  four-state reset: {len(failures)} failures on {subject} ({seconds:.0f} s)")
        return 1
    print(f"PASS  four-state reset: no control output unknown after reset on {subject} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
