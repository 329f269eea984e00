#!/usr/bin/env python3
"""Fan-in cones of changed registers, from a new netlist, as Tcl for the ECO stage.

The cone of a register runs back from its D pin through combinational cells and
stops at register outputs, macro outputs and ports, whose names the routed
database shares with the new netlist. Gate and net names are not shared, so the
cone's cells and inner nets get new names with a prefix.
"""

import argparse
import fnmatch
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(parts):
    name = "".join(parts)
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path, module):
    """Instances of one module: name -> (master, {pin: net}), and its ports."""
    words = tokens(open(path).read())
    position = 0
    instances = {}
    ports = {}
    inside = False
    while position < len(words):
        word = words[position]
        if word == "module":
            inside = words[position + 1] == module
            position += 2
            while words[position] != ";":
                position += 1
            position += 1
            continue
        if not inside:
            position += 1
            continue
        if word == "endmodule":
            inside = False
            position += 1
            continue
        if word in ("input", "output", "inout", "wire"):
            direction = word
            position += 1
            width = None
            if words[position] == "[":
                msb = int(words[position + 1])
                lsb = int(words[position + 3])
                width = (msb, lsb)
                position += 5
            names = []
            while words[position] != ";":
                if words[position] != ",":
                    names.append(net_name([words[position]]))
                position += 1
            position += 1
            if direction != "wire":
                for name in names:
                    if width:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = direction
                    else:
                        ports[name] = direction
            continue
        if word == "assign":
            raise SystemExit(f"{path}: assign statements are not handled")
        # An instance: MASTER NAME ( .PIN(NET), ... );
        master = word
        name = net_name([words[position + 1]])
        position += 2
        if words[position] != "(":
            raise SystemExit(f"{path}: cannot parse near {master} {name}")
        position += 1
        pins = {}
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise SystemExit(f"{path}: cannot parse a pin of {name}")
            pin = words[position + 1]
            position += 3
            parts = []
            depth = 0
            while not (words[position] == ")" and depth == 0):
                if words[position] == "(":
                    depth += 1
                elif words[position] == ")":
                    depth -= 1
                parts.append(words[position])
                position += 1
            position += 1
            if parts and parts[0] == "{":
                # A bus pin joined to single nets, most significant first
                items = []
                current = []
                for part in parts[1:-1]:
                    if part == ",":
                        items.append(net_name(current))
                        current = []
                    else:
                        current.append(part)
                items.append(net_name(current))
                for bit, item in enumerate(reversed(items)):
                    pins[f"{pin}[{bit}]"] = item
            else:
                pins[pin] = net_name(parts) if parts else None
        position += 1
        if words[position] != ";":
            raise SystemExit(f"{path}: missing ';' after {name}")
        position += 1
        instances[name] = (master, pins)
    if not instances:
        raise SystemExit(f"{path}: module {module} has no instances")
    return instances, ports


def register_key(name):
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True,
                        help="file of register name patterns, one a line, # for comments")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions = lef_directions(arguments.lef)
    instances, ports = parse_netlist(arguments.netlist, arguments.top)

    patterns = []
    for line in open(arguments.registers):
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(line)
    if not patterns:
        raise SystemExit(f"{arguments.registers}: no register patterns")

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise SystemExit(f"no LEF direction for {master} ({name})")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f"{master} has no pin {pin} in the LEF")
            if direction == "OUTPUT" and net is not None:
                if net in drivers:
                    raise SystemExit(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    registers = sorted(name for name, (master, _) in instances.items()
                       if SEQUENTIAL.match(master)
                       and any(fnmatch.fnmatchcase(register_key(name), p) for p in patterns))
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(register_key(name), pattern) for name in registers):
            raise SystemExit(f"pattern {pattern} matches no register of {arguments.netlist}")

    # Walk back from each register's D pin
    cone = set()
    boundary = {}
    aliases = {}
    stack = []
    for register in registers:
        stack.append(instances[register][1]["D"])
    while stack:
        net = stack.pop()
        if net in boundary:
            continue
        if net in ports and ports[net] == "input":
            boundary[net] = ("port", net, "")
            continue
        if net not in drivers:
            raise SystemExit(f"net {net} has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        if SEQUENTIAL.match(master) or master not in directions or master.startswith("vlsu_") \
                or master.startswith("fakeram"):
            boundary[net] = ("cell", name, pin)
            continue
        if BUFFER.match(master):
            # Buffers are left to the layout's repair, so the cone reads the buffered net
            source = pins[next(p for p in pins if directions[master][p] == "INPUT")]
            aliases[net] = source
            boundary[net] = ("alias", source, "")
            stack.append(source)
            continue
        boundary[net] = ("new", "", "")
        if name in cone:
            continue
        cone.add(name)
        for input_pin, input_net in pins.items():
            if directions[master][input_pin] == "INPUT":
                if input_net is None:
                    raise SystemExit(f"{name}/{input_pin} is unconnected")
                stack.append(input_net)

    def reference(net):
        while net in aliases:
            net = aliases[net]
        kind, name, pin = boundary[net]
        if kind == "new":
            return f"{{new {{{arguments.prefix}{net}}}}}"
        if kind == "port":
            return f"{{port {{{net}}}}}"
        return f"{{cell {{{register_key(name)}}} {pin}}}"

    lines = [f"# Generated by scripts/eco_cone.py from {arguments.netlist}; do not edit",
             f"# {len(registers)} registers, {len(cone)} cells in their cones"]
    lines.append("set eco_cells {")
    for name in sorted(cone):
        lines.append(f"  {{{{{arguments.prefix}{name}}} {instances[name][0]}}}")
    lines.append("}")
    def resolved(net):
        while net in aliases:
            net = aliases[net]
        return net

    read_nets = {resolved(instances[register][1]["D"]) for register in registers}
    for name in cone:
        master, pins = instances[name]
        read_nets.update(resolved(net) for pin, net in pins.items() if directions[master][pin] == "INPUT")
    lines.append("set eco_pins {")
    for name in sorted(cone):
        master, pins = instances[name]
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT":
                # Outputs that only logic outside the cone reads stay open
                if net is None or net not in read_nets:
                    continue
                lines.append(f"  {{{{{arguments.prefix}{name}}} {pin} {{new {{{arguments.prefix}{net}}}}}}}")
            else:
                lines.append(f"  {{{{{arguments.prefix}{name}}} {pin} {reference(net)}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for register in registers:
        lines.append(f"  {{{{{register_key(register)}}} D {reference(instances[register][1]['D'])}}}")
    lines.append("}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(registers)} registers, {len(cone)} cone cells, "
          f"{sum(1 for b in boundary.values() if b[0] != 'new')} boundary nets")


if __name__ == "__main__":
    sys.exit(main())
