#!/usr/bin/env python3
"""Holds a placed level to its floorplan, scan and spare-cell targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# Cells that carry no logic and stay out of the utilization
UNCOUNTED = ("FILLER", "DECAP")

# Single-input cells that scan paths may pass through, and whether they invert
PASS_THROUGH = (("BUF", False), ("HB", False), ("INV", True))


def parse_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
                if match:
                    value = match.group(2).strip("{}").split()
                    settings[match.group(1)] = value if len(value) != 1 else value[0]
    return settings


class Lef:
    def __init__(self):
        self.sizes = {}
        self.pin_boxes = {}
        self.routing_layers = []

    def read(self, path):
        macro = pin = None
        use = None
        layer = None
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                key = words[0]
                if key == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif key == "TYPE" and macro is None and layer and words[1] == "ROUTING":
                    if layer not in self.routing_layers:
                        self.routing_layers.append(layer)
                elif key == "MACRO":
                    macro = words[1]
                elif key == "SIZE" and macro:
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif key == "PIN" and macro:
                    pin = words[1]
                    use = "SIGNAL"
                elif key == "USE" and pin:
                    use = words[1]
                elif key == "RECT" and pin and use == "SIGNAL":
                    box = [float(value) for value in words[1:5]]
                    self.pin_boxes.setdefault(macro, []).append(box)
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def level(self, layer):
        return self.routing_layers.index(layer) if layer in self.routing_layers else -1


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = set()
        self.special_layers = set()
        with open(path) as handle:
            text = handle.read()
        self.parse(text)

    def parse(self, text):
        section = None
        statement = []
        for line in text.splitlines():
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    self.die = [number / self.units for number in numbers[:4]]
                elif words[0] == "ROW":
                    self.add_row(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                self.add(section, statement)
                statement = []

    def add_row(self, words):
        x, y = float(words[3]), float(words[4])
        count, step = int(words[7]), float(words[11])
        self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))

    def add(self, section, words):
        name = words[1]
        if section == "COMPONENTS":
            component = {"master": words[2], "place": None, "orient": "N", "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["place"] = (float(words[index + 2]) / self.units,
                                          float(words[index + 3]) / self.units)
                    component["orient"] = words[index + 5]
                elif word == "HALO":
                    component["halo"] = [float(value) / self.units for value in words[index + 1:index + 5]]
            self.components[name] = component
        elif section == "PINS":
            pin = {"use": "SIGNAL", "layers": [], "place": None, "net": None}
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "LAYER":
                    box = [float(value) / self.units for value in
                           (words[index + 3], words[index + 4], words[index + 7], words[index + 8])]
                    pin["layers"].append((words[index + 1], box))
                elif word in ("PLACED", "FIXED"):
                    pin["place"] = (float(words[index + 2]) / self.units,
                                    float(words[index + 3]) / self.units)
            self.pins[name] = pin
        elif section == "NETS":
            terminals = []
            index = 2
            while index < len(words) and words[index] == "(":
                terminals.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[name] = terminals
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                    self.net_layers.add(words[position + 1])
        elif section == "SPECIALNETS":
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                    self.special_layers.add(words[position + 1])


def oriented_box(place, orient, size, box=None):
    """Box of a cell, or of a shape inside it, after placement; DEF places the turned outline's corner."""
    width, height = size
    x0, y0, x1, y1 = box if box else (0.0, 0.0, width, height)
    if orient in ("N", "R0"):
        corners = (x0, y0, x1, y1)
    elif orient in ("FN", "MY"):
        corners = (width - x1, y0, width - x0, y1)
    elif orient in ("FS", "MX"):
        corners = (x0, height - y1, x1, height - y0)
    elif orient in ("S", "R180"):
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orient in ("W", "R90"):
        corners = (height - y1, x0, height - y0, x1)
    elif orient in ("E", "R270"):
        corners = (y0, width - x1, y1, width - x0)
    elif orient in ("FW", "MXR90"):
        corners = (y0, x0, y1, x1)
    else:
        corners = (height - y1, width - x1, height - y0, width - x0)
    return (place[0] + corners[0], place[1] + corners[1], place[0] + corners[2], place[1] + corners[3])


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def pin_edge(box, outline):
    """Edge of the outline that the box lies nearest to."""
    distances = {
        "west": box[0] - outline[0], "east": outline[2] - box[2],
        "south": box[1] - outline[1], "north": outline[3] - box[3],
    }
    return min(distances, key=distances.get)


class Check:
    def __init__(self, design, lef, settings):
        self.design = design
        self.lef = lef
        self.settings = settings
        self.misses = []
        self.lines = []

    def result(self, rule, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'MISS'} {rule}: {detail}")
        if not ok:
            self.misses.append(rule)

    def number(self, name):
        return float(self.settings[name])

    def band(self, name):
        low, high = self.settings[name]
        return float(low), float(high)

    def size(self, master):
        if master not in self.lef.sizes:
            raise SystemExit(f"no LEF for cell {master}")
        return self.lef.sizes[master]

    def words(self, name):
        value = self.settings.get(name, [])
        return value if isinstance(value, list) else [value]

    def macros(self):
        masters = self.words("macro_masters")
        return {name: item for name, item in self.design.components.items() if item["master"] in masters}

    def core(self):
        rows = self.design.rows
        heights = sorted({row[1] for row in rows})
        height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.27
        return (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + height)

    def outline(self, name):
        item = self.design.components[name]
        return oriented_box(item["place"], item["orient"], self.size(item["master"]))

    def utilization(self):
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        for item in self.design.components.values():
            if item["master"].startswith(UNCOUNTED):
                continue
            width, height = self.size(item["master"])
            used += width * height
        value = used / core_area
        low, high = self.band("utilization_band")
        self.result("utilization", low <= value <= high,
                    f"{100 * value:.1f}% of the core, band {100 * low:.0f} to {100 * high:.0f}%")

    def aspect(self):
        x0, y0, x1, y1 = self.design.die
        value = (x1 - x0) / (y1 - y0)
        low, high = self.band("aspect_band")
        self.result("aspect", low <= value <= high,
                    f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {value:.2f}:1, band {low} to {high}")

    def pins(self):
        die = self.design.die
        edge = self.settings["pin_edge"]
        top = self.lef.level(self.settings["top_signal_layer"])
        off_edge, too_high, unplaced, count = [], [], [], 0
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            count += 1
            if pin["place"] is None or not pin["layers"]:
                unplaced.append(name)
                continue
            for layer, box in pin["layers"]:
                absolute = (pin["place"][0] + box[0], pin["place"][1] + box[1],
                            pin["place"][0] + box[2], pin["place"][1] + box[3])
                if pin_edge(absolute, die) != edge or min(
                        absolute[0] - die[0], die[2] - absolute[2],
                        absolute[1] - die[1], die[3] - absolute[3]) > 0.001:
                    if name not in off_edge:
                        off_edge.append(name)
                if self.lef.level(layer) > top or self.lef.level(layer) < 0:
                    too_high.append(f"{name} on {layer}")
        self.result("pin_side", not off_edge and not unplaced,
                    f"{count} signal pins, {len(off_edge)} off the {edge} edge"
                    + (f" ({', '.join(off_edge[:5])})" if off_edge else "")
                    + (f", {len(unplaced)} unplaced" if unplaced else ""))
        self.result("pin_layers", not too_high,
                    f"signal pins up to {self.settings['top_signal_layer']}"
                    + (f", above it: {', '.join(too_high[:5])}" if too_high else ""))
        supply_layer = self.settings["power_pin_layer"]
        supplies = {pin["net"] or name: {layer for layer, _ in pin["layers"]}
                    for name, pin in self.design.pins.items() if pin["use"] in ("POWER", "GROUND")}
        missing = [net for net in ("VDD", "VSS") if supply_layer not in supplies.get(net, set())]
        self.result("power_pins", not missing,
                    f"VDD and VSS pins on {supply_layer}" + (f", missing for {', '.join(missing)}" if missing else ""))

    def layers(self):
        top = self.lef.level(self.settings["top_signal_layer"])
        supply_top = self.lef.level(self.settings["power_pin_layer"])
        signal_high = sorted(layer for layer in self.design.net_layers
                             if self.lef.level(layer) > top)
        supply_high = sorted(layer for layer in self.design.special_layers
                             if self.lef.level(layer) > supply_top)
        self.result("routing_layers", not signal_high and not supply_high,
                    f"signal wires up to {self.settings['top_signal_layer']}, supply up to "
                    f"{self.settings['power_pin_layer']}"
                    + (f", signal on {' '.join(signal_high)}" if signal_high else "")
                    + (f", supply on {' '.join(supply_high)}" if supply_high else ""))

    def macro_rules(self):
        macros = self.macros()
        halo = self.number("macro_halo")
        front = self.number("macro_front_min")
        core = self.core()
        outlines = {name: self.outline(name) for name in macros}
        cells = []
        for name, item in self.design.components.items():
            if name in macros or item["place"] is None:
                continue
            cells.append((name, oriented_box(item["place"], item["orient"], self.size(item["master"]))))

        intruders, short_halos = [], []
        for name, box in outlines.items():
            declared = macros[name]["halo"]
            if declared is None or min(declared) < halo - 1e-6:
                short_halos.append(name)
            zone = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            intruders += [f"{cell} at {name}" for cell, cell_box in cells if overlap(zone, cell_box)]
        self.result("keepouts", not intruders and not short_halos,
                    f"{len(outlines)} macros, {halo} um halo"
                    + (f", cells inside: {', '.join(intruders[:5])}" if intruders else "")
                    + (f", halo under {halo} um: {', '.join(short_halos)}" if short_halos else ""))

        facing_wall = []
        for name, box in outlines.items():
            item = macros[name]
            pins = [oriented_box(item["place"], item["orient"], self.size(item["master"]), pin)
                    for pin in self.lef.pin_boxes.get(item["master"], [])]
            if not pins:
                facing_wall.append(f"{name} (no pins in LEF)")
                continue
            side = pin_edge((min(p[0] for p in pins), min(p[1] for p in pins),
                             max(p[2] for p in pins), max(p[3] for p in pins)), box)
            strip = {
                "west": (box[0] - halo - front, box[1], box[0] - halo, box[3]),
                "east": (box[2] + halo, box[1], box[2] + halo + front, box[3]),
                "south": (box[0], box[1] - halo - front, box[2], box[1] - halo),
                "north": (box[0], box[3] + halo, box[2], box[3] + halo + front),
            }[side]
            inside = strip[0] >= core[0] - 1e-6 and strip[2] <= core[2] + 1e-6 \
                and strip[1] >= core[1] - 1e-6 and strip[3] <= core[3] + 1e-6
            blocked = [other for other, other_box in outlines.items()
                       if other != name and overlap(strip, other_box)]
            logic = sum(1 for _, cell_box in cells if overlap(strip, cell_box))
            if not inside or blocked or logic < 10:
                facing_wall.append(f"{name} pins {side}"
                                   + (" toward the die edge" if not inside else "")
                                   + (f" toward {blocked[0]}" if blocked else "")
                                   + (f", {logic} cells in front" if inside and not blocked else ""))
        self.result("macro_orientation", not facing_wall,
                    f"pin edges face at least {front} um of logic"
                    + (f", not so: {'; '.join(facing_wall)}" if facing_wall else ""))

    def chains(self):
        design = self.design
        count = int(self.settings["scan_chains"])
        tolerance = self.number("scan_length_tolerance")
        pins_of = defaultdict(dict)
        for net, terminals in design.nets.items():
            for instance, pin in terminals:
                if instance != "PIN":
                    pins_of[instance][pin] = net
        scan_flops = {name for name, item in design.components.items() if item["master"].startswith("SDF")}

        def next_stop(net):
            """Scan inputs and scan outputs reached from a net through buffers and inverters."""
            found, frontier, seen = [], [(net, 0)], set()
            while frontier:
                current, inversions = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in design.nets.get(current, []):
                    if instance == "PIN":
                        if pin.startswith("scan_out"):
                            found.append(("PIN", pin, inversions))
                        continue
                    master = design.components[instance]["master"]
                    if instance in scan_flops and pin == "SI":
                        found.append((instance, pin, inversions))
                    for prefix, inverts in PASS_THROUGH:
                        if master.startswith(prefix) and pin == "A" and "Y" in pins_of[instance]:
                            frontier.append((pins_of[instance]["Y"], inversions + inverts))
            return found

        lengths, faults, chained = [], [], set()
        for chain in range(count):
            start = design.pins.get(f"scan_in[{chain}]")
            if start is None or start["net"] is None:
                faults.append(f"scan_in[{chain}] missing")
                continue
            net, length, end = start["net"], 0, None
            while end is None:
                stops = next_stop(net)
                if len(stops) != 1:
                    faults.append(f"chain {chain} forks or breaks after {length} flops ({len(stops)} ways on)")
                    break
                instance, pin, _ = stops[0]
                if instance == "PIN":
                    end = pin
                    break
                if instance in chained:
                    faults.append(f"chain {chain} meets {instance} twice")
                    break
                chained.add(instance)
                length += 1
                net = pins_of[instance].get("QN") or pins_of[instance].get("Q")
                if net is None:
                    faults.append(f"chain {chain} ends at {instance} with no output")
                    break
            if end is not None and end != f"scan_out[{chain}]":
                faults.append(f"chain {chain} ends at {end}")
            lengths.append(length)
        extra = [pin for pin in design.pins if re.fullmatch(r"scan_in\[\d+\]", pin)
                 and int(pin[8:-1]) >= count]
        if extra:
            faults.append(f"{len(extra)} scan inputs beyond {count} chains")
        unchained = scan_flops - chained
        if unchained:
            faults.append(f"{len(unchained)} scan flops on no chain")
        spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
        self.result("scan_chains", not faults,
                    f"{count} chains of {', '.join(str(length) for length in lengths)} flops"
                    + (f", {'; '.join(faults)}" if faults else ""))
        self.result("scan_lengths", bool(lengths) and spread <= tolerance + 1e-9,
                    f"lengths within {100 * spread:.2f}% of each other, limit {100 * tolerance:.0f}%")

    def run(self):
        self.utilization()
        self.aspect()
        self.pins()
        self.layers()
        self.macro_rules()
        self.chains()
        return self.misses

    def spares(self, path, extra_lef):
        # The target script imports this one, so its spare rules are imported here.
        from check_targets import InputError, Layout, Spares, load_library
        try:
            rows = Spares(Layout(path, load_library(tuple(extra_lef)))).rows(self.settings)
        except InputError as error:
            raise ValueError(str(error)) from error
        for rule, target, measured, ok in rows:
            self.result(rule, ok, f"{measured}; target {target}")


def load_lef(extra):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    files = sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))) + list(extra)
    if not files:
        raise SystemExit(f"no LEF files under {platform}")
    lef = Lef()
    tech = [path for path in files if "tech" in os.path.basename(path)]
    for path in tech + [path for path in files if path not in tech]:
        lef.read(path)
    return lef


def check(def_path, settings_paths, lef, extra_lef=()):
    settings = parse_settings(settings_paths)
    design = Def(def_path)
    if design.die is None or not design.rows:
        raise SystemExit(f"{def_path}: no die area or rows")
    checker = Check(design, lef, settings)
    checker.run()
    checker.spares(def_path, extra_lef)
    return checker.lines, checker.misses


def run_cases(folder, lef):
    """Each case starts with '# expect: RULE ...' and may name '# def:' and '# settings:' files."""
    failed = 0
    cases = sorted(glob.glob(os.path.join(folder, "*.def")) + glob.glob(os.path.join(folder, "*.tcl")))
    ran = 0
    for path in cases:
        header = {}
        with open(path) as handle:
            for line in handle:
                match = re.match(r"#\s*(expect|def|settings):\s*(.*)", line)
                if match:
                    header[match.group(1)] = match.group(2).split()
        if "expect" not in header:
            continue
        ran += 1
        def_path = path if path.endswith(".def") else os.path.join(folder, header["def"][0])
        settings = [os.path.join(folder, name) for name in header.get("settings", [])]
        if path.endswith(".tcl"):
            settings.append(path)
        _, misses = check(def_path, settings, lef)
        expected = sorted(set(header["expect"]) - {"none"})
        ok = sorted(set(misses)) == expected
        print(f"{'PASS' if ok else 'FAIL'} case {os.path.basename(path)}: "
              f"expected {' '.join(expected) or 'none'}, got {' '.join(sorted(set(misses))) or 'none'}")
        failed += not ok
    if ran == 0:
        print(f"no cases under {folder}")
        return 1
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Each target gives one line; any miss exits 1. With --cases, every case must give "
               "exactly the misses that it names.")
    parser.add_argument("def_file", nargs="?", help="placed or routed DEF of the level")
    parser.add_argument("--settings", action="append", default=[], help="level settings (Tcl), later ones win")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the platform's, such as an abstract")
    parser.add_argument("--cases", help="folder of cases that must give the misses they name")
    args = parser.parse_args()
    lef = load_lef(args.lef)
    if args.cases:
        return run_cases(args.cases, lef)
    if not args.def_file or not args.settings:
        parser.error("give a DEF and --settings, or --cases")
    try:
        lines, misses = check(args.def_file, args.settings, lef, args.lef)
    except (OSError, KeyError, ValueError) as error:
        print(f"floorplan check could not run: {error!r}")
        return 2
    print("\n".join(lines))
    if misses:
        print(f"floorplan check: {len(misses)} miss(es): {' '.join(misses)}")
        return 1
    print("floorplan check: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
