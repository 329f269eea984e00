#!/usr/bin/env python3
"""Collect the flat timing runs into one table and fail on any miss."""

import argparse
import math
import pathlib
import re
import sys

NUMBERS = [
    "setup_wns_ps", "setup_tns_ps", "setup_violations",
    "hold_wns_ps", "hold_tns_ps", "hold_violations",
    "endpoints", "unconstrained", "unused_inputs", "unannotated", "banks",
    "into_banks_setup_ps", "into_banks_hold_ps", "out_of_banks_setup_ps", "out_of_banks_hold_ps",
    "top_insertion_ps", "bank_insertion_ps", "seconds", "peak_mb",
]
PATHS = ["into_banks_setup_path", "out_of_banks_setup_path", "into_banks_hold_path", "out_of_banks_hold_path"]
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}
SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")

# The path reports carry one decimal, as the summary does.
ROUNDING_PS = 0.11


class Unreadable(Exception):
    pass


def read_summary(folder):
    path = folder / "summary.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    values = {}
    lists = {"unconstrained_endpoint": [], "constraint_warning": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, tab, value = line.partition("\t")
        if not tab:
            raise Unreadable(f"{path}:{number}: no value")
        if key in lists:
            lists[key].append(value)
        else:
            values[key] = value
    for key in ["mode", "corner", "bank_clock_pin_ps", "clk_reference"] + NUMBERS + PATHS:
        if key not in values:
            raise Unreadable(f"{path}: no {key}")
    for key in NUMBERS:
        try:
            values[key] = float(values[key])
        except ValueError:
            raise Unreadable(f"{path}: {key} is not a number: {values[key]!r}") from None
        if math.isnan(values[key]):
            raise Unreadable(f"{path}: {key} was not measured")
    values["unconstrained_endpoints"] = lists["unconstrained_endpoint"]
    values["constraint_warnings"] = lists["constraint_warning"]
    return values


def worst_in_report(path):
    """Least slack of all paths in a path report."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    slacks = [float(match.group(1)) for match in map(SLACK_LINE.match, path.read_text().splitlines()) if match]
    if not slacks:
        raise Unreadable(f"{path} holds no path")
    return min(slacks)


def signoff_worst(folder, mode, corner, layout):
    """Worst setup and hold slack of the top's sign-off run, in ps, or None."""
    if folder is None:
        return None
    facts = folder / "timing" / mode / SIGNOFF_CORNER[corner] / "sta.tsv"
    if not facts.is_file():
        return None
    worst = {"earlier": layout is not None and layout.is_file() and layout.stat().st_mtime > facts.stat().st_mtime}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2]) * 1000.0
    if set(worst) != {"earlier", "max", "min"}:
        raise Unreadable(f"{facts}: no worst setup and hold slack")
    return worst


def check_run(values, folder):
    problems = []
    label = f"{values['mode']} at {values['corner']}"
    for side, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
        reported = worst_in_report(folder / report)
        if abs(reported - values[f"{side}_wns_ps"]) > ROUNDING_PS:
            problems.append(f"{label}: {report} shows {reported} ps, the summary {values[f'{side}_wns_ps']} ps")
        if values[f"{side}_wns_ps"] < 0 or values[f"{side}_violations"] > 0:
            problems.append(f"{label}: {side} slack {values[f'{side}_wns_ps']} ps "
                            f"at {values[f'{side}_violations']:.0f} endpoints")
    if values["banks"] != 8:
        problems.append(f"{label}: {values['banks']:.0f} banks timed, not 8")
    if values["unannotated"] > 0:
        problems.append(f"{label}: {values['unannotated']:.0f} loaded drivers without parasitics")
    for name in values["unconstrained_endpoints"]:
        problems.append(f"{label}: unconstrained endpoint {name}")
    for warning in values["constraint_warnings"]:
        problems.append(f"{label}: {warning}")
    return problems


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="report folder of each mode and corner")
    parser.add_argument("--signoff", type=pathlib.Path, help="the top's sign-off output, for comparison")
    parser.add_argument("--layout", type=pathlib.Path, help="the top's final layout, to tell whether sign-off saw it")
    parser.add_argument("--output", type=pathlib.Path, help="summary report to write")
    arguments = parser.parse_args()

    problems = []
    runs = []
    for folder in arguments.runs:
        try:
            values = read_summary(folder)
            problems += check_run(values, folder)
            runs.append(values)
        except Unreadable as error:
            problems.append(f"cannot run: {error}")

    lines = ["Flat timing, both levels' final netlists and parasitics (ps)", ""]
    if runs:
        rows = [["mode", "corner", "setup", "hold", "endpoints", "unconstrained", "into banks s/h",
                 "out of banks s/h", "insertion top/bank", "bank clk pins", "sign-off s/h", "s", "MB"]]
        for values in runs:
            try:
                signoff = signoff_worst(arguments.signoff, values["mode"], values["corner"], arguments.layout)
            except Unreadable as error:
                problems.append(f"cannot compare: {error}")
                signoff = None
            rows.append([
                values["mode"], values["corner"],
                f"{values['setup_wns_ps']:.1f}", f"{values['hold_wns_ps']:.1f}",
                f"{values['endpoints']:.0f}",
                f"{len(values['unconstrained_endpoints'])} (+{values['unused_inputs']:.0f} unused inputs)",
                f"{values['into_banks_setup_ps']:.1f} / {values['into_banks_hold_ps']:.1f}",
                f"{values['out_of_banks_setup_ps']:.1f} / {values['out_of_banks_hold_ps']:.1f}",
                f"{values['top_insertion_ps']:.1f} / {values['bank_insertion_ps']:.1f}",
                values["bank_clock_pin_ps"].replace(" ", " to "),
                "-" if signoff is None else
                f"{signoff['max']:.1f} / {signoff['min']:.1f}{' *' if signoff['earlier'] else ''}",
                f"{values['seconds']:.0f}", f"{values['peak_mb']:.0f}",
            ])
        lines += table(rows)
        if any(row[-3].endswith("*") for row in rows[1:]):
            lines += ["", "* Sign-off timed an earlier layout than the one timed here."]
        lines += ["", "Worst paths across the bank boundary, and the register that the clk port budgets count from", ""]
        for values in runs:
            for key in PATHS + ["clk_reference"]:
                lines.append(f"{values['mode']:8} {values['corner']:5} {key.removesuffix('_path'):20} {values[key]}")
    lines.append("")
    lines += [f"FAIL {problem}" for problem in problems] or ["PASS every mode and corner"]
    text = "\n".join(lines) + "\n"
    if arguments.output:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
