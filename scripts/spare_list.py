#!/usr/bin/env python3
"""Writes the hand-off list of a level's spare cells from its final DEF."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import InputError, Layout, Spares, load_library  # noqa: E402

COLUMNS = ["instance", "cell", "x_um", "y_um", "orientation", "inputs", "output"]


def pin_text(spares, name, pin):
    net = spares.connections.get(name, {}).get(pin)
    if net is None or all(terminal == (name, pin) for terminal in spares.layout.nets.get(net, [])):
        return f"{pin} open"
    return f"{pin}={net}"


def spare_lines(spares):
    layout = spares.layout
    lines = []
    for name in spares.names:
        master = layout.masters[name]
        (x, y), orient, _ = layout.placements[name]
        directions = layout.library.directions.get(master, {})
        inputs = [pin_text(spares, name, pin) for pin in sorted(directions) if directions[pin] == "INPUT"]
        outputs = [pin_text(spares, name, pin) for pin in sorted(directions) if directions[pin] == "OUTPUT"]
        lines.append("\t".join([name, master, f"{x:.3f}", f"{y:.3f}", orient, " ".join(inputs) or "-",
                                " ".join(outputs) or "-"]))
    return lines


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="One TSV row a spare: its place is the DEF's (lower-left corner of the placed cell), each "
               "input is given as PIN=net and an open output as 'PIN open'. Exits 1, and writes nothing, "
               "when the DEF holds no spares or a spare cluster breaks its rules.")
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the platform's: the bank's abstract")
    parser.add_argument("--out", required=True, help="TSV file to write")
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)

    try:
        layout = Layout(args.def_file, load_library(tuple(args.lef)))
        spares = Spares(layout)
        rows = [spares.composition(), spares.ties(), spares.outputs(), spares.clocks()]
    except InputError as error:
        print(f"spare list: could not run: {error}")
        return 1
    misses = [row for row in rows if not row[3]]
    for rule, target, measured, _ in misses:
        print(f"MISS {rule}: {measured}; target {target}")
    if misses:
        print(f"spare list: {layout.design} in {args.def_file} has no list, {len(misses)} rule(s) missed")
        return 1

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"# Spare cells of {layout.design} in {args.def_file}, written by scripts/spare_list.py\n")
        handle.write("\t".join(COLUMNS) + "\n")
        handle.write("\n".join(spare_lines(spares)) + "\n")
    print(f"spare list: {len(spares.names)} spares in {len(spares.clusters)} clusters of {layout.design} "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
