#!/usr/bin/env python3
# Mutant miter proof

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode


def fail(message):
    print(f"mutant-miter: UNDECIDED, {message}")
    sys.exit(2)


def module_outputs(path, module):
    """Output port names of one module in an RTLIL file"""
    outputs = set()
    inside = False
    for line in open(path):
        if line.startswith("module "):
            inside = line.split()[1] == "\\" + module
        elif inside and line.strip().startswith("wire") and " output " in line:
            outputs.add(line.split()[-1].lstrip("\\"))
    return outputs


def cut_cells(text, cut_types, cut_outputs):
    """Replace every cell of a cut type by ports: its inputs leave the module, its outputs enter it"""
    lines = text.split("\n")
    result = []
    ports = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"\s*cell \\(\S+) (\S+)$", line)
        if match and match.group(1) in cut_types:
            kind = match.group(1)
            name = match.group(2).lstrip("\\").replace("$", "_")
            while result and result[-1].strip().startswith("attribute"):
                result.pop()
            index += 1
            while lines[index].strip() != "end":
                pin = re.match(r"\s*connect \\(\S+) (.+)$", lines[index])
                if pin:
                    ports.append((f"cut.{name}.{pin.group(1)}", pin.group(1) in cut_outputs[kind], pin.group(2)))
                index += 1
            index += 1
            continue
        result.append(line)
        index += 1
    return "\n".join(result), ports


def add_ports(text, module, ports):
    """Declare the cut pins as ports of the module and connect them"""
    lines = text.split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith(f"module \\{module}"))
    end = next(i for i in range(start, len(lines)) if lines[i] == "end")
    numbers = [int(m.group(1)) for line in lines[start:end]
               for m in [re.search(r" (?:input|output|inout) (\d+) ", line)] if m]
    number = max(numbers, default=0)
    widths = {}
    for line in lines[start:end]:
        match = re.match(r"\s*wire (?:width (\d+) )?.*?(\S+)$", line)
        if match:
            widths[match.group(2)] = int(match.group(1) or 1)
    declarations = []
    connections = []
    for name, is_output, signal in ports:
        width = signal_width(signal, widths)
        number += 1
        direction = "input" if is_output else "output"
        declarations.append(f"  wire width {width} {direction} {number} \\{name}")
        if is_output:
            connections.append(f"  connect {signal} \\{name}")
        else:
            connections.append(f"  connect \\{name} {signal}")
    return "\n".join(lines[:start + 1] + declarations + lines[start + 1:end] + connections + lines[end:])


def signal_width(signal, widths):
    """Width of an RTLIL signal: a wire, a slice, a constant or a concatenation"""
    signal = signal.strip()
    if signal.startswith("{"):
        return sum(signal_width(part, widths) for part in split_concat(signal[1:-1]))
    match = re.match(r"(\d+)'", signal)
    if match:
        return int(match.group(1))
    match = re.match(r"(\S+) \[(\d+):(\d+)\]$", signal)
    if match:
        return int(match.group(2)) - int(match.group(3)) + 1
    if re.match(r"\S+ \[\d+\]$", signal):
        return 1
    return widths[signal]


def split_concat(body):
    parts = []
    tokens = body.split()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if index + 1 < len(tokens) and tokens[index + 1].startswith("["):
            token += " " + tokens[index + 1]
            index += 1
        parts.append(token)
        index += 1
    return parts


def equal_start(text, correspondence=None):
    """Start every register pair of the miter in one state, arbitrary but the same in both copies.
    With a correspondence, also assert that every pair not excluded stays equal while the checks run."""
    lines = text.split("\n")
    flops = {}
    current = None
    for line in lines:
        match = re.match(r"\s*cell \$(?:dff|sdff|sdffe|dffe|sdffce|ff) (\S+)$", line)
        if match:
            current = match.group(1)
            continue
        if current and line.strip().startswith("connect \\Q "):
            # Memory words take a serial number of their own run, so pair them by the word's name
            key = re.sub(r"(\$memory\\.*)\$\d+$", r"\1", current)
            flops[key] = line.strip()[len("connect \\Q "):]
        if line.strip() == "end":
            current = None
    pairs = []
    unpaired = []
    for name, q in flops.items():
        if name.startswith("$flatten\\gold."):
            partner = "$flatten\\gate." + name[len("$flatten\\gold."):]
            if partner in flops:
                pairs.append((q, flops[partner], name[len("$flatten\\gold."):]))
            else:
                unpaired.append(name)
        elif name.startswith("$flatten\\gate.") and "$flatten\\gold." + name[len("$flatten\\gate."):] not in flops:
            unpaired.append(name)
    end = max(i for i, line in enumerate(lines) if line == "end")
    widths = {}
    for line in lines:
        match = re.match(r"\s*wire (?:width (\d+) )?.*?(\S+)$", line)
        if match:
            widths[match.group(2)] = int(match.group(1) or 1)
    cells = ["  wire $start_init", "  cell $initstate $start_initstate", "    connect \\Y $start_init", "  end"]
    checked = 0
    if correspondence is not None:
        numbers = [int(m.group(1)) for line in lines for m in [re.search(r" (?:input|output) (\d+) ", line)] if m]
        cells.append(f"  wire input {max(numbers) + 1} \\check_enable")
    for number, (gold, gate, name) in enumerate(pairs):
        width = signal_width(gold, widths)
        cells += [
            f"  wire $start_eq{number}",
            f"  cell $eq $start_eqcell{number}",
            "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {width}", f"    parameter \\B_WIDTH {width}", "    parameter \\Y_WIDTH 1",
            f"    connect \\A {gold}", f"    connect \\B {gate}", f"    connect \\Y $start_eq{number}", "  end",
            f"  cell $assume $start_assume{number}",
            f"    connect \\A $start_eq{number}", "    connect \\EN $start_init", "  end",
        ]
        if correspondence is not None and not any(re.search(p, name) for p in correspondence.get("exclude", [])):
            checked += 1
            cells += [f"  cell $assert $pair_assert{number}",
                      f"    connect \\A $start_eq{number}", "    connect \\EN \\check_enable", "  end"]
    return "\n".join(lines[:end] + cells + lines[end:]), len(pairs), unpaired, checked


def add_probes(text, probes):
    """Bring internal signals of both copies out of the miter for the invariants, outside its comparison"""
    lines = text.split("\n")
    widths = {}
    for line in lines:
        match = re.match(r"\s*wire (?:width (\d+) )?.*?(\S+)$", line)
        if match:
            widths[match.group(2)] = int(match.group(1) or 1)
    numbers = [int(m.group(1)) for line in lines for m in [re.search(r" (?:input|output) (\d+) ", line)] if m]
    number = max(numbers)
    end = max(i for i, line in enumerate(lines) if line == "end")
    added = []
    for probe in probes:
        for copy in ("gold", "gate"):
            wire = f"\\{copy}.{probe}"
            if wire not in widths:
                fail(f"no signal {probe} in the {copy} copy")
            number += 1
            local = f"probe_{copy}_" + re.sub(r"\W", "_", probe)
            added += [f"  wire width {widths[wire]} output {number} \\{local}", f"  connect \\{local} {wire}"]
    return "\n".join(lines[:end] + added + lines[end:])


def miter_ports(path):
    ports = []
    for line in open(path):
        match = re.match(r"\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$", line)
        if match:
            ports.append((match.group(3), match.group(2), int(match.group(1) or 1)))
    return ports


def port_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def wrapper(ports, scope):
    """Formal top: clocks, reset sequence, input timing, constants, AXI bursts and the miter's assertion"""
    clocks = scope["clocks"]
    resets = scope["resets"]
    constants = scope.get("constants", {})
    static = scope.get("static", [])
    ring_inputs = scope.get("ring_inputs", [])
    inputs = [(name[3:] if name.startswith("in_") else name, width) for name, direction, width in ports
              if direction == "input"]
    lines = ["module formal_top;", "  (* gclk *) reg gclk;", ""]

    # Generate the core clock, and let the ring clock run free
    lines += ["  reg clk = 1'b0;", "  always @(posedge gclk) clk <= !clk;", "  reg clk_past = 1'b0;",
              "  always @(posedge gclk) clk_past <= clk;", "  wire core_edge = clk && !clk_past;"]
    if "ring_clk" in clocks:
        lines += ["  (* anyseq *) reg ring_clk;", "  reg ring_clk_past = 1'b0;",
                  "  always @(posedge gclk) ring_clk_past <= ring_clk;",
                  "  wire ring_edge = ring_clk && !ring_clk_past;"]
    else:
        lines += ["  wire ring_edge = 1'b0;"]

    # Count edges for the reset sequence
    lines += ["  reg [3:0] core_edges = 0;", "  reg [3:0] ring_edges = 0;",
              "  always @(posedge gclk) begin",
              "    if (core_edge && core_edges != 4'hf) core_edges <= core_edges + 1;",
              "    if (ring_edge && ring_edges != 4'hf) ring_edges <= ring_edges + 1;", "  end"]
    reset_done = f"(core_edges >= {scope['reset_cycles']})"
    if "ring_clk" in clocks:
        reset_done += f" && (ring_edges >= {scope['reset_cycles']})"
    lines += [f"  wire reset_done = {reset_done};", ""]

    # Check from the first step where the start state is one that the reset sequence can reach
    check = "1'b1" if scope.get("check_from_start") else "reset_done"
    for assumption in scope.get("start", []):
        lines.append(f"  always @* if ($initstate) assume({assumption});")

    connections = []
    for name, width in inputs:
        if name == "check_enable":
            connections.append(f"    .check_enable({check}),")
            continue
        if name in clocks:
            connections.append(f"    .in_{name}({name}),")
            continue
        local = re.sub(r"\W", "_", name)
        connections.append(f"    .{port_name('in_' + name)}({local}),")
        lines.append(f"  (* anyseq *) reg [{width - 1}:0] {local};")
        # Let the pins of shared parts change in any step, a superset of what the parts can do
        if name.startswith("cut."):
            continue
        lines.append(f"  reg [{width - 1}:0] {local}_past;")
        lines.append(f"  always @(posedge gclk) {local}_past <= {local};")
        edge = "ring_edge" if name in ring_inputs else "core_edge"
        if name in constants:
            lines.append(f"  always @* assume({local} == {width}'d{constants[name]});")
        elif name in static:
            lines.append(f"  always @* if (!$initstate) assume({local} == {local}_past);")
        else:
            lines.append(f"  always @* if (!$initstate && !{edge}) assume({local} == {local}_past);")
        if name in resets:
            lines.append(f"  always @* if (!reset_done) assume({local} == 1'b{resets[name]});")
    outputs = [(name, width) for name, direction, width in ports if direction == "output" and name != "trigger"]
    for name, width in outputs:
        local = re.sub(r"\W", "_", name)
        lines.append(f"  wire [{width - 1}:0] {local};")
        connections.append(f"    .{port_name(name)}({local}),")
    lines.append("  wire trigger;")
    connections.append("    .trigger(trigger)")
    lines += ["", "  miter u_miter ("] + connections + ["  );", ""]

    # Keep the AXI slave to the interface: five beats a burst, the fifth with rlast
    if scope.get("axi"):
        lines += [
            "  reg [7:0] burst_open = 8'd0;",
            "  reg [23:0] burst_beats = 24'd0;",
            "  wire ar_transfer = gold_axi_arvalid && axi_arready;",
            "  wire r_transfer = axi_rvalid && gold_axi_rready;",
            "  wire r_open = " + " | ".join(f"(axi_rid == 3'd{i} && burst_open[{i}])" for i in range(8)) + ";",
            "  wire [2:0] r_beats = " + " | ".join(f"({{3{{axi_rid == 3'd{i}}}}} & burst_beats[{3 * i + 2}:{3 * i}])"
                                                  for i in range(8)) + ";",
            "  always @* if (r_transfer && r_open) assume(axi_rlast == (r_beats == 3'd4));",
            "  always @(posedge gclk) if (!clk) begin",
        ] + [line for i in range(8) for line in (
            f"    if (r_transfer && r_open && axi_rid == 3'd{i}) begin",
            f"      burst_beats[{3 * i + 2}:{3 * i}] <= axi_rlast ? 3'd0 : r_beats + 3'd1;",
            f"      if (axi_rlast) burst_open[{i}] <= 1'b0;",
            "    end",
            f"    if (ar_transfer && gold_axi_arid == 3'd{i}) burst_open[{i}] <= 1'b1;")] + [
            "  end",
            "",
        ]

    # Check the invariants that strengthen the induction, each one proven with the outputs
    for invariant in scope.get("invariants", []):
        lines.append(f"  always @* if ({check}) assert({invariant});")
    lines += [f"  always @* if ({check}) assert(!trigger);", "endmodule", ""]
    return "\n".join(lines)


def build_copy(name, rtl_dir, models_dir, scope, cut, work):
    """Read one copy of the RTL, flatten the scope and cut out the shared parts"""
    files = " ".join(sorted(os.path.join(rtl_dir, f) for f in os.listdir(rtl_dir) if f.endswith(".sv")))
    models = " ".join(sorted(os.path.join(models_dir, f) for f in os.listdir(models_dir) if f.endswith(".sv")))
    blackboxes = "".join(f" --blackboxed-module {module}" for module in cut)
    script = (f"read_slang {files} {models} --top {scope}{blackboxes} --ignore-assertions; "
              f"hierarchy -top {scope}; proc; flatten; memory_map; setundef -zero; opt_clean; "
              f"rename {scope} {name}; "
              f"write_rtlil {work}/{name}_flat.il")
    if run(["yosys", "-q", "-p", script], f"{work}/{name}_yosys.log") != 0:
        fail(f"yosys could not read the {name} copy, see {work}/{name}_yosys.log")
    text = open(f"{work}/{name}_flat.il").read()
    cut_outputs = {kind: module_outputs(f"{work}/{name}_flat.il", kind) for kind in cut}
    text, ports = cut_cells(text, set(cut), cut_outputs)
    text = add_ports(text, name, ports)
    # Drop the blackbox modules, whose cells are gone
    text = re.sub(r"(?:attribute [^\n]*\n)*module \\(" + "|".join(map(re.escape, cut)) + r")\n.*?\nend\n", "", text,
                  flags=re.S) if cut else text
    open(f"{work}/{name}.il", "w").write(text)
    return len(ports)


def parse_sby(log):
    """Verdict, failing step and method of an sby run"""
    status = "UNKNOWN"
    step = None
    method = None
    for line in open(log):
        match = re.search(r"DONE \((\w+)", line)
        if match:
            status = match.group(1)
        match = re.search(r"failed assertion .* step (\d+)", line)
        if match and step is None:
            step = int(match.group(1))
        if "successful proof by k-induction" in line:
            method = "k-induction"
        match = re.search(r"summary: engine_\d+ \((abc pdr|abc bmc3|smtbmc[^)]*)\) returned (PASS|FAIL)$", line)
        if match and match.group(2) == "FAIL":
            method = {"abc pdr": "PDR"}.get(match.group(1), "BMC")
        elif match:
            method = {"abc pdr": "PDR"}.get(match.group(1), "a bounded search")
        match = re.search(r"summary: engine_\d+ \(smtbmc[^)]*\) returned FAIL for basecase", line)
        if match:
            method = "BMC"
    return status, step, method


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--config", default="tests/cases/mutants/miter/proofs.json")
    parser.add_argument("--patches", default="tests/cases/mutants")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int)
    parser.add_argument("--depth", type=int)
    args = parser.parse_args()

    config = json.load(open(args.config))
    if args.name not in config["mutants"]:
        fail(f"{args.name} has no entry in {args.config}")
    entry = config["mutants"][args.name]
    scope = config["scopes"][entry["scope"]]
    cut = scope.get("cut", [])
    timeout = args.timeout or entry.get("timeout_s", config["timeout_s"])
    depth = args.depth or entry.get("depth", config["depth"])

    # Copy the RTL twice and mutate the second copy
    work = os.path.abspath(os.path.join(args.out, args.name))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(f"{work}/gold")
    os.makedirs(f"{work}/gate")
    shutil.copytree(args.rtl, f"{work}/gold/rtl")
    shutil.copytree(args.rtl, f"{work}/gate/rtl")
    patch = os.path.abspath(os.path.join(args.patches, f"{args.name}.patch"))
    print(f"mutant {args.name}: applying {patch} to a copy of the RTL")
    if run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", f"{work}/gate", "-i", patch],
           f"{work}/patch.log") != 0:
        fail("the patch does not apply")
    if subprocess.run(["diff", "-rq", f"{work}/gold/rtl", f"{work}/gate/rtl"], capture_output=True).returncode == 0:
        fail("the patch changed nothing")

    # Flatten both copies to the scope and cut the shared parts out
    print(f"mutant {args.name}: scope {scope['module']}, shared: {', '.join(cut) or 'none'}")
    for name in ("gold", "gate"):
        pins = build_copy(name, f"{work}/{name}/rtl", os.path.abspath(args.models), scope["module"], cut, work)
    print(f"mutant {args.name}: {pins} pins of shared parts compared and fed in each copy")

    # Build the miter and start both copies in the same state
    script = (f"read_rtlil {work}/gold.il; read_rtlil {work}/gate.il; "
              f"miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter; hierarchy -top miter; "
              f"write_rtlil {work}/miter_raw.il")
    if run(["yosys", "-q", "-p", script], f"{work}/miter_yosys.log") != 0:
        fail(f"no miter, see {work}/miter_yosys.log")
    text, pairs, unpaired, checked = equal_start(open(f"{work}/miter_raw.il").read(), entry.get("correspondence"))
    text = add_probes(text, entry.get("probes", []))
    open(f"{work}/miter.il", "w").write(text)
    print(f"mutant {args.name}: {pairs} register pairs start equal, {len(unpaired)} registers without a partner")
    if "correspondence" in entry:
        when = "in every step" if entry.get("check_from_start") else "after the reset sequence"
        print(f"mutant {args.name}: {checked} register pairs must stay equal {when}")
    for name in unpaired:
        print(f"    unpaired {name}")
    open(f"{work}/formal_top.v", "w").write(wrapper(miter_ports(f"{work}/miter.il"),
                                                    dict(scope, invariants=entry.get("invariants", []),
                                                         start=entry.get("start", []),
                                                         check_from_start=entry.get("check_from_start", False))))

    # Run the engines side by side; the first answer counts
    # Out-of-range selects are lowered and read as 0, because the AIGER model takes no undefined bits.
    engines = entry.get("engines", config["engines"])
    mode = entry.get("mode", "prove")
    sby = (["[options]", f"mode {mode}", f"depth {depth}", "multiclock on", f"timeout {timeout}", "", "[engines]"]
           + engines
           + ["", "[script]", "read_rtlil miter.il", "read_verilog -formal formal_top.v", "prep -top formal_top",
              "techmap t:$shiftx", "setundef -zero", "", "[files]", "miter.il", "formal_top.v", ""])
    open(f"{work}/proof.sby", "w").write("\n".join(sby))
    print(f"mutant {args.name}: proving, engines {'; '.join(engines)}, limit {timeout} s, log {work}/proof.log")
    start = time.time()
    try:
        run(["sby", "-f", "proof.sby"], f"{work}/proof.log", cwd=work, timeout=timeout + 120)
    except subprocess.TimeoutExpired:
        pass
    seconds = time.time() - start
    status, step, method = parse_sby(f"{work}/proof.log")
    result = {"name": args.name, "scope": scope["module"], "mode": mode, "status": status,
              "seconds": round(seconds, 1), "method": method, "step": step,
              "cycles": None if step is None else (step + 1) // 2, "depth": depth}
    json.dump(result, open(f"{work}/result.json", "w"), indent=2)
    # A bounded search that finds nothing decides nothing
    if status == "PASS" and mode == "bmc":
        print(f"mutant {args.name}: UNDECIDED, no counterexample within {depth} steps ({depth // 2} core cycles) "
              f"after {seconds:.0f} s")
        sys.exit(2)
    if status == "PASS" and method == "k-induction":
        print(f"mutant {args.name}: PROVED EQUAL by k-induction of depth {depth} steps ({depth // 2} core cycles) "
              f"in {seconds:.0f} s")
        sys.exit(0)
    if status == "PASS":
        print(f"mutant {args.name}: PROVED EQUAL by {method} in {seconds:.0f} s")
        sys.exit(0)
    if status == "FAIL" and step is not None:
        print(f"mutant {args.name}: NOT EQUAL, counterexample at step {step} ({(step + 1) // 2} core cycles) "
              f"by {method} in {seconds:.0f} s, trace in {work}/proof")
        sys.exit(1)
    print(f"mutant {args.name}: UNDECIDED, {status} after {seconds:.0f} s")
    sys.exit(2)


if __name__ == "__main__":
    main()
