#!/usr/bin/env python3
"""Copies one RTL file with the reset of one register taken out, and a file list that uses the copy."""

import argparse
import os
import re
import sys

RESET_BRANCH = re.compile(r"\bif\s*\(\s*!\s*\w*rst_n\s*\)\s*begin\b")


def drop_reset(lines, register):
    """Deletes the assignments to the register inside reset branches."""
    assignment = re.compile(r"^\s*" + re.escape(register) + r"(\s*\[[^\]]*\])*\s*<=")
    kept, dropped, depth = [], [], 0
    for number, line in enumerate(lines, 1):
        if depth == 0 and RESET_BRANCH.search(line):
            depth = 1
            kept.append(line)
            continue
        if depth > 0:
            if assignment.match(line):
                dropped.append(number)
                continue
            for word in re.findall(r"\b(begin|end)\b", line):
                depth += 1 if word == "begin" else -1
                if depth == 0:
                    break
        kept.append(line)
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", required=True, help="file list of the bench")
    parser.add_argument("--source", required=True, help="RTL file as the list names it")
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True, help="folder for the copy and its file list")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    kept, dropped = drop_reset(lines, args.register)
    if not dropped:
        print(f"{args.source}: no reset of {args.register} found")
        return 1

    os.makedirs(args.out, exist_ok=True)
    copy = os.path.join(args.out, os.path.basename(args.source))
    with open(copy, "w") as handle:
        handle.writelines(kept)

    with open(args.files) as handle:
        entries = [line.strip() for line in handle]
    if args.source not in entries:
        print(f"{args.files} does not name {args.source}")
        return 1
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.writelines((copy if entry == args.source else entry) + "\n" for entry in entries)

    print(f"{copy}: reset of {args.register} taken out at line(s) {', '.join(map(str, dropped))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
