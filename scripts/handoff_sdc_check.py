#!/usr/bin/env python3
"""Time each hand-off constraint file alone and compare it with the repository's own."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time
import tomllib

# Each corner is timed alone, with only its own libraries, as sign-off times it. The
# repository's files pick the port budgets' reference register from the corners loaded,
# and another register shares another length of clock tree with each port's register,
# so every hand-off file holds one corner.
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SIDES = {"max": "setup", "min": "hold"}
TOLERANCE_PS = 1.0
PORTS_LISTED = 5
SESSION_TIMEOUT_S = 900
CHECK_SCRIPT = "flow/handoff_sdc_check.tcl"
CELL_LEFS = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
VT_FLAVOURS = ["LVT", "RVT", "SLVT"]

# Commands that a resolved file may run, and the searches inside them
SDC_COMMANDS = set("""
current_design set_units create_clock create_generated_clock group_path set_case_analysis
set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell set_false_path
set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance
set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance
set_min_delay set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay
set_port_fanout_number set_propagated_clock set_resistance set_sense set_timing_derate
set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group
""".split())
SDC_SEARCHES = set("""
get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
all_inputs all_outputs all_clocks all_registers list
""".split())
TOOL_MESSAGE = re.compile(r"\[(WARNING|ERROR|CRITICAL)\b|^(Warning|Error):")


class CannotRun(Exception):
    pass


def sign_off_modes(repo, config_path):
    """Modes of a level and their SDC files, as sign-off reads them."""
    modes = {}
    pending = [repo / config_path]
    while pending:
        path = pending.pop(0)
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
        config = tomllib.loads(path.read_text())
        includes = config.get("include", [])
        pending += [repo / name for name in ([includes] if isinstance(includes, str) else includes)]
        for mode in config.get("mode", []):
            modes[mode["name"]] = mode["sdc"]
    if not modes:
        raise CannotRun(f"{config_path} names no mode")
    return modes


def macro_masters(repo, level, design):
    """Macros of a level, from its own settings or else its design's."""
    for name in dict.fromkeys([level, design]):
        path = repo / "flow" / name / "config.tcl"
        match = re.search(r"^set macro_masters \{([^}]*)\}", path.read_text(), re.M) if path.is_file() else None
        if match:
            return match.group(1).split()
    raise CannotRun(f"neither flow/{level} nor flow/{design} sets macro_masters")


def session_inputs(args, repo):
    """Libraries, LEF, netlist and parasitics of the level at each corner, as the integrator gets them."""
    platform = args.platform
    lib_dir = platform / "lib" / "NLDM"
    lefs = [platform / "lef" / name for name in CELL_LEFS]
    libs = {}
    for corner in args.corners:
        code = CORNERS[corner]
        given = getattr(args, f"libs_{corner}")
        if given:
            libs[corner] = [pathlib.Path(name) for name in given.split()]
            continue
        # The fast corner has a second SIMPLE_RVT file, of a later release, which the flow
        # leaves out.
        found = []
        for flavour in VT_FLAVOURS:
            found += sorted(lib_dir.glob(f"asap7sc7p5t_*_{flavour}_{code}_nldm_2*.lib*"))
        libs[corner] = [path for path in found if not path.name.endswith("_250407.lib.gz")]
        if not libs[corner]:
            raise CannotRun(f"no {code} cell libraries in {lib_dir}")
    for macro in macro_masters(repo, args.level, args.design):
        kit_lib = lib_dir / f"{macro}.lib"
        if kit_lib.is_file():
            lefs.append(platform / "lef" / f"{macro}.lef")
            for corner in args.corners:
                libs[corner].append(kit_lib)
        else:
            macro_dir = args.handoff.parent / macro
            lefs.append(macro_dir / f"{macro}.lef")
            for corner in args.corners:
                libs[corner].append(macro_dir / f"{macro}_{corner}.lib")
    netlist = args.handoff / f"{args.design}.v"
    inputs = {}
    needed = lefs + [netlist]
    for corner in args.corners:
        spef = args.handoff / f"{args.design}_{CORNERS[corner]}.spef"
        inputs[corner] = {
            "CHECK_TOP": args.design,
            "CHECK_NETLIST": str(netlist),
            "CHECK_LEFS": " ".join(str(path) for path in lefs),
            "CHECK_CORNER": corner,
            "CHECK_LIBS": " ".join(str(path) for path in libs[corner]),
            "CHECK_SPEF": str(spef),
        }
        needed += libs[corner] + [spef]
    for path in needed:
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
    return inputs


def run_session(args, repo, inputs, source, sdc_files, out_dir, cwd):
    """One timer session; returns its summary, endpoint and port slacks and messages met while the SDC was read."""
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in list(out_dir.glob("*.tsv")) + list(out_dir.glob("*.rpt")) + list(out_dir.glob("*.sdc")):
        stale.unlink()
    log = out_dir / "session.log"
    env = dict(os.environ, **inputs, CHECK_SOURCE=source, CHECK_OUT=str(out_dir),
               CHECK_SDC=" ".join(str(path) for path in sdc_files))
    command = shlex.split(args.run) + [str(repo / CHECK_SCRIPT)]
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{source} session timed out after {args.timeout} s, log in {log}") from None
    except OSError as error:
        raise CannotRun(f"{source} session did not start: {error}") from None
    seconds = time.monotonic() - started
    text = log.read_text(errors="replace")
    reason = re.search(r"^HANDOFF SDC CHECK CANNOT RUN: (.*)$", text, re.M)
    if reason:
        raise CannotRun(f"{source} session: {reason.group(1)}")
    if status != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise CannotRun(f"{source} session ended with status {status} ({tail}), log in {log}")

    begin = text.find("HANDOFF SDC CHECK: reading ")
    end = text.find("HANDOFF SDC CHECK: read ", begin + 1)
    if begin < 0 or end < 0:
        raise CannotRun(f"{log} does not show the constraints being read")
    messages = [line.strip() for line in text[begin:end].splitlines() if TOOL_MESSAGE.search(line.strip())]

    summary = read_summary(out_dir / "summary.tsv")
    endpoints, ports = {}, {}
    for side in SIDES:
        endpoints[side] = read_endpoints(out_dir / f"endpoints_{side}.tsv")
        ports[side] = read_ports(out_dir / f"ports_{side}.tsv", int(summary[f"ports_{side}"]))
    summary["wall_seconds"] = seconds
    summary["references"] = references(out_dir / "resolved.sdc")
    return summary, endpoints, ports, messages


def references(path):
    """Registers that the port budgets of a resolved file count from."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    found = re.findall(r"-reference_pin \[get_pins (?:\{([^}]*)\}|([^\s\]]+))\]", path.read_text())
    return sorted({braced or bare for braced, bare in found})


def read_summary(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    values = {"unmatched": [], "gap": [], "unconstrained": [], "sdc_error": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, tab, value = line.partition("\t")
        if not tab:
            raise CannotRun(f"{path}:{number}: cannot read {line!r}")
        if key in values and isinstance(values[key], list):
            values[key].append(value)
        else:
            values[key] = value
    if values.get("complete") != "1":
        raise CannotRun(f"{path} is cut short")
    numbers = ["cells", "endpoints", "unannotated_drivers", "unused_inputs", "seconds"]
    numbers += [f"{kind}_{side}" for kind in ("timed", "worst", "ports") for side in SIDES]
    for key in numbers:
        if key not in values:
            raise CannotRun(f"{path}: no {key}")
        if values[key] == "none" and key.startswith("worst_"):
            values[key] = None
            continue
        try:
            values[key] = float(values[key])
        except ValueError:
            raise CannotRun(f"{path}: {key} is not a number: {values[key]!r}") from None
    return values


def read_endpoints(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        pin, tab, value = line.rpartition("\t")
        try:
            slacks[pin] = float(value)
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot read {line!r}") from None
        if not tab:
            raise CannotRun(f"{path}:{number}: cannot read {line!r}")
    return slacks


def read_ports(path, count):
    """Worst slack of each port in ps; None where no path starts or ends at it."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("input", "output", "bidirect"):
            raise CannotRun(f"{path}:{number}: cannot read {line!r}")
        name, direction, value = fields
        if value == "INF":
            slacks[name] = None
            continue
        try:
            slacks[name] = float(value)
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot read {line!r}") from None
    if not slacks or len(slacks) != count:
        raise CannotRun(f"{path} holds {len(slacks)} ports, the session counted {count}")
    return slacks


def self_contained(path):
    """Statements of a resolved file that call anything but constraint commands and searches."""
    faults = []
    statement = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        statement += line
        if statement.endswith("\\"):
            statement = statement[:-1] + " "
            continue
        text, statement = statement.strip(), ""
        if not text or text.startswith("#"):
            continue
        # Names in braces, such as bus bits, are taken literally.
        while True:
            text, count = re.subn(r"\{[^{}]*\}", "_", text)
            if not count:
                break
        command = text.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"line {number} runs {command}")
        for search in re.findall(r"\[\s*([^\s\]]+)", text):
            if search not in SDC_SEARCHES:
                faults.append(f"line {number} runs {search}")
    return faults


def listing(names, shown=3):
    names = list(names)
    first = ", ".join(names[:shown])
    return f"{len(names)}, first {first}" if len(names) > shown else first


def gap_groups(lines):
    """Warnings of check_setup, each with the names listed below it."""
    groups = {}
    for line in lines:
        if line.startswith(" "):
            if not groups:
                raise CannotRun(f"check_setup lists {line.strip()} under no warning")
            groups[next(reversed(groups))].append(line.strip())
        else:
            groups[re.sub(r"\d+", "N", line)] = []
    return groups


def describe(value, digits=1):
    return "none" if value is None else f"{value:+.{digits}f}"


def differences(ours, theirs, tolerance):
    """Names whose slacks differ by over the tolerance, the largest difference first, and the largest."""
    moved, largest = [], 0.0
    for name in set(ours) & set(theirs):
        our_slack, their_slack = ours[name], theirs[name]
        if our_slack is None or their_slack is None:
            difference = 0.0 if our_slack is their_slack else float("inf")
        else:
            difference = abs(our_slack - their_slack)
        largest = max(largest, difference)
        if difference > tolerance:
            moved.append((difference, name))
    return sorted(moved, key=lambda item: (-item[0], item[1])), largest


def compare_mode(args, repo, inputs, mode, handoff_sdcs, repo_sdcs, out_dir):
    """Findings of one mode, one row of figures for each corner, notes and the sessions' times."""
    findings, notes, rows, seconds = [], [], [], []
    for corner in args.corners:
        handoff_sdc = handoff_sdcs[corner]
        if not handoff_sdc.is_file():
            raise CannotRun(f"{handoff_sdc} is missing")
        found = []
        faults = self_contained(handoff_sdc)
        if faults:
            found.append(f"not self-contained: {len(faults)} calls, first {', '.join(faults[:3])}")

        handoff, handoff_ends, handoff_ports, handoff_messages = run_session(
            args, repo, inputs[corner], "handoff", [handoff_sdc.resolve()], out_dir / corner / "handoff",
            args.handoff)
        reference, reference_ends, reference_ports, reference_messages = run_session(
            args, repo, inputs[corner], "repository", [repo / name for name in repo_sdcs],
            out_dir / corner / "repository", repo)
        seconds.append((corner, handoff["wall_seconds"], reference["wall_seconds"]))

        if handoff["references"] != reference["references"]:
            their_registers = ", ".join(reference["references"]) or "no register"
            our_registers = ", ".join(handoff["references"]) or "no register"
            found.append(f"the repository's files count port budgets from {their_registers}, "
                         f"the hand-off file from {our_registers}")
        for error in handoff["sdc_error"]:
            found.append(f"SDC error: {error}")
        for search in dict.fromkeys(handoff["unmatched"]):
            found.append(f"unmatched: {search} finds nothing")
        for message in dict.fromkeys(handoff_messages):
            found.append(f"message while reading: {message}")
        if handoff["unconstrained"]:
            found.append(f"unconstrained endpoints: {listing(handoff['unconstrained'])}")
        reference_gaps = gap_groups(reference["gap"])
        for gap, items in gap_groups(handoff["gap"]).items():
            new_items = sorted(set(items) - set(reference_gaps.get(gap, [])))
            if gap not in reference_gaps or new_items:
                found.append(f"check_setup: {gap}" + (f" {listing(new_items)}" if new_items else ""))

        row = {"corner": corner}
        for side, check in SIDES.items():
            ours, theirs = handoff[f"worst_{side}"], reference[f"worst_{side}"]
            row[check] = (ours, theirs)
            if ours is None or theirs is None:
                if ours is not theirs:
                    found.append(f"{corner} {check}: worst slack {describe(ours)} ps against {describe(theirs)} ps")
            elif abs(ours - theirs) > args.tolerance:
                found.append(f"{corner} {check}: worst slack {ours:+.3f} ps against {theirs:+.3f} ps")

            ends, reference_ends_side = handoff_ends[side], reference_ends[side]
            untimed = sorted(set(reference_ends_side) - set(ends))
            extra = sorted(set(ends) - set(reference_ends_side))
            if untimed:
                found.append(f"{corner} {check}: {len(untimed)} endpoints untimed, first {untimed[0]}")
            if extra:
                found.append(f"{corner} {check}: {len(extra)} endpoints timed only here, first {extra[0]}")
            moved, row[f"{check}_endpoint_difference"] = differences(ends, reference_ends_side, args.tolerance)
            if moved:
                pin = moved[0][1]
                found.append(f"{corner} {check}: {len(moved)} endpoint slacks differ by over {args.tolerance} ps, "
                             f"largest at {pin}: {describe(ends[pin], 3)} against "
                             f"{describe(reference_ends_side[pin], 3)}")
            row[f"{check}_endpoints"] = len(ends)

            ports, reference_ports_side = handoff_ports[side], reference_ports[side]
            if set(ports) != set(reference_ports_side):
                found.append(f"{corner} {check}: the sessions list different ports, "
                             f"{listing(sorted(set(ports) ^ set(reference_ports_side)))}")
            moved, row[f"{check}_port_difference"] = differences(ports, reference_ports_side, args.tolerance)
            if moved:
                worst = ", ".join(f"{name} {describe(ports[name], 3)} against "
                                  f"{describe(reference_ports_side[name], 3)}"
                                  for difference, name in moved[:PORTS_LISTED])
                found.append(f"{corner} {check}: {len(moved)} ports differ by over {args.tolerance} ps, "
                             f"worst {worst}")
        rows.append(row)

        findings += [f"{corner}: {finding}" for finding in found]
        notes += [f"{corner}: repository's files: {message}" for message in dict.fromkeys(reference_messages)]
        if reference["unconstrained"]:
            notes.append(f"{corner}: repository's files leave endpoints unconstrained: "
                         f"{listing(reference['unconstrained'])}")
    return findings, rows, notes, seconds


def statements(text):
    return [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def apply_case(case, repo, good_sdc, bad_sdc, own_sdc):
    """The bad file of a self-test case, made from a good one of the level."""
    if not good_sdc.is_file():
        raise CannotRun(f"{good_sdc} is missing")
    text = good_sdc.read_text()
    if "copy" in case:
        changed = (repo / case["copy"]).read_text()
    elif "rename" in case:
        old, new = case["rename"]
        changed = text.replace(f"[get_ports {{{old}}}]", f"[get_ports {{{new}}}]")
    elif "drop" in case:
        pattern = re.compile(case["drop"])
        changed = "".join(line for line in text.splitlines(keepends=True) if not pattern.search(line))
    elif "move" in case:
        port, shift = case["move"]
        target = f"[get_ports {{{port}}}]"
        lines = []
        for line in text.splitlines(keepends=True):
            words = line.split()
            if words and words[0] in ("set_input_delay", "set_output_delay") and line.rstrip().endswith(target):
                line = f"{words[0]} {float(words[1]) + shift:.4f} {line.split(maxsplit=2)[2]}"
            lines.append(line)
        changed = "".join(lines)
    elif "file_of" in case:
        changed = text
    else:
        raise CannotRun("the case neither copies, renames, drops, moves nor swaps anything")
    if not own_sdc.is_file():
        raise CannotRun(f"{own_sdc} is missing")
    if statements(changed) == statements(own_sdc.read_text()):
        raise CannotRun(f"the case changes nothing in {own_sdc}")
    bad_sdc.parent.mkdir(parents=True, exist_ok=True)
    bad_sdc.write_text(changed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the level, whose settings are in flow/LEVEL")
    parser.add_argument("--design", default=os.environ.get("DESIGN"),
                        help="the level's module, which names its hand-off files; default $DESIGN or the level")
    parser.add_argument("--config", default=os.environ.get("SIGNOFF_CONFIG"),
                        help="the level's sign-off configuration, default $SIGNOFF_CONFIG")
    parser.add_argument("--handoff", type=pathlib.Path, required=True,
                        help="the level's hand-off folder; a partition's views are in its neighbour named "
                             "after the partition")
    parser.add_argument("--sdc-dir", type=pathlib.Path,
                        help="folder of the resolved files, default the hand-off folder")
    parser.add_argument("--modes", nargs="+", help="default: every sign-off mode of the level")
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--case", type=pathlib.Path, help="self-test: a bad file made by this case must fail")
    parser.add_argument("--out", type=pathlib.Path,
                        help="folder of the reports, one for each level; default $HANDOFF_SDC_CHECK_DIR "
                             "or build/handoff_sdc_check")
    parser.add_argument("--platform", type=pathlib.Path,
                        default=os.environ.get("PLATFORM_DIR")
                        or pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    for corner, code in CORNERS.items():
        parser.add_argument(f"--libs-{corner}", help=f"cell libraries of the {corner} corner, default the kit's "
                                                      f"{code} files")
    parser.add_argument("--run", default=os.environ.get("PNR_RUN"),
                        help="command that runs a Tcl script in the timer, default $PNR_RUN")
    parser.add_argument("--timeout", type=float, default=SESSION_TIMEOUT_S, help="seconds for each session")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    args = parser.parse_args()

    repo = pathlib.Path.cwd().resolve()
    args.design = args.design or args.level
    args.handoff = args.handoff.resolve()
    sdc_dir = (args.sdc_dir or args.handoff).resolve()
    out_root = args.out or pathlib.Path(os.environ.get("HANDOFF_SDC_CHECK_DIR", "build/handoff_sdc_check"))
    out_root = (out_root / args.level).resolve()
    started = time.monotonic()

    findings, notes, table, sessions = [], [], [], []
    checked = failed = 0
    case = None
    try:
        if not args.run:
            raise CannotRun("no timer command: give --run or set PNR_RUN")
        if not args.config:
            raise CannotRun("no sign-off configuration: give --config or set SIGNOFF_CONFIG")
        modes = sign_off_modes(repo, args.config)
        if args.case:
            try:
                case = tomllib.loads(args.case.read_text())
            except (OSError, tomllib.TOMLDecodeError) as error:
                raise CannotRun(f"cannot read {args.case}: {error}") from None
            if not {"level", "mode", "expect"} <= set(case):
                raise CannotRun(f"{args.case} needs level, mode and expect")
            # A case names the design whose files it breaks, and serves each grade's
            # level of that design.
            design = args.design or args.level
            if case["level"] != design:
                raise CannotRun(f"{args.case} is a case of {case.get('level')}, not of {design}")
            unknown = [corner for corner in case.get("corners", []) + [case.get("file_of", "slow")]
                       if corner not in CORNERS]
            if unknown:
                raise CannotRun(f"{args.case} names no corner {unknown[0]}")
            args.modes = [case["mode"]]
            args.corners = case.get("corners", args.corners)
        for mode in args.modes or []:
            if mode not in modes:
                raise CannotRun(f"{args.level} has no mode {mode}")
        inputs = session_inputs(args, repo)
        for mode in args.modes or list(modes):
            handoff_sdcs = {corner: sdc_dir / f"{args.design}_{mode}_{CORNERS[corner]}.sdc" for corner in args.corners}
            out_dir = out_root / mode
            if case:
                out_dir = out_root / "cases" / args.case.stem
                for corner, own_sdc in handoff_sdcs.items():
                    good_sdc = sdc_dir / f"{args.design}_{mode}_{CORNERS[case.get('file_of', corner)]}.sdc"
                    bad_sdc = out_dir / corner / own_sdc.name
                    apply_case(case, repo, good_sdc, bad_sdc, own_sdc)
                    handoff_sdcs[corner] = bad_sdc
            mode_findings, rows, mode_notes, seconds = compare_mode(
                args, repo, inputs, mode, handoff_sdcs, modes[mode], out_dir)
            checked += 1
            failed += bool(mode_findings)
            findings += [f"FAIL {args.level} {mode}: {finding}" for finding in mode_findings]
            notes += [f"note {args.level} {mode}: {note}" for note in mode_notes]
            table += [(mode, row) for row in rows]
            sessions.append((mode, seconds))
        cannot_run = None
    except CannotRun as error:
        cannot_run = str(error)

    # Worst slacks in ps, and the largest difference at any one endpoint and at any one port
    lines = [f"{'mode':8} {'corner':7} {'setup hand-off':>15} {'setup repo':>11} {'hold hand-off':>14} "
             f"{'hold repo':>10} {'endpoints':>10} {'endpoint difference':>20} {'port difference':>16}"]
    for mode, row in table:
        setup, hold = row["setup"], row["hold"]
        endpoint_difference = max(row["setup_endpoint_difference"], row["hold_endpoint_difference"])
        port_difference = max(row["setup_port_difference"], row["hold_port_difference"])
        lines.append(f"{mode:8} {row['corner']:7} {describe(setup[0], 3):>15} {describe(setup[1], 3):>11} "
                     f"{describe(hold[0], 3):>14} {describe(hold[1], 3):>10} {row['setup_endpoints']:>10} "
                     f"{endpoint_difference:>20.4f} {port_difference:>16.4f}")
    for mode, mode_seconds in sessions:
        lines.append(f"sessions of {mode}: " + ", ".join(
            f"{corner} {ours:.0f} s and {theirs:.0f} s" for corner, ours, theirs in mode_seconds))
    lines += notes + findings
    total = time.monotonic() - started
    if cannot_run:
        lines.append(f"HANDOFF SDC CHECK CANNOT RUN: {args.level}: {cannot_run}")
    elif findings:
        lines.append(f"HANDOFF SDC CHECK FAIL: {args.level}, {failed} of {checked} modes, in {total:.0f} s")
    else:
        lines.append(f"HANDOFF SDC CHECK PASS: {args.level}, {checked} modes at {', '.join(args.corners)}, "
                     f"every port and endpoint within {args.tolerance} ps, in {total:.0f} s")

    if args.case:
        match = None
        if case and not cannot_run:
            match = next((line for line in findings if re.search(case["expect"], line)), None)
        if match:
            lines.append(f"SELF-TEST PASS: case {args.case.stem} fails as it must: {match}")
        else:
            expected = case.get("expect") if case else None
            lines.append(f"SELF-TEST FAIL: case {args.case.stem} did not fail with {expected!r}")
        status = 0 if match else 1
        lines.append(f"{int(status == 0)} passed, {int(status != 0)} failed")
    else:
        status = 2 if cannot_run else 1 if findings else 0
        lines.append(f"{checked - failed} passed, {failed + bool(cannot_run)} failed")

    out_root.mkdir(parents=True, exist_ok=True)
    report = out_root / (f"case_{args.case.stem}.rpt" if args.case else "report.rpt")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
