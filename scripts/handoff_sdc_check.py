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

CORNERS = {"slow": "SS", "fast": "FF"}
# Both corners in one session, as the flow's stages and the resolved files' writer time
# them, and then each corner alone, with only its own libraries. The repository's files
# pick the port budgets' reference register from the corners loaded, and another register
# shares another length of clock tree with each port's register, so its port slacks can
# move by several ps. Where the two sessions name different registers, only the worst
# slacks are held to the tolerance.
CORNER_SETS = [("slow", "fast"), ("slow",), ("fast",)]
SIDES = {"max": "setup", "min": "hold"}
TOLERANCE_PS = 1.0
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


def sign_off_modes(repo, level):
    """Modes of a level and their SDC files, as sign-off reads them."""
    modes = {}
    pending = [repo / "signoff" / f"{level}.toml"]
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
        raise CannotRun(f"signoff/{level}.toml names no mode")
    return modes


def macro_masters(repo, level):
    path = repo / "flow" / level / "config.tcl"
    match = re.search(r"^set macro_masters \{([^}]*)\}", path.read_text(), re.M) if path.is_file() else None
    if match is None:
        raise CannotRun(f"{path} sets no macro_masters")
    return match.group(1).split()


def session_inputs(args, repo):
    """Libraries, LEF, netlist and parasitics of the level, as the integrator gets them."""
    platform = args.platform
    lib_dir = platform / "lib" / "NLDM"
    lefs = [platform / "lef" / name for name in CELL_LEFS]
    libs = {}
    for corner, code in CORNERS.items():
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
    for macro in macro_masters(repo, args.level):
        kit_lib = lib_dir / f"{macro}.lib"
        if kit_lib.is_file():
            lefs.append(platform / "lef" / f"{macro}.lef")
            for corner in CORNERS:
                libs[corner].append(kit_lib)
        else:
            macro_dir = args.handoff.parent / macro
            lefs.append(macro_dir / f"{macro}.lef")
            for corner in CORNERS:
                libs[corner].append(macro_dir / f"{macro}_{corner}.lib")
    env = {
        "CHECK_TOP": args.level,
        "CHECK_NETLIST": str(args.handoff / f"{args.level}.v"),
        "CHECK_LEFS": " ".join(str(path) for path in lefs),
    }
    for corner, code in CORNERS.items():
        env[f"CHECK_LIBS_{corner}"] = " ".join(str(path) for path in libs[corner])
        env[f"CHECK_SPEF_{corner}"] = str(args.handoff / f"{args.level}_{code}.spef")
    needed = lefs + libs["slow"] + libs["fast"] + [pathlib.Path(env["CHECK_NETLIST"])]
    needed += [pathlib.Path(env[f"CHECK_SPEF_{corner}"]) for corner in CORNERS]
    for path in needed:
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
    return env


def run_session(args, repo, inputs, source, sdc_files, corners, out_dir, cwd):
    """One timer session; returns its summary, endpoint slacks and messages met while the SDC was read."""
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in list(out_dir.glob("*.tsv")) + list(out_dir.glob("*.rpt")) + list(out_dir.glob("*.sdc")):
        stale.unlink()
    log = out_dir / "session.log"
    env = dict(os.environ, **inputs, CHECK_SOURCE=source, CHECK_OUT=str(out_dir), CHECK_CORNERS=" ".join(corners),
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

    summary = read_summary(out_dir / "summary.tsv", corners)
    endpoints = {}
    for corner in corners:
        for side in SIDES:
            endpoints[corner, side] = read_endpoints(out_dir / f"endpoints_{corner}_{side}.tsv")
    summary["wall_seconds"] = seconds
    summary["references"] = references(out_dir / "resolved.sdc")
    return summary, endpoints, messages


def references(path):
    """Registers that the port budgets of a resolved file count from."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    found = re.findall(r"-reference_pin \[get_pins (?:\{([^}]*)\}|([^\s\]]+))\]", path.read_text())
    return sorted({braced or bare for braced, bare in found})


def read_summary(path, corners):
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
    numbers += [f"{kind}_{corner}_{side}" for kind in ("timed", "worst") for corner in corners for side in SIDES]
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


def compare_mode(args, repo, inputs, mode, handoff_sdc, repo_sdcs, out_dir):
    """Findings of one mode, one row of figures for each session and corner, and the sessions' times."""
    findings, notes, rows, seconds = [], [], [], []
    if not handoff_sdc.is_file():
        raise CannotRun(f"{handoff_sdc} is missing")
    faults = self_contained(handoff_sdc)
    if faults:
        findings.append(f"not self-contained: {len(faults)} calls, first {', '.join(faults[:3])}")

    for corners in CORNER_SETS:
        label = "_".join(corners)
        handoff, handoff_ends, handoff_messages = run_session(
            args, repo, inputs, "handoff", [handoff_sdc.resolve()], corners, out_dir / label / "handoff",
            args.handoff)
        reference, reference_ends, reference_messages = run_session(
            args, repo, inputs, "repository", [repo / name for name in repo_sdcs], corners,
            out_dir / label / "repository", repo)
        seconds.append((label, handoff["wall_seconds"], reference["wall_seconds"]))
        session = " and ".join(corners) + (" in one session" if len(corners) > 1 else " alone")
        found = []
        same_reference = handoff["references"] == reference["references"]
        if not same_reference:
            their_registers = ", ".join(reference["references"]) or "no register"
            our_registers = ", ".join(handoff["references"]) or "no register"
            picked = f"the repository's files count port budgets from {their_registers}, " \
                     f"the hand-off file from {our_registers}"
            if len(corners) == len(CORNERS):
                found.append(picked)
            else:
                notes.append(f"{session}: {picked}")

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

        for corner in corners:
            row = {"session": label, "corner": corner}
            for side, check in SIDES.items():
                ours, theirs = handoff[f"worst_{corner}_{side}"], reference[f"worst_{corner}_{side}"]
                row[check] = (ours, theirs)
                if ours is None or theirs is None:
                    if ours is not theirs:
                        found.append(f"{corner} {check}: worst slack {describe(ours)} ps "
                                     f"against {describe(theirs)} ps")
                elif abs(ours - theirs) > args.tolerance:
                    found.append(f"{corner} {check}: worst slack {ours:+.3f} ps against {theirs:+.3f} ps")
                ends, reference_side = handoff_ends[corner, side], reference_ends[corner, side]
                untimed = sorted(set(reference_side) - set(ends))
                extra = sorted(set(ends) - set(reference_side))
                shared = set(ends) & set(reference_side)
                moved = sorted(pin for pin in shared if abs(ends[pin] - reference_side[pin]) > args.tolerance)
                if untimed:
                    found.append(f"{corner} {check}: {len(untimed)} endpoints untimed, first {untimed[0]}")
                if extra:
                    found.append(f"{corner} {check}: {len(extra)} endpoints timed only here, first {extra[0]}")
                if moved:
                    pin = moved[0]
                    text = f"{corner} {check}: {len(moved)} endpoint slacks differ by over {args.tolerance} ps, " \
                           f"first {pin} at {ends[pin]:+.3f} against {reference_side[pin]:+.3f}"
                    if same_reference:
                        found.append(text)
                    else:
                        notes.append(f"{session}: {text}")
                row[f"{check}_endpoints"] = len(ends)
                differences = [abs(ends[pin] - reference_side[pin]) for pin in shared]
                row[f"{check}_difference"] = max(differences, default=0.0)
            rows.append(row)

        findings += [f"{session}: {finding}" for finding in found]
        notes += [f"{session}: repository's files: {message}" for message in dict.fromkeys(reference_messages)]
        if reference["unconstrained"]:
            notes.append(f"{session}: repository's files leave endpoints unconstrained: "
                         f"{listing(reference['unconstrained'])}")
    return findings, rows, notes, seconds


def apply_case(case, repo, good_sdc, bad_sdc):
    """The bad file of a self-test case, made from the level's good one."""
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
    else:
        raise CannotRun("the case neither copies, renames nor drops anything")
    if changed == text:
        raise CannotRun(f"the case changes nothing in {good_sdc}")
    bad_sdc.parent.mkdir(parents=True, exist_ok=True)
    bad_sdc.write_text(changed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["vlsu_bank", "vlsu"])
    parser.add_argument("--handoff", type=pathlib.Path, help="the level's hand-off folder")
    parser.add_argument("--sdc-dir", type=pathlib.Path,
                        help="folder of the resolved files, default the hand-off folder")
    parser.add_argument("--modes", nargs="+", help="default: every sign-off mode of the level")
    parser.add_argument("--case", type=pathlib.Path, help="self-test: a bad file made by this case must fail")
    parser.add_argument("--out", type=pathlib.Path,
                        help="folder of the reports, one for each level; default $HANDOFF_SDC_CHECK_DIR "
                             "or build/handoff_sdc_check")
    parser.add_argument("--platform", type=pathlib.Path,
                        default=os.environ.get("PLATFORM_DIR")
                        or pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--libs-slow", help="cell libraries of the slow corner, default the kit's SS files")
    parser.add_argument("--libs-fast", help="cell libraries of the fast corner, default the kit's FF files")
    parser.add_argument("--run", default=os.environ.get("PNR_RUN"),
                        help="command that runs a Tcl script in the timer, default $PNR_RUN")
    parser.add_argument("--timeout", type=float, default=SESSION_TIMEOUT_S, help="seconds for each session")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    args = parser.parse_args()

    repo = pathlib.Path.cwd().resolve()
    args.handoff = (args.handoff or repo / "build" / "handoff" / args.level).resolve()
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
        modes = sign_off_modes(repo, args.level)
        if args.case:
            try:
                case = tomllib.loads(args.case.read_text())
            except (OSError, tomllib.TOMLDecodeError) as error:
                raise CannotRun(f"cannot read {args.case}: {error}") from None
            if not {"level", "mode", "expect"} <= set(case):
                raise CannotRun(f"{args.case} needs level, mode and expect")
            if case["level"] != args.level:
                raise CannotRun(f"{args.case} is a case of {case.get('level')}, not {args.level}")
            args.modes = [case["mode"]]
        for mode in args.modes or []:
            if mode not in modes:
                raise CannotRun(f"{args.level} has no mode {mode}")
        inputs = session_inputs(args, repo)
        for mode in args.modes or list(modes):
            handoff_sdc = sdc_dir / f"{args.level}_{mode}.sdc"
            out_dir = out_root / mode
            if case:
                out_dir = out_root / "cases" / args.case.stem
                bad_sdc = out_dir / f"{args.level}_{mode}.sdc"
                apply_case(case, repo, handoff_sdc, bad_sdc)
                handoff_sdc = bad_sdc
            mode_findings, rows, mode_notes, seconds = compare_mode(
                args, repo, inputs, mode, handoff_sdc, modes[mode], out_dir)
            checked += 1
            failed += bool(mode_findings)
            findings += [f"FAIL {args.level} {mode}: {finding}" for finding in mode_findings]
            notes += [f"note {args.level} {mode}: {note}" for note in mode_notes]
            table += [(mode, row) for row in rows]
            sessions.append((mode, seconds))
        cannot_run = None
    except CannotRun as error:
        cannot_run = str(error)

    # Worst slacks in ps, and the largest difference at any one endpoint
    lines = [f"{'mode':8} {'session':10} {'corner':6} {'setup hand-off':>15} {'setup repo':>11} "
             f"{'hold hand-off':>14} {'hold repo':>10} {'endpoints':>10} {'largest difference':>19}"]
    for mode, row in table:
        setup, hold = row["setup"], row["hold"]
        difference = max(row["setup_difference"], row["hold_difference"])
        lines.append(f"{mode:8} {row['session']:10} {row['corner']:6} {describe(setup[0], 3):>15} "
                     f"{describe(setup[1], 3):>11} {describe(hold[0], 3):>14} {describe(hold[1], 3):>10} "
                     f"{row['setup_endpoints']:>10} {difference:>19.4f}")
    for mode, mode_seconds in sessions:
        lines.append(f"sessions of {mode}: " + ", ".join(
            f"{label} {ours:.0f} s and {theirs:.0f} s" for label, ours, theirs in mode_seconds))
    lines += notes + findings
    total = time.monotonic() - started
    if cannot_run:
        lines.append(f"HANDOFF SDC CHECK CANNOT RUN: {args.level}: {cannot_run}")
    elif findings:
        lines.append(f"HANDOFF SDC CHECK FAIL: {args.level}, {failed} of {checked} modes, in {total:.0f} s")
    else:
        lines.append(f"HANDOFF SDC CHECK PASS: {args.level}, {checked} modes within {args.tolerance} ps, "
                     f"in {total:.0f} s")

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
