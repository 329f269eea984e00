#!/usr/bin/env python3
"""Holds the top's final netlist to its reset structure: rst_n reaches only the two
synchronizer flops, at their asynchronous clears and, through a gate with test_mode, at
their asynchronous sets."""

import argparse
import re
import sys
from collections import defaultdict

# Cells that pass a net on unchanged or inverted
REPEATER = re.compile(r"^(BUF|INV|HB)")

# Output pins of the kit's cells
OUTPUTS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}

# Cells with a clock, and the partitions
CLOCKED = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|vlsu_bank)")

SYNCHRONIZER = ["u_reset_sync.u_first", "u_reset_sync.u_second"]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL cannot run: {error}")
    start = text.find(f"module {top}")
    if start < 0:
        sys.exit(f"FAIL cannot run: module {top} is not in {path}")
    body = text[text.find(");", start) + 2:text.find("endmodule", start)]
    masters = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("wire", "input", "output", "inout", "assign"):
            continue
        name = clean(name)
        masters[name] = master
        for pin, net in CONNECTION.findall(pins):
            net = clean(net)
            if not net:
                continue
            if pin in OUTPUTS:
                outputs[name].append(net)
            else:
                loads[net].append((name, pin))
    if not masters:
        sys.exit(f"FAIL cannot run: no cell read from {path}")
    return masters, loads, outputs


def sinks_of(net, masters, loads, outputs):
    """Pins that a net reaches through repeaters, and the nets on the way"""
    sinks = []
    nets = set()
    queue = [net]
    while queue:
        current = queue.pop()
        if current in nets:
            continue
        nets.add(current)
        for cell, pin in loads.get(current, []):
            if REPEATER.match(masters[cell]):
                queue.extend(outputs[cell])
            else:
                sinks.append((cell, pin))
    return sinks, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="vlsu")
    args = parser.parse_args()

    masters, loads, outputs = read_netlist(args.netlist, args.top)
    reset_sinks, _ = sinks_of("rst_n", masters, loads, outputs)
    _, test_nets = sinks_of("test_mode", masters, loads, outputs)
    if not reset_sinks:
        sys.exit("FAIL cannot run: rst_n reaches no cell")
    inputs_of = defaultdict(set)
    for net, pins in loads.items():
        for cell, _ in pins:
            inputs_of[cell].add(net)

    faults = []
    clears = sorted(cell for cell, pin in reset_sinks if pin == "RESETN")
    if clears != SYNCHRONIZER:
        faults.append(f"rst_n clears {clears}, not the two synchronizer flops")
    for cell, pin in reset_sinks:
        if cell in SYNCHRONIZER and pin == "RESETN":
            continue
        if CLOCKED.match(masters[cell]):
            faults.append(f"rst_n reaches {cell}/{pin} ({masters[cell]}) without the synchronizer")
            continue
        if not inputs_of[cell] & test_nets:
            faults.append(f"rst_n reaches {cell}/{pin} ({masters[cell]}), which test_mode does not gate")
            continue
        # The test-mode gate may drive the synchronizer's sets and nothing else
        gate_sinks = []
        for net in outputs[cell]:
            gate_sinks.extend(sinks_of(net, masters, loads, outputs)[0])
        sets = sorted(sink for sink, sink_pin in gate_sinks if sink in SYNCHRONIZER and sink_pin == "SETN")
        others = sorted(f"{sink}/{sink_pin}" for sink, sink_pin in gate_sinks
                        if not (sink in SYNCHRONIZER and sink_pin == "SETN"))
        if sets != SYNCHRONIZER:
            faults.append(f"the test-mode gate {cell} sets {sets}, not the two synchronizer flops")
        if others:
            faults.append(f"rst_n reaches {', '.join(others[:4])} and {max(len(others) - 4, 0)} more "
                          f"through {cell} ({masters[cell]})")

    print("rst_n reaches " + ", ".join(f"{cell}/{pin}" for cell, pin in sorted(reset_sinks)))
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print("reset tree: FAIL")
        return 1
    print("reset tree: rst_n clears the two synchronizer flops and sets them through the test-mode gate, "
          "and meets nothing else")
    return 0


if __name__ == "__main__":
    sys.exit(main())
