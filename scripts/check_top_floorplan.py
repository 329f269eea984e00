#!/usr/bin/env python3
"""Hold the placed top level to its floorplan, power-source and scan targets.

    check_top_floorplan.py --settings flow/vlsu/config.tcl --lef build/vlsu_bank/abstract/vlsu_bank.lef \\
        --sources build/vlsu/power_sources.toml --bank-chains build/vlsu_bank/reports/scan_chains.rpt \\
        build/vlsu/3_place.def

The rules of a single level come from check_floorplan.py. The top adds pins on two edges,
banks in two rows with their channels, strips and regions, bump feed points on the grid,
and scan chains that pass through the banks.
"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PASS_THROUGH, Check, Def, load_lef, oriented_box, overlap, pin_edge  # noqa: E402

# Cells that the channels may hold: repair buffers and the taps of the channel rows
CHANNEL_CELLS = ("BUF", "HB", "INV", "TAPCELL")

# Lockup latches, passed from D to Q
LATCHES = ("DLL", "DHL")

# DEF orientation of each row's banks
ORIENT_NAMES = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def tcl_words(text):
    """Splits a Tcl list into words, keeping braced groups whole."""
    words, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                words.append(current)
                current = ""
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
                current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def parse_settings(paths):
    """Reads 'set NAME VALUE' lines, where a braced value may span lines and nest."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"(?m)^\s*#.*$", "", handle.read())
        for match in re.finditer(r"(?m)^\s*set\s+(\w+)\s+", text):
            start = match.end()
            if text[start] == "{":
                depth, end = 0, start
                while True:
                    depth += {"{": 1, "}": -1}.get(text[end], 0)
                    end += 1
                    if depth == 0:
                        break
                value = text[start + 1:end - 1]
                words = tcl_words(value)
                settings[match.group(1)] = words if len(words) != 1 or "{" in value else words[0]
            else:
                settings[match.group(1)] = text[start:].split(None, 1)[0]
    return settings


def special_boxes(path):
    """Wire boxes of the supply nets, by net and layer, from the DEF's SPECIALNETS."""
    boxes = defaultdict(list)
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        return boxes
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for route in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
            head = route.split()
            if len(head) < 2:
                continue
            layer, width = head[0], float(head[1]) / units
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route)
            if len(points) < 2:
                continue
            (x0, y0), (x1, y1) = points[0], points[1]
            x0, y0 = float(x0) / units, float(y0) / units
            x1 = x0 if x1 == "*" else float(x1) / units
            y1 = y0 if y1 == "*" else float(y1) / units
            half = width / 2
            boxes[(net, layer)].append((min(x0, x1) - half, min(y0, y1) - half,
                                        max(x0, x1) + half, max(y0, y1) + half))
    return boxes


def tracks(path):
    """Track origins and steps by layer and direction, from the DEF's TRACKS lines."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", line)
            if match:
                found.setdefault((match.group(4), match.group(1)), (int(match.group(2)), int(match.group(3))))
    return found


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class TopCheck(Check):
    def __init__(self, design, lef, settings, def_path, sources, bank_chains):
        super().__init__(design, lef, settings)
        self.def_path = def_path
        self.sources = sources
        self.bank_chains = bank_chains

    def bank_rows(self):
        return [row if isinstance(row, list) else tcl_words(row) for row in self.words("bank_rows")]

    def pins(self):
        die = self.design.die
        west, east = self.words("west_ports"), self.words("east_ports")
        top = self.lef.level(self.settings["top_signal_layer"])
        wrong, too_high, unplaced, count = [], [], [], 0
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            count += 1
            if pin["place"] is None or not pin["layers"]:
                unplaced.append(name)
                continue
            expected = "west" if matches(name, west) else "east" if matches(name, east) else None
            for layer, box in pin["layers"]:
                absolute = (pin["place"][0] + box[0], pin["place"][1] + box[1],
                            pin["place"][0] + box[2], pin["place"][1] + box[3])
                on_edge = min(absolute[0] - die[0], die[2] - absolute[2],
                              absolute[1] - die[1], die[3] - absolute[3]) <= 0.001
                if expected is None or pin_edge(absolute, die) != expected or not on_edge:
                    wrong.append(f"{name} ({expected or 'no edge'})")
                if not 0 <= self.lef.level(layer) <= top:
                    too_high.append(f"{name} on {layer}")
        self.result("pin_side", not wrong and not unplaced,
                    f"{count} signal pins, {len(wrong)} off their edge"
                    + (f": {', '.join(wrong[:5])}" if wrong else "")
                    + (f", {len(unplaced)} unplaced" if unplaced else ""))
        self.result("pin_layers", not too_high,
                    f"signal pins up to {self.settings['top_signal_layer']}"
                    + (f", above it: {', '.join(too_high[:5])}" if too_high else ""))

        clock = self.design.pins.get("clk")
        middle = (die[1] + die[3]) / 2
        if clock and clock["place"] and clock["layers"]:
            box = clock["layers"][0][1]
            y = clock["place"][1] + (box[1] + box[3]) / 2
            x = clock["place"][0] + (box[0] + box[2]) / 2
            ok = abs(y - middle) <= 0.02 * (die[3] - die[1]) and x - die[0] < 1.0
            detail = f"clk at ({x:.2f}, {y:.2f}), middle of the west edge at y {middle:.2f}"
        else:
            ok, detail = False, "clk is not placed"
        self.result("clock_pin", ok, detail)

        supply_layer = self.settings["power_pin_layer"]
        supplies = {pin["net"] or name: {layer for layer, _ in pin["layers"]}
                    for name, pin in self.design.pins.items() if pin["use"] in ("POWER", "GROUND")}
        missing = [net for net in ("VDD", "VSS") if supply_layer not in supplies.get(net, set())]
        self.result("power_pins", not missing,
                    f"VDD and VSS pins on {supply_layer}" + (f", missing for {', '.join(missing)}" if missing else ""))

    def banks(self):
        rows = self.bank_rows()
        orientations = self.words("bank_orientations")
        channel_max = self.number("channel_max")
        faults, outlines = [], {}
        for row, orientation in zip(rows, orientations):
            for name in row:
                item = self.design.components.get(name)
                if item is None or item["place"] is None:
                    faults.append(f"{name} unplaced")
                    continue
                outlines[name] = self.outline(name)
                if item["orient"] != ORIENT_NAMES.get(orientation, orientation):
                    faults.append(f"{name} is {item['orient']}, not {orientation}")
        if faults or len(rows) != 2:
            self.result("bank_rows", False, "; ".join(faults) or f"{len(rows)} bank rows, not 2")
            return
        south, north = rows
        for row, label in ((south, "south"), (north, "north")):
            places = [outlines[name] for name in row]
            if any(b[0] <= a[0] for a, b in zip(places, places[1:])):
                faults.append(f"{label} row not in order west to east")
            if len({round(box[1], 3) for box in places}) != 1:
                faults.append(f"{label} row not on one line")
        if min(outlines[name][1] for name in north) <= max(outlines[name][1] for name in south):
            faults.append("banks 4 to 7 are not north of banks 0 to 3")

        # The pins of every bank face its own strip.
        for row, side in ((south, "south"), (north, "north")):
            for name in row:
                item = self.design.components[name]
                size = self.size(item["master"])
                pins = [oriented_box(item["place"], item["orient"], size, pin)
                        for pin in self.lef.pin_boxes.get(item["master"], [])]
                if not pins:
                    faults.append(f"{name} has no pins in its LEF")
                    continue
                hull = (min(p[0] for p in pins), min(p[1] for p in pins),
                        max(p[2] for p in pins), max(p[3] for p in pins))
                if pin_edge(hull, outlines[name]) != side:
                    faults.append(f"{name} pins face {pin_edge(hull, outlines[name])}, not the {side} strip")
        self.result("bank_rows", not faults,
                    f"{sum(len(row) for row in rows)} banks, {' and '.join(orientations)} rows, pins on the strips"
                    + (f": {'; '.join(faults)}" if faults else ""))

        gaps = []
        for row in rows:
            places = [outlines[name] for name in row]
            gaps += [b[0] - a[2] for a, b in zip(places, places[1:])]
        between = min(outlines[name][1] for name in north) - max(outlines[name][3] for name in south)
        bad = [gap for gap in gaps + [between] if not 0 < gap <= channel_max + 1e-6]
        self.result("channels", not bad,
                    f"{min(gaps):.3f} to {max(gaps):.3f} um between banks, {between:.3f} um between rows, "
                    f"limit {channel_max} um")

        # Every bank pin on an M5 track of the top, mirrored copies too
        track_list = tracks(self.def_path)
        off_track = []
        for name in outlines:
            item = self.design.components[name]
            size = self.size(item["master"])
            for box in self.lef.pin_boxes.get(item["master"], []):
                placed = oriented_box(item["place"], item["orient"], size, box)
                vertical = placed[3] - placed[1] > placed[2] - placed[0]
                centre = (placed[0] + placed[2]) / 2 if vertical else (placed[1] + placed[3]) / 2
                layer = "M5" if vertical else "M4"
                origin, step = track_list.get((layer, "X" if vertical else "Y"), (None, None))
                if origin is None:
                    off_track.append(f"no {layer} tracks")
                    break
                position = round(centre * self.design.units)
                if (position - origin) % step:
                    off_track.append(f"{name} pin at {centre:.3f}")
                    break
        self.result("bank_tracks", not off_track,
                    "every bank pin on a track of the top" + (f", not so: {', '.join(off_track[:5])}" if off_track else ""))

        self.regions(outlines, rows)

    def regions(self, outlines, rows):
        """Fill of the west and east regions and of the strips, and cells in the channels."""
        die = self.design.die
        core = self.core()
        south, north = rows
        west_edge = min(box[0] for box in outlines.values())
        east_edge = max(box[2] for box in outlines.values())
        south_top = min(outlines[name][1] for name in south)
        north_bottom = max(outlines[name][3] for name in north)
        areas = {
            "west": (core[0], core[1], west_edge, core[3]),
            "east": (east_edge, core[1], core[2], core[3]),
            "south": (west_edge, core[1], east_edge, south_top),
            "north": (west_edge, north_bottom, east_edge, core[3]),
        }
        halo = self.number("macro_halo")
        channels = []
        for row in rows:
            places = [outlines[name] for name in row]
            channels += [(a[2] + halo, a[1], b[0] - halo, a[3]) for a, b in zip(places, places[1:])]
        channels.append((west_edge, max(outlines[name][3] for name in south) + halo,
                         east_edge, min(outlines[name][1] for name in north) - halo))

        row_area = defaultdict(float)
        height = self.row_height()
        for x0, y, x1 in self.design.rows:
            for region, box in areas.items():
                if box[1] - 1e-6 <= y and y + height <= box[3] + 1e-6:
                    row_area[region] += max(0.0, min(x1, box[2]) - max(x0, box[0])) * height
        used = defaultdict(float)
        in_channels = []
        for name, item in self.design.components.items():
            if name in outlines or item["place"] is None or item["master"].startswith(("FILLER", "DECAP")):
                continue
            width, cell_height = self.size(item["master"])
            x = item["place"][0] + width / 2
            y = item["place"][1] + cell_height / 2
            for region, box in areas.items():
                if box[0] <= x < box[2] and box[1] <= y < box[3]:
                    used[region] += width * cell_height
                    break
            cell_box = oriented_box(item["place"], item["orient"], (width, cell_height))
            if not item["master"].startswith(CHANNEL_CELLS) and any(overlap(cell_box, c) for c in channels):
                in_channels.append(name)
        limit = self.number("region_utilization_max")
        figures, over = [], []
        for region in ("west", "south", "north", "east"):
            fill = used[region] / row_area[region] if row_area[region] else 1.0
            figures.append(f"{region} {100 * fill:.1f}%")
            if fill > limit:
                over.append(region)
        self.result("region_utilization", not over,
                    f"{', '.join(figures)}, limit {100 * limit:.0f}%"
                    + (f", over it: {' '.join(over)}" if over else ""))
        self.result("channel_cells", not in_channels,
                    f"{len(channels)} channels hold only buffers and taps"
                    + (f", logic inside: {', '.join(in_channels[:5])} ({len(in_channels)} cells)" if in_channels else ""))

    def row_height(self):
        heights = sorted({row[1] for row in self.design.rows})
        return min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.27

    def power_sources(self):
        if self.sources is None:
            self.result("power_sources", False, "no power sources file given")
            return
        with open(self.sources, "rb") as handle:
            points = tomllib.load(handle).get("power", {}).get("sources", {})
        boxes = special_boxes(self.def_path)
        faults, counts = [], []
        for net in ("VDD", "VSS"):
            entries = points.get(net, [])
            counts.append(f"{len(entries)} {net}")
            if not entries:
                faults.append(f"no {net} sources")
            for layer, x, y in entries:
                if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes.get((net, layer), [])):
                    faults.append(f"{net} point ({x}, {y}) is on no {layer} wire of {net}")
        self.result("power_sources", not faults,
                    f"{', '.join(counts)} feed points on their nets' wires"
                    + (f", {'; '.join(faults[:3])}" if faults else ""))

    def chains(self):
        """Chains from scan_in to scan_out through top flops and whole bank segments."""
        design = self.design
        count = int(self.settings["scan_chains"])
        tolerance = self.number("scan_length_tolerance")
        banks = {name for row in self.bank_rows() for name in row}
        pins_of = defaultdict(dict)
        for net, terminals in design.nets.items():
            for instance, pin in terminals:
                if instance != "PIN":
                    pins_of[instance][pin] = net
        scan_flops = {name for name, item in design.components.items() if item["master"].startswith("SDF")}
        segments = self.segment_lengths()

        def next_stops(net):
            """Scan inputs, bank scan inputs and scan outputs reached through buffers, inverters and latches."""
            found, frontier, seen = [], [(net, False)], set()
            while frontier:
                current, latched = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in design.nets.get(current, []):
                    if instance == "PIN":
                        if pin.startswith("scan_out"):
                            found.append(("PIN", pin, latched))
                        continue
                    master = design.components[instance]["master"]
                    if instance in scan_flops and pin == "SI":
                        found.append((instance, pin, latched))
                    elif instance in banks and pin.startswith("scan_in"):
                        found.append((instance, pin, latched))
                    elif master.startswith(LATCHES) and pin == "D" and "Q" in pins_of[instance]:
                        frontier.append((pins_of[instance]["Q"], True))
                    for prefix, _ in PASS_THROUGH:
                        if master.startswith(prefix) and pin == "A" and "Y" in pins_of[instance]:
                            frontier.append((pins_of[instance]["Y"], latched))
            return found

        lengths, faults, lockups, chained, crossings = [], [], [], set(), 0
        for chain in range(count):
            start = design.pins.get(f"scan_in[{chain}]")
            if start is None or start["net"] is None:
                faults.append(f"scan_in[{chain}] missing")
                continue
            net, length, end, domain = start["net"], 0, None, None
            while end is None:
                stops = next_stops(net)
                if len(stops) != 1:
                    faults.append(f"chain {chain} forks or breaks after {length} flops ({len(stops)} ways on)")
                    break
                instance, pin, latched = stops[0]
                if instance == "PIN":
                    end = pin
                    break
                if (instance, pin) in chained:
                    faults.append(f"chain {chain} meets {instance} {pin} twice")
                    break
                chained.add((instance, pin))
                here = "bank" if instance in banks else "top"
                if domain is not None and domain != here:
                    crossings += 1
                    if not latched:
                        lockups.append(f"chain {chain} at {instance}")
                domain = here
                if instance in banks:
                    index = pin[pin.index("[") + 1:-1] if "[" in pin else "0"
                    length += segments.get(int(index), 0)
                    net = pins_of[instance].get(f"scan_out[{index}]")
                    if net is None:
                        faults.append(f"chain {chain} ends inside {instance}")
                        break
                else:
                    length += 1
                    net = pins_of[instance].get("QN") or pins_of[instance].get("Q")
                    if net is None:
                        faults.append(f"chain {chain} ends at {instance} with no output")
                        break
            if end is not None and end != f"scan_out[{chain}]":
                faults.append(f"chain {chain} ends at {end}")
            lengths.append(length)
        unchained = scan_flops - {instance for instance, _ in chained}
        if unchained:
            faults.append(f"{len(unchained)} scan flops on no chain")
        segments_used = sum(1 for instance, _ in chained if instance in banks)
        expected_segments = len(banks) * int(self.settings.get("bank_scan_segments", 0))
        if segments_used != expected_segments:
            faults.append(f"{segments_used} of {expected_segments} bank segments on a chain")
        spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
        self.result("scan_chains", not faults,
                    f"{count} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
                    + (f", {'; '.join(faults[:3])}" if faults else ""))
        self.result("scan_lengths", bool(lengths) and spread <= tolerance + 1e-9,
                    f"lengths within {100 * spread:.2f}% of each other, limit {100 * tolerance:.0f}%")
        # Crossings can only be counted on whole chains.
        self.result("lockup_latches", not lockups and not faults,
                    f"a latch at every one of {crossings} crossings between a bank and the top"
                    + (f", none at {len(lockups)}: {', '.join(lockups[:3])}" if lockups else "")
                    + (", not judged on broken chains" if faults else ""))

    def segment_lengths(self):
        lengths = {}
        if self.bank_chains and os.path.exists(self.bank_chains):
            with open(self.bank_chains) as handle:
                for line in handle:
                    match = re.match(r"chain (\d+) .* length (\d+)", line)
                    if match:
                        lengths[int(match.group(1))] = int(match.group(2))
        return lengths

    def run(self):
        self.utilization()
        self.aspect()
        self.pins()
        self.layers()
        self.macro_rules()
        self.banks()
        self.power_sources()
        self.chains()
        return self.misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    parser.add_argument("--settings", action="append", required=True, help="top settings (Tcl), later ones win")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the platform's: the bank's abstract")
    parser.add_argument("--sources", help="power sources written by the grid stage (TOML)")
    parser.add_argument("--bank-chains", help="the bank's scan chain report, for its segment lengths")
    args = parser.parse_args()
    for path in [args.def_file, *args.settings, *args.lef] + [p for p in (args.sources, args.bank_chains) if p]:
        if not os.path.exists(path):
            print(f"floorplan check: {path} is missing")
            return 1
    lef = load_lef(args.lef)
    settings = parse_settings(args.settings)
    design = Def(args.def_file)
    if design.die is None or not design.rows:
        print(f"floorplan check: {args.def_file} has no die area or rows")
        return 1
    checker = TopCheck(design, lef, settings, args.def_file, args.sources, args.bank_chains)
    misses = checker.run()
    print("\n".join(checker.lines))
    if misses:
        print(f"floorplan check: {len(misses)} miss(es): {' '.join(misses)}")
        return 1
    print("floorplan check: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
