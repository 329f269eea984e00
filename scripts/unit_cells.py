#!/usr/bin/env python3
"""Cells of the top's synthesized netlist by unit, as a reStructuredText table."""

import argparse
import re
import sys
from collections import defaultdict

# Units, in the order of the table. Registers keep their hierarchical names in
# the netlist, so each register goes to the unit whose pattern its name matches.
UNITS = [
    ("input buffers", r"u_core\.u_(load|store)_input\."),
    ("store queue", r"u_core\.u_store_queue\."),
    ("hazard compare", None),
    ("order and commit", r"u_core\.u_order\."),
    ("load dispatch", r"u_core\.u_load_dispatch\."),
    ("return crossbar and buffer", r"u_core\.u_return\."),
    ("completion", r"u_core\.u_complete\."),
    ("core status and events", r"u_core\.[^.]+$"),
    ("register port", r"u_csr\."),
    ("TAP", r"u_tap\."),
    ("MBIST controller", r"u_mbist\."),
    ("reset synchronizer", r"u_reset_sync\."),
]
SHARED = "shared"
NAMES = [name for name, _ in UNITS] + [SHARED]
INDEX = {name: position for position, name in enumerate(NAMES)}

# Ports by unit; the clock and the scan pins belong to no unit
PORTS = [
    ("input buffers", ("ld_req_", "st_req_")),
    ("order and commit", ("req_flush",)),
    ("return crossbar and buffer", ("ld_rsp_",)),
    ("completion", ("cpl_",)),
    ("register port", ("csr_",)),
    ("TAP", ("tck", "tms", "tdi", "tdo", "trst_n")),
    ("reset synchronizer", ("rst_n", "test_mode")),
]
UNOWNED_PORTS = ("clk", "scan_en", "scan_in", "scan_out")

# The hazard compare has no registers of its own. It is the logic that reads
# the load buffer head against the queued store beats, with the accept pointer
# for their age, and nothing else.
HAZARD_NEEDS = {"input buffers", "store queue"}
HAZARD_ALLOWS = {"input buffers", "store queue", "order and commit"}

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
CLOCK_PINS = {"CLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
PARTITION = "vlsu_bank"

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([\w\s,]+);", re.M)


def fail(message):
    sys.exit(f"unit_cells: {message}")


def unit_of_register(name):
    for unit, pattern in UNITS:
        if pattern is not None and re.match(pattern, name):
            return unit
    return None


def unit_of_port(name):
    base = name.split("[")[0]
    if base in UNOWNED_PORTS:
        return None
    for unit, prefixes in PORTS:
        if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes):
            return unit
    fail(f"port {name} belongs to no unit")


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"^module\s+{re.escape(top)}\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"{path} holds no module {top}")
    body = match.group(1)

    # Port directions
    directions = {}
    for kind, _, high, low, names in DECLARATION.findall(body):
        for name in (word.strip() for word in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    directions[f"{name}[{bit}]"] = kind
            else:
                directions[name] = kind
    if not directions:
        fail(f"{path}: module {top} declares no ports")

    instances = []
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = []
        for pin, net in CONNECTION.findall(connections):
            nets = [part.strip() for part in net.strip("{} \n").split(",")] if net.startswith("{") else [net]
            pins.append((pin, [part for part in nets if part]))
        instances.append((cell, name.lstrip("\\"), pins))
    if not instances:
        fail(f"{path}: module {top} has no instances")
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path}: assign statements are not supported")
    return directions, instances


def classify(directions, instances):
    # Nodes are cells, registers, ports and partition pins. Each net has one driver.
    driver = {}
    sinks = defaultdict(list)
    cell_unit = []
    sequential = []
    partition_inputs = []
    for number, (cell, name, pins) in enumerate(instances):
        is_partition = cell == PARTITION
        is_register = bool(SEQUENTIAL.match(cell))
        unit = None
        if is_register:
            if name.startswith("_"):
                fail(f"register {name} ({cell}) has no hierarchical name")
            unit = unit_of_register(name)
            if unit is None:
                fail(f"register {name} matches no unit")
        elif not is_partition and not any(pin in OUTPUT_PINS for pin, _ in pins):
            fail(f"cell {name} ({cell}) has no known output pin")
        cell_unit.append(unit)
        sequential.append(is_register or is_partition)
        for pin, nets in pins:
            for net in nets:
                if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
                    continue
                if is_partition:
                    partition_inputs.append((number, net))
                elif pin in OUTPUT_PINS:
                    if net in driver:
                        fail(f"net {net} has two drivers")
                    driver[net] = number
                elif pin not in CLOCK_PINS:
                    sinks[net].append(number)

    # A partition pin drives its net unless a cell or an input port does
    for number, net in partition_inputs:
        if net in driver or directions.get(net) == "input":
            sinks[net].append(number)
        else:
            driver[net] = number

    # Sources and destinations of every combinational cell, as sets of units
    count = len(instances)
    fanin = [0] * count
    fanout = [0] * count
    fed_by = defaultdict(list)
    for net, readers in sinks.items():
        source = driver.get(net)
        if source is None:
            if directions.get(net) != "input":
                fail(f"net {net} has no driver")
            unit = unit_of_port(net)
            for reader in readers:
                if unit is not None:
                    fanin[reader] |= 1 << INDEX[unit]
            continue
        for reader in readers:
            fed_by[reader].append(source)
    for net, source in driver.items():
        if directions.get(net) == "output":
            unit = unit_of_port(net)
            if unit is not None:
                fanout[source] |= 1 << INDEX[unit]

    order = topological_order(count, fed_by, sequential)
    for node in order:
        for source in fed_by[node]:
            if sequential[source]:
                if cell_unit[source] is not None:
                    fanin[node] |= 1 << INDEX[cell_unit[source]]
            else:
                fanin[node] |= fanin[source]
    for node in list(range(count)):
        if sequential[node] and cell_unit[node] is not None:
            for source in fed_by[node]:
                if not sequential[source]:
                    fanout[source] |= 1 << INDEX[cell_unit[node]]
    for node in reversed(order):
        for source in fed_by[node]:
            if not sequential[source]:
                fanout[source] |= fanout[node]

    # A cell that serves one unit's registers belongs to it, else one that
    # only reads one unit's registers, else the hazard compare or shared
    hazard_needs = units_mask(HAZARD_NEEDS)
    hazard_allows = units_mask(HAZARD_ALLOWS)
    table = {name: [0, 0] for name in NAMES}
    partitions = 0
    for node, (cell, name, _) in enumerate(instances):
        if cell == PARTITION:
            partitions += 1
            continue
        if cell_unit[node] is not None:
            table[cell_unit[node]][0] += 1
            table[cell_unit[node]][1] += 1
            continue
        sources = fanin[node]
        destinations = fanout[node]
        if sources & hazard_needs == hazard_needs and sources & ~hazard_allows == 0:
            unit = "hazard compare"
        elif bin(destinations).count("1") == 1:
            unit = NAMES[destinations.bit_length() - 1]
        elif bin(sources).count("1") == 1:
            unit = NAMES[sources.bit_length() - 1]
        else:
            unit = SHARED
        table[unit][0] += 1
    return table, partitions


def units_mask(names):
    mask = 0
    for name in names:
        mask |= 1 << INDEX[name]
    return mask


def topological_order(count, fed_by, sequential):
    # Combinational cells only, sources first; a loop stops the script
    state = [0] * count
    order = []
    for start in range(count):
        if sequential[start] or state[start]:
            continue
        stack = [(start, iter(fed_by[start]))]
        state[start] = 1
        while stack:
            node, pending = stack[-1]
            advanced = False
            for source in pending:
                if sequential[source] or state[source] == 2:
                    continue
                if state[source] == 1:
                    fail(f"combinational loop through instance number {source}")
                state[source] = 1
                stack.append((source, iter(fed_by[source])))
                advanced = True
                break
            if not advanced:
                state[node] = 2
                order.append(node)
                stack.pop()
    return order


def print_table(table, partitions, source):
    total = sum(cells for cells, _ in table.values())
    rows = [(name, f"{table[name][0]:,}", f"{table[name][1]:,}",
             f"{100.0 * table[name][0] / total:.1f}%") for name in NAMES]
    rows.append(("top's logic", f"{total:,}", f"{sum(r for _, r in table.values()):,}", "100%"))
    rows.append(("bank partitions", f"{partitions:,}", "", ""))
    rows.append(("netlist", f"{total + partitions:,}", "", ""))
    header = ("unit", "cells", "registers", "share")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [row[column].rjust(widths[column]) for column in range(1, 4)]
        return "  ".join(cells).rstrip()

    print(f".. Generated by scripts/unit_cells.py from {source}")
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the top's synthesized netlist")
    parser.add_argument("--top", default="vlsu", help="module to count")
    args = parser.parse_args()

    directions, instances = read_netlist(args.netlist, args.top)
    table, partitions = classify(directions, instances)
    print_table(table, partitions, args.netlist)


if __name__ == "__main__":
    main()
