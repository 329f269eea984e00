#!/usr/bin/env python3
"""Copy of a netlist with the scan inputs of two chains' flops swapped, for the
shift simulation's failing case."""

import argparse
import re
import sys


def flop_at(report, chain, position):
    current = None
    with open(report) as handle:
        for line in handle:
            if match := re.match(r"^chain (\d+) ", line):
                current = int(match.group(1))
            elif current == chain and (match := re.match(r"^\s*(\d+) (\S+) ", line)):
                if int(match.group(1)) == position:
                    return match.group(2).replace("\\", "")
    sys.exit(f"{report}: chain {chain} has no flop at position {position}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the top's scan_chains.rpt")
    parser.add_argument("--chains", type=int, nargs=2, default=[0, 1])
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    names = [flop_at(args.report, chain, args.position) for chain in args.chains]
    with open(args.netlist) as handle:
        text = handle.read()

    # Instances are written one pin a line, the escaped name followed by a space
    spans = []
    for name in names:
        start = text.find(f" \\{name}  (")
        if start < 0:
            sys.exit(f"{args.netlist}: no instance {name}")
        end = text.index(");", start)
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
        if pin is None:
            sys.exit(f"{args.netlist}: {name} has no SI pin")
        spans.append(pin)

    first, second = sorted(spans, key=lambda pin: pin.start())
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"swapped SI of {names[0]} (chain {args.chains[0]}) and {names[1]} (chain {args.chains[1]}) "
          f"at position {args.position}")


if __name__ == "__main__":
    main()
