#!/usr/bin/env python3
"""Compare a top's LEF pins with those of the release whose slot it takes."""

import argparse
import os
import re
import sys
import tomllib

TOLERANCE_UM = 0.0005


class InputError(Exception):
    pass


def read_lef(path):
    """Returns the macro's name, size and pins (direction, use and shapes by layer)."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    macro, size, pins = None, None, {}
    pin = layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    raise InputError(f"{path}:{number}: a second macro, {words[1]}")
                macro = words[1]
            elif key == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                if pin in pins:
                    raise InputError(f"{path}:{number}: pin {pin} twice")
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is not None and key == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and key == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                if layer is None:
                    raise InputError(f"{path}:{number}: a shape of {pin} before its layer")
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise InputError(f"{path}:{number}: unreadable shape: {raw.strip()}")
                pins[pin]["shapes"].append((layer, box))
            elif pin is not None and key == "POLYGON":
                raise InputError(f"{path}:{number}: polygon pin shapes are not compared")
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
    if macro is None or size is None:
        raise InputError(f"{path} holds no macro with a size")
    if not pins:
        raise InputError(f"{path} holds no pins")
    return macro, size, pins


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    order = lambda shape: (shape[0], shape[1])
    return all(a[0] == b[0] and same_box(a[1], b[1]) for a, b in zip(sorted(first, key=order), sorted(second, key=order)))


def compare(reference_path, layout_path):
    """Returns the differences between the two LEFs, and the number of pins compared."""
    reference_macro, reference_size, reference = read_lef(reference_path)
    macro, size, pins = read_lef(layout_path)
    faults = []
    if macro != reference_macro:
        faults.append(f"macro {macro} against {reference_macro}")
    if not same_box(size, reference_size):
        faults.append(f"size {size[0]:.3f} x {size[1]:.3f} um against {reference_size[0]:.3f} x {reference_size[1]:.3f}")
    for name in sorted(set(reference) - set(pins)):
        faults.append(f"{name}: missing")
    for name in sorted(set(pins) - set(reference)):
        faults.append(f"{name}: not in the reference")
    for name in sorted(set(pins) & set(reference)):
        ours, theirs = pins[name], reference[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                faults.append(f"{name}: {key} {ours[key]} against {theirs[key]}")
        if not same_shapes(ours["shapes"], theirs["shapes"]):
            layers = sorted({shape[0] for shape in ours["shapes"]})
            faults.append(f"{name}: shapes differ ({len(ours['shapes'])} on {' '.join(layers)}, first "
                          f"{ours['shapes'][0][1] if ours['shapes'] else None} against "
                          f"{len(theirs['shapes'])}, first {theirs['shapes'][0][1] if theirs['shapes'] else None})")
    return faults, len(reference)


def report(faults, count, reference, layout):
    if faults:
        for fault in faults[:40]:
            print(f"FAULT {fault}")
        if len(faults) > 40:
            print(f"... {len(faults) - 40} more")
        print(f"top pins: FAIL, {len(faults)} difference(s) between {layout} and {reference}")
        return 1
    print(f"top pins: PASS, {count} pins of {layout} equal those of {reference} in name, direction, layer and shape")
    return 0


def run_case(path, reference, work):
    """Moves one pin of the reference in a copy, which the comparison must fail on."""
    with open(path, "rb") as handle:
        case = tomllib.load(handle)
    pin, (dx, dy), expect = case["pin"], case["move_um"], case["expect"]
    os.makedirs(work, exist_ok=True)
    moved = os.path.join(work, os.path.basename(path).replace(".toml", ".lef"))
    inside, count = False, 0
    with open(reference) as source, open(moved, "w") as target:
        for line in source:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif words[:2] == ["END", pin]:
                inside = False
            elif inside and words and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                line = f"        RECT  {x1 + dx:g} {y1 + dy:g} {x2 + dx:g} {y2 + dy:g} ;\n"
                count += 1
            target.write(line)
    if count == 0:
        print(f"case {path}: pin {pin} has no shape in {reference}")
        return 1
    faults, _ = compare(reference, moved)
    found = [fault for fault in faults if re.search(expect, fault)]
    if found:
        print(f"case {os.path.basename(path)} fails as it must: {found[0]}")
        return 0
    print(f"case {os.path.basename(path)}: no fault matching '{expect}' among {faults}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="LEF of the top whose slot the layout takes")
    parser.add_argument("--case", action="append", default=[], help="bad case to run instead of the comparison")
    parser.add_argument("--work", default="build/top_pins", help="folder for the cases' copies")
    parser.add_argument("layout", nargs="?", help="LEF of the top to check")
    args = parser.parse_args()
    try:
        if args.case:
            return max(run_case(case, args.reference, args.work) for case in args.case)
        if args.layout is None:
            parser.error("give the layout's LEF or a case")
        faults, count = compare(args.reference, args.layout)
        return report(faults, count, args.reference, args.layout)
    except (InputError, KeyError, ValueError, OSError) as error:
        print(f"top pins: CANNOT RUN: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
