#!/usr/bin/env python3
"""Expected scan chains for the shift simulation, from the stitcher's reports."""

import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+) \S+ \S+ length (\d+) inversions (\d+)$")
FLOP = re.compile(r"^\s*(\d+) \S+ \S+ \S+$")
SEGMENT = re.compile(r"^segment (\S+) scan_in\[(\d+)\] \S+ length (\d+) inversions (\d+)$")


def read_report(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if match := CHAIN.match(line):
                current = int(match.group(1))
                chains[current] = {"length": int(match.group(2)), "inversions": int(match.group(3)),
                                   "flops": 0, "segment": None}
            elif (match := FLOP.match(line)) and current is not None:
                if int(match.group(1)) != chains[current]["flops"]:
                    sys.exit(f"{path}: chain {current} skips position {chains[current]['flops']}")
                chains[current]["flops"] += 1
            elif (match := SEGMENT.match(line)) and current is not None:
                chains[current]["segment"] = (match.group(1), int(match.group(2)), int(match.group(3)))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's scan_chains.rpt")
    parser.add_argument("--bank", required=True, help="the bank's scan_chains.rpt")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("output")
    args = parser.parse_args()

    top = read_report(args.top)
    bank = read_report(args.bank)
    if sorted(top) != list(range(args.chains)):
        sys.exit(f"{args.top}: chains {sorted(top)}, expected 0 to {args.chains - 1}")

    # The top's report takes each segment's length from the bank's report of its
    # own placement, so a bank placed again since then shows up here.
    rows = []
    for chain in range(args.chains):
        entry = top[chain]
        if entry["segment"] is None:
            sys.exit(f"{args.top}: chain {chain} names no bank segment")
        instance, index, segment = entry["segment"]
        if index not in bank or bank[index]["flops"] != segment or bank[index]["length"] != segment:
            sys.exit(f"{args.top}: chain {chain} counts {segment} flops in {instance} segment {index}, "
                     f"the bank's report lists {bank.get(index, {}).get('flops')}")
        if entry["flops"] + segment != entry["length"]:
            sys.exit(f"{args.top}: chain {chain} lists {entry['flops']} top flops and {segment} in the "
                     f"segment, but gives length {entry['length']}")
        rows.append(f"{chain} {entry['length']} {entry['inversions']} {entry['flops']} {segment}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
