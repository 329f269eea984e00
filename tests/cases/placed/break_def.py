#!/usr/bin/env python3
"""Writes copies of a placed DEF, each with one fault that the placed checks must find."""

import argparse
import os
import re
import sys


def sections(text):
    """Start and end offsets of the COMPONENTS and SPECIALNETS sections."""
    spans = {}
    for name in ("COMPONENTS", "SPECIALNETS"):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        end = re.search(rf"^END {name}", text, re.M)
        if not start or not end:
            raise SystemExit(f"no {name} section")
        spans[name] = (start.start(), end.end())
    return spans


def site_width(text):
    """Step of the first row, in DEF units."""
    row = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M)
    if not row:
        raise SystemExit("no rows")
    return int(row.group(1))


def macro_lines(text, master):
    pattern = re.compile(rf"^(\s+- \S+ {re.escape(master)} \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \).*)$", re.M)
    found = list(pattern.finditer(text))
    if len(found) < 2:
        raise SystemExit(f"fewer than two {master} macros placed")
    return found


def replace(text, match, x, y):
    line = f"{match.group(1)}{x} {y}{match.group(4)}"
    return text[:match.start()] + line + text[match.end():]


def macro_overlap(text, master):
    """The second macro is moved onto the first."""
    first, second = macro_lines(text, master)[:2]
    return replace(text, second, first.group(2), first.group(3))


def macro_off_grid(text, master):
    """The first macro is moved east by half a site."""
    first = macro_lines(text, master)[0]
    return replace(text, first, int(first.group(2)) + site_width(text) // 2, first.group(3))


def unpowered(text, master):
    """The first cell's VDD pin is taken off the VDD net."""
    start, end = sections(text)["SPECIALNETS"]
    special = text[start:end]
    connection = re.search(r"\( (?!PIN\b)\S+ VDD \) ?", special)
    if not connection:
        raise SystemExit("no cell on the VDD net")
    special = special[:connection.start()] + special[connection.end():]
    return text[:start] + special + text[end:]


def grid_cut(text, master):
    """The VDD net loses its M5 straps, which join the rails to the M6 pins."""
    start, end = sections(text)["SPECIALNETS"]
    special = text[start:end]
    vdd = re.search(r"^\s+- VDD .*?;\s*$", special, re.M | re.S)
    if not vdd:
        raise SystemExit("no VDD special net")
    lines = vdd.group(0).split("\n")
    kept = [line for line in lines if not re.match(r"\s+NEW M5 ", line)]
    if len(kept) == len(lines):
        raise SystemExit("no M5 straps on VDD")
    special = special[:vdd.start()] + "\n".join(kept) + special[vdd.end():]
    return text[:start] + special + text[end:]


FAULTS = {
    "macro_overlap": macro_overlap,
    "macro_off_grid": macro_off_grid,
    "unpowered": unpowered,
    "grid_cut": grid_cut,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of the level")
    parser.add_argument("out", help="folder for the faulty copies, one FAULT.def each")
    parser.add_argument("--macro", required=True, help="master of the level's macros")
    parser.add_argument("faults", nargs="*", default=sorted(FAULTS), help=f"some of {', '.join(sorted(FAULTS))}")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    os.makedirs(args.out, exist_ok=True)
    for name in args.faults:
        if name not in FAULTS:
            parser.error(f"no fault named {name}")
        broken = FAULTS[name](text, args.macro)
        if broken == text:
            raise SystemExit(f"{name}: the DEF did not change")
        with open(os.path.join(args.out, f"{name}.def"), "w") as handle:
            handle.write(broken)
        print(f"{name}: {FAULTS[name].__doc__}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
