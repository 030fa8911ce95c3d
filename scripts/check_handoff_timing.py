#!/usr/bin/env python3
# Hand-off constraint and timing model checks

import argparse
import fnmatch
import gzip
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SESSION = PROJECT / "scripts" / "handoff_timing.tcl"

GROUPS = [
    ("handle", ("hdl_",)),
    ("dispatch", ("dsp_",)),
    ("retire", ("ret_",)),
    ("AXI", ("axi_",)),
    ("upload", ("upl_",)),
    ("ring", ("ring_in_", "ring_out_")),
    ("strap", ("ring_node_id",)),
    ("scan", ("scan_in", "scan_out")),
    ("resets", ("rst_n", "ring_rst_n")),
]

# Ports that carry no timing arc by design, in every mode
UNTIMED = {**{f"axi_araddr[{bit}]": "constant output, 256-byte-aligned fetch" for bit in range(8)},
           "axi_arlen[*]": "constant output, five-beat burst",
           "axi_arsize[*]": "constant output, 32-byte beats",
           "axi_arburst[*]": "constant output, INCR burst",
           "axi_rresp[0]": "unread input, only bit 1 tells an error"}

CONSTRAINT_MESSAGE = re.compile(r"\[(WARNING|ERROR)\b|^(Warning|Error)\b")

# Sign-off's timing facts give times in ns to six places, so a comparison is only good to 0.001 ps
RESOLUTION = 0.001
# Both slacks and the two arrivals of the spread are each rounded to that resolution, so a margin may read up to
# two steps below zero on rounding alone.
ROUNDING = 2 * RESOLUTION


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def group_of(port):
    for name, prefixes in GROUPS:
        if port.startswith(prefixes):
            return name
    return None


def sdc_ports(text, command, option=""):
    """Port patterns of every line of the SDC that runs the command (with the option)."""
    found = []
    for line in text.splitlines():
        if line.startswith(command + " ") and (not option or option in line.split()):
            for block in re.findall(r"\[get_ports \{([^}]*)\}\]", line):
                found += block.split()
    return found


def matches(port, patterns):
    """SDC port patterns, in which only * is a wildcard."""
    return any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]").replace("]", "[]]").replace("[[[]]", "[[]"))
               for pattern in patterns)


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            port, direction, setup, hold = line.rstrip("\n").split("\t")
            slacks[port] = (direction, None if setup == "none" else float(setup), None if hold == "none" else float(hold))
    return slacks


def run_session(options, sdc, work, environment, untimed=()):
    """Runs the timing session on one constraint file and returns the port slacks. Only ports in untimed may be
    unconstrained endpoints."""
    work.mkdir(parents=True, exist_ok=True)
    slacks_path = work / "slacks.tsv"
    log_path = work / "session.log"
    slacks_path.unlink(missing_ok=True)
    env = dict(os.environ, HANDOFF_SDC=str(Path(sdc).resolve()), HANDOFF_SLACKS=str(slacks_path), **environment)
    command = shlex.split(options.timer.format(script=SESSION))
    print(f"handoff timing: reading {sdc}, log in {log_path}", flush=True)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{sdc}: the timing session did not end within {options.timeout} s")
    lines = log_path.read_text(errors="replace").splitlines()
    if status != 0:
        print("\n".join(lines[-10:]))
        fail(f"{sdc}: the timing session ended with {status}")

    # Messages while the constraints are read and checked
    try:
        start = lines.index(next(line for line in lines if line.startswith("handoff-timing: reading")))
        end = lines.index("handoff-timing: setup checked")
    except (StopIteration, ValueError):
        fail(f"{sdc}: the session did not read and check the constraints")
    problems = []
    listing = False
    for line in lines[start + 1:end]:
        if re.match(r"Warning: There (are|is) \d+ unconstrained endpoints?\.", line):
            listing = True
        elif listing and line.startswith(" ") and line.strip() in untimed:
            print(f"      note: {line.strip()} is an unconstrained endpoint, {untimed[line.strip()]}")
            continue
        else:
            listing = False
        if line.strip() and not line.startswith(("read ", "handoff-timing:")):
            problems.append(line)
    if problems and all(re.match(r"Warning: There (are|is) \d+ unconstrained endpoints?\.", line) for line in problems):
        problems = []
    problems += [line for line in lines if re.search(r"\[ERROR\b|^Error\b", line)]
    if problems:
        shown = list(dict.fromkeys(problems))
        print("\n".join(f"      {line}" for line in shown[:10]))
        if len(shown) > 10:
            print(f"      and {len(shown) - 10} more lines")
        fail(f"{sdc}: {len(problems)} error or constraint message(s) in the timing session")
    if not slacks_path.is_file() or f"handoff-timing: wrote {slacks_path}" not in lines:
        fail(f"{sdc}: no port slacks written")
    notes = sorted({line for line in lines if CONSTRAINT_MESSAGE.search(line)})
    for note in notes:
        print(f"      note: {note}")
    return read_slacks(slacks_path)


def check_static(sdc):
    """The hand-off constraints name ports, clocks and library cells only, and source nothing."""
    text = Path(sdc).read_text()
    lines = [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
    if not re.search(r"^# Generated by ", text, re.M):
        fail(f"{sdc}: no line saying that it is generated and by what")
    bad = [line for line in lines
           if re.search(r"\b(get_pins|get_cells|get_nets|all_registers|current_instance)\b|-reference_pin|"
                        r"^\s*(source|read_sdc)\b", line)]
    if bad:
        print("\n".join(f"      {line[:160]}" for line in bad[:5]))
        fail(f"{sdc}: {len(bad)} line(s) name internal objects or source another file")
    print(f"pass  {sdc}: {len(lines)} constraints on ports, clocks and library cells only")
    return text


def worst(slacks, group, direction, side):
    values = [entry[side] for port, entry in slacks.items()
              if group_of(port) == group and entry[0] == direction and entry[side] is not None]
    return min(values) if values else None


def signoff_rows(folder):
    """The slack rows of sign-off's timing facts, after checking that the run wrote them to the end."""
    path = folder / "sta.tsv"
    if not path.is_file():
        fail(f"no sign-off timing facts at {path}")
    rows = []
    last = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            last = fields[0]
            if fields[0] == "slack":
                rows.append(fields)
    if not rows:
        fail(f"{path} holds no slack rows")
    if last != "end":
        fail(f"{path} does not end with its end row, so the sign-off run is unfinished or broke off")
    return rows


def signoff_slacks(folder, ports):
    """Worst setup and hold slack of each port in sign-off's timing facts (paths that start or end at the port)."""
    found = {}
    for fields in signoff_rows(folder):
        side, _role, at_port, slack, end, start = fields[1:7]
        index = 1 if side == "max" else 2
        port = end if at_port == "1" else start
        if port not in ports:
            continue
        entry = found.setdefault(port, [ports[port], None, None])
        value = float(slack) * 1000.0
        entry[index] = value if entry[index] is None else min(entry[index], value)
    return {port: tuple(entry) for port, entry in found.items()}


def signoff_pairs(folder):
    """Sign-off's worst setup and hold path of each port, as (side, direction, port, pin at the other end)."""
    found = {}
    for fields in signoff_rows(folder):
        side, _role, at_port, slack, end, start = fields[1:7]
        if at_port == "1":
            port, pin, direction = end, start, "output"
        elif "/" not in start:
            port, pin, direction = start, end, "input"
        else:
            continue
        key = (side, port)
        if key not in found or float(slack) < found[key][0]:
            found[key] = (float(slack), direction, pin)
    return [(side, direction, port, pin) for (side, port), (_slack, direction, pin) in sorted(found.items())]


def read_pair_slacks(path, pairs):
    """Slack of each sign-off path timed again, by port, in the form that read_slacks gives."""
    timed = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            side, port, pin, slack = line.rstrip("\n").split("\t")
            timed[(side, port, pin)] = None if slack == "none" else float(slack)
    found = {}
    untimed = []
    for side, direction, port, pin in pairs:
        if (side, port, pin) not in timed:
            fail(f"{path}: the path from {port} to {pin} was not timed again")
        if timed[(side, port, pin)] is None:
            untimed.append(f"{'setup' if side == 'max' else 'hold'} between {port} and {pin}")
            continue
        entry = found.setdefault(port, [direction, None, None])
        entry[1 if side == "max" else 2] = timed[(side, port, pin)]
    return {port: tuple(entry) for port, entry in found.items()}, untimed


def spreads(log):
    """Early and late arrival at the register nearest the mean of each clock, as the timing session measured them."""
    found = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.fullmatch(r"handoff-timing: spread (\S+) (.+) (-?[\d.]+) (-?[\d.]+)", line)
        if match:
            found[match[1]] = (match[2], float(match[3]), float(match[4]))
    return found


def holds_when_enabled(condition, enable):
    """Whether a Liberty when condition holds with the clock gate's enable high and every other pin low."""
    words = re.sub(r"\w+", lambda name: "True" if name[0] == enable else "False", condition)
    return eval(words.replace("!", " not ").replace("*", " and ").replace("+", " or "), {"__builtins__": {}})


def liberty_groups(lines):
    """Each line of a Liberty file with the groups open at its start, outermost first, as (kind, name) pairs."""
    groups = []
    for line in lines:
        yield line, list(groups)
        header = re.match(r'\s*(\w+)\s*\(\s*"?([\w\[\]]*)', line)
        for brace in re.findall(r"[{}]", re.sub(r'"[^"]*"', '""', line)):
            if brace == "}":
                if groups:
                    groups.pop()
                continue
            groups.append((header[1], header[2]) if header else ("", ""))
            header = None


def unconditional_gates(platform, tag, folder):
    """Copies of the corner's sequential libraries in which the clock gates pass the clock with no condition. The
    timer disables a gate's clock arc on its when condition once scan_en is held high, so in shift every gated
    register would lose its clock. Only the arcs whose condition holds with the gate enabled lose it."""
    sources = sorted((Path(platform) / "lib" / "NLDM").glob(f"asap7sc7p5t_SEQ_*_{tag}_nldm_2[12]*.lib*"))
    if not sources:
        fail(f"no sequential libraries of {tag} in {platform}")
    folder.mkdir(parents=True, exist_ok=True)
    removed = 0
    for source in sources:
        with (gzip.open if source.suffix == ".gz" else open)(source, "rt") as handle:
            lines = handle.read().splitlines(keepends=True)

        # Find each gate's enable pin and output pin
        enables = {}
        outputs = set()
        for line, groups in liberty_groups(lines):
            if len(groups) >= 2 and groups[-1][0] == "pin" and groups[-2][0] == "cell":
                if re.match(r"\s*clock_gate_enable_pin\s*:\s*true", line):
                    enables[groups[-2][1]] = groups[-1][1]
                if re.match(r"\s*clock_gate_out_pin\s*:\s*true", line):
                    outputs.add((groups[-2][1], groups[-1][1]))

        # Drop the when of every output arc that passes the clock with the gate enabled
        kept = []
        for line, groups in liberty_groups(lines):
            condition = re.match(r'\s*when\s*:\s*"([^"]*)"', line)
            if condition and len(groups) >= 3 and groups[-1][0] == "timing" and \
                    (groups[-3][1], groups[-2][1]) in outputs:
                cell = groups[-3][1]
                if cell not in enables:
                    fail(f"{source}: clock gate {cell} has no enable pin")
                if holds_when_enabled(condition[1], enables[cell]):
                    removed += 1
                    continue
            kept.append(line)
        (folder / source.name.removesuffix(".gz")).write_text("".join(kept))
    if not removed:
        fail(f"no clock gate output arc with a when condition in the {tag} sequential libraries")
    print(f"handoff timing: {removed} clock gate arcs made unconditional in {len(sources)} {tag} libraries")
    return folder


def text_slack(value, digits=1):
    return "--" if value is None else f"{value:+.{digits}f}"


def compare(options):
    missing_paths = 0
    rows = []
    bounds = {}
    libraries = {}
    for sdc in options.sdc:
        name = Path(sdc).stem
        match = re.fullmatch(r"spc_(\w+)_(ss|tt|ff)", name)
        if not match:
            fail(f"{sdc}: the name does not give the mode and corner (spc_MODE_CORNER.sdc)")
        mode, corner = match[1], match[2]
        role = {"ss": "slow", "tt": "typical", "ff": "fast"}[corner]
        check_static(sdc)
        macros = (options.memory / f"macro_lib_{role}.list").read_text().split()
        if corner not in libraries:
            libraries[corner] = unconditional_gates(os.environ["PLATFORM_DIR"], corner.upper(),
                                                    options.work / "libraries" / corner)
        environment = {"VIEW_CORNER": role, "VIEW_MACRO_LIBS": " ".join(macros), "HANDOFF_DIR": str(options.handoff),
                       "VIEW_LIB_DIR": str(libraries[corner])}
        if options.signoff is not None:
            environment["HANDOFF_HELPER"] = str(options.helper)
            pairs = signoff_pairs(options.signoff / "timing" / mode / corner.upper())
            pairs_path = options.work / name / "signoff_paths.tsv"
            pairs_path.parent.mkdir(parents=True, exist_ok=True)
            pairs_path.write_text("".join("\t".join(pair) + "\n" for pair in pairs))
            environment["HANDOFF_PAIRS"] = str(pairs_path)
            environment["HANDOFF_PAIR_SLACKS"] = str(options.work / name / "signoff_path_slacks.tsv")
        ours = run_session(options, sdc, options.work / name, environment)
        ports = {port: entry[0] for port, entry in ours.items()}
        if options.signoff is None:
            continue

        # A port delay carries the arrival of the register nearest the mean, so a port may read worse than sign-off
        # by up to that register's early to late spread, the largest of any clock at the corner.
        measured = spreads(options.work / name / "session.log")
        clocks = sorted(set(re.findall(r"^create_clock .*-name (\S+)", Path(sdc).read_text(), re.M)))
        missing = [clock for clock in clocks if clock not in measured]
        if not clocks or missing:
            fail(f"{sdc}: no measured spread for clock {', '.join(missing) or 'any'}")
        spread = max(late - early for _pin, early, late in measured.values())
        for clock, (pin, early, late) in sorted(measured.items()):
            print(f"      {mode} {corner.upper()} {clock}: early {early:.3f}, late {late:.3f} ps at {pin}, "
                  f"spread {late - early:.3f} ps")
        bounds[corner.upper()] = spread

        # Compare sign-off's worst path of each port with the same path under the hand-off constraints
        theirs = signoff_slacks(options.signoff / "timing" / mode / corner.upper(), ports)
        again, untimed = read_pair_slacks(Path(environment["HANDOFF_PAIR_SLACKS"]), pairs)
        print(f"      {mode} {corner.upper()}: {len(pairs)} worst port paths of sign-off timed again")
        for path in untimed:
            print(f"FAIL  {mode} {corner.upper()}: the hand-off constraints time no {path}, which sign-off times")
        missing_paths += len(untimed)
        for group, _prefixes in GROUPS:
            for direction in ("input", "output"):
                for side, label in ((1, "setup"), (2, "hold")):
                    mine = worst(again, group, direction, side)
                    reference = worst(theirs, group, direction, side)
                    if mine is None and reference is None:
                        continue
                    difference = None if mine is None or reference is None else mine - reference
                    margin = None if difference is None else min(options.tolerance - difference, difference + spread)
                    rows.append((mode, corner.upper(), group, direction, label, mine, reference, difference, spread,
                                 margin))
                    if margin is None or margin < -ROUNDING:
                        print(f"FAIL  {mode} {corner.upper()} {group} {direction} {label}: read {text_slack(mine, 3)}, "
                              f"sign-off {text_slack(reference, 3)} ps, allowed -{spread:.3f} to +{options.tolerance:g} ps")
    if options.signoff is None:
        print("handoff timing: no sign-off run given, so the slacks were not compared")
        return 0

    # Table of the comparison, and the five nearest their bounds
    table = options.work / "comparison.tsv"
    with open(table, "w") as handle:
        handle.write("mode\tcorner\tgroup\tdirection\tcheck\tread_ps\tsignoff_ps\tdifference_ps\tspread_ps\tmargin_ps\n")
        for row in rows:
            handle.write("\t".join([*row[:5], *(text_slack(value, 3) for value in row[5:8]), f"{row[8]:.3f}",
                                    text_slack(row[9], 3)]) + "\n")
    differences = [row[7] for row in rows if row[7] is not None]
    print(f"handoff timing: {len(rows)} worst port slacks compared, differences {min(differences, default=0):+.1f} to "
          f"{max(differences, default=0):+.1f} ps, allowed down to the spread "
          f"({', '.join(f'{corner} {value:.1f}' for corner, value in bounds.items())} ps) and up to "
          f"+{options.tolerance:g} ps, each to {RESOLUTION:g} ps, table in {table}")
    ranked = sorted(rows, key=lambda row: float("-inf") if row[9] is None else row[9])
    for row in ranked[:5]:
        print(f"      nearest: {' '.join(row[:5])}, difference {text_slack(row[7], 3)} ps, "
              f"margin {text_slack(row[9], 3)} ps")
    if missing_paths or any(row[9] is None or row[9] < -ROUNDING for row in rows):
        fail("hand-off constraints do not reproduce sign-off's port slacks")
    print("pass  hand-off constraints reproduce sign-off's port slacks")
    return 0


def extract(options):
    """Writes the sign-off rows that a comparison needs for one mode and corner: the worst setup and hold row of
    each port group and direction, for a test case that keeps a sign-off run's figures."""
    folder = options.signoff / "timing" / options.mode / options.corner
    directions = {}
    with open(folder / "sta.tsv") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                directions[fields[1]] = fields[2]
    if not directions:
        fail(f"{folder / 'sta.tsv'} lists no ports")
    chosen = {}
    for fields in signoff_rows(folder):
        side, _role, at_port, slack, end, start = fields[1:7]
        port = end if at_port == "1" else start
        if port not in directions or group_of(port) is None:
            continue
        key = (group_of(port), directions[port], side)
        if key not in chosen or float(slack) < float(chosen[key][4]):
            chosen[key] = fields
    options.out.parent.mkdir(parents=True, exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write(f"# Generated by scripts/check_handoff_timing.py extract from the timing facts of the sign-off run of "
                     f"{options.run}, {options.mode} at {options.corner}: the worst setup and hold row of each port group\n")
        for key in sorted(chosen):
            handle.write("\t".join(chosen[key]) + "\n")
        handle.write("end\n")
    print(f"handoff timing: {len(chosen)} rows of {options.mode} {options.corner} written to {options.out}")
    return 0


def model_top(model, work):
    """A top of one model instance, with the model's pins as its ports."""
    text = Path(model).read_text(errors="replace")
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        fail(f"{model}: no cell")
    pins = re.findall(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text)
    if not pins:
        fail(f"{model}: no pins")
    ports = {}
    for name, direction in pins:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = bit[1] if bit else name
        entry = ports.setdefault(base, [direction, []])
        if bit:
            entry[1].append(int(bit[2]))
    lines = [f"module spc_top ({', '.join(ports)});"]
    for base, (direction, bits) in ports.items():
        lines.append(f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits else ''}{base};")
    lines.append(f"  {cell[1]} u_model ({', '.join(f'.{base}({base})' for base in ports)});")
    lines.append("endmodule")
    work.mkdir(parents=True, exist_ok=True)
    path = work / "model_top.v"
    path.write_text("\n".join(lines) + "\n")
    return path, [name for name, _direction in pins]


def check_model(options):
    status = 0
    for model, sdc in zip(options.model, options.sdc):
        name = Path(model).stem
        work = options.work / name
        top, pins = model_top(model, work)
        print(f"handoff model: {model} with {len(pins)} pins, constraints {sdc}")
        text = Path(sdc).read_text()
        exempt = {port: reason for port in pins for pattern, reason in UNTIMED.items() if matches(port, [pattern])}
        ours = run_session(options, sdc, work, {"MODEL_TOP": str(top), "MODEL_LIBS": " ".join([str(model), *options.libs])},
                           exempt)

        # Ports that need no arc, or no hold arc
        clocks = sdc_ports(text, "create_clock")
        held = sdc_ports(text, "set_case_analysis")
        no_hold = sdc_ports(text, "set_false_path", "-hold")
        exempt.update({port: "clock" for port in pins if matches(port, clocks)})
        exempt.update({port: "held by case analysis" for port in pins if matches(port, held)})

        failures = []
        checked = {"setup": 0, "hold": 0}
        for port in pins:
            if port in exempt:
                continue
            direction, setup, hold = ours.get(port, ("missing", None, None))
            for label, value, needed in (("setup", setup, True), ("hold", hold, not matches(port, no_hold))):
                if not needed:
                    continue
                checked[label] += 1
                if value is None:
                    failures.append(f"{port} ({direction}): no {label} arc")
                elif value < 0:
                    failures.append(f"{port} ({direction}): {label} slack {value:+.1f} ps")
        for group, _prefixes in GROUPS:
            parts = []
            for direction in ("input", "output"):
                for side, label in ((1, "setup"), (2, "hold")):
                    value = worst(ours, group, direction, side)
                    if value is not None:
                        parts.append(f"{direction} {label} {value:+.1f}")
            if parts:
                print(f"      {group:13s} {', '.join(parts)} ps")
        print(f"      {len(exempt)} pins without arcs by design, {checked['setup']} setup and {checked['hold']} hold checks")
        if failures:
            print("\n".join(f"      {line}" for line in failures[:10]))
            if len(failures) > 10:
                print(f"      and {len(failures) - 10} more")
            print(f"FAIL  {model}: {len(failures)} port(s) do not fit their budgets")
            status = 1
        else:
            print(f"pass  {model}: every timed port fits its budget with the model's arcs")
    return status


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off constraints and timing models in the timing tool.")
    parser.add_argument("what", choices=["sdc", "model", "extract"])
    parser.add_argument("--sdc", nargs="+", default=[], help="hand-off constraints, spc_MODE_CORNER.sdc")
    parser.add_argument("--model", nargs="*", default=[], help="timing models, one for each constraint file")
    parser.add_argument("--libs", nargs="*", default=[], help="Liberty of the cells that the constraints name")
    parser.add_argument("--handoff", type=Path, help="hand-off folder with spc.v and the SPEF")
    parser.add_argument("--memory", type=Path, help="folder with the macro Liberty lists")
    parser.add_argument("--signoff", type=Path, help="sign-off output folder of a timing run")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="most that a slack read here may exceed sign-off's, in ps, for rounding")
    parser.add_argument("--helper", type=Path,
                        help="sign-off's constraint helper, which picks the register nearest the mean arrival")
    parser.add_argument("--mode", help="mode of the sign-off rows to extract")
    parser.add_argument("--corner", help="corner of the sign-off rows to extract (SS, TT or FF)")
    parser.add_argument("--out", type=Path, help="file that takes the extracted rows")
    parser.add_argument("--run", default="an unnamed build", help="name of the sign-off run, for the extract's title")
    parser.add_argument("--timer", help="timing tool command, with {script}")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", type=Path)
    options = parser.parse_args()

    if options.what == "extract":
        if options.signoff is None or options.mode is None or options.corner is None or options.out is None:
            fail("extract needs --signoff, --mode, --corner and --out")
        return extract(options)
    if not options.sdc or options.timer is None or options.work is None:
        fail(f"{options.what} needs --sdc, --timer and --work")

    if options.what == "sdc":
        if options.handoff is None or options.memory is None:
            fail("sdc needs --handoff and --memory")
        if options.signoff is not None and (options.helper is None or not options.helper.is_file()):
            fail("a comparison with sign-off needs --helper, the constraint helper that picks the reference register")
        return compare(options)
    if len(options.model) != len(options.sdc):
        fail("give one constraint file for each model")
    return check_model(options)


if __name__ == "__main__":
    sys.exit(main())
