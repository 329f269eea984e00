#!/usr/bin/env python3
"""Holds the final layouts of the bank and the top to the targets that sign-off does not measure."""

import argparse
import functools
import glob
import gzip
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Lef, oriented_box, pin_edge  # noqa: E402
from check_top_floorplan import ORIENT_NAMES, parse_settings  # noqa: E402

# Targets that no flow setting holds
SLVT_SHARE_MAX = 0.32
HOLD_SHARE_MAX = 0.08
SUPPLY_ONLY_LAYERS = ("M8", "M9")

# The hold repair's own name for its buffers, reported beside the recorded count only
HOLD_BUFFER = re.compile(r"hold\d+")

# Records of the hold repairs
RECORD_HEADER = ["instance", "master", "repair"]
RECORD_LINE = re.compile(r"(\S+)\t(\S+)\t([1-9]\d*)")

# Threshold flavour from the cell name
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Standard cells that count for the Vt mix and the hold share. Fill, decap, taps and
# macros stay out.
COUNTED_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
KNOWN_CLASSES = COUNTED_CLASSES + ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "BLOCK")

# The floorplan places the bank's macros on a 2.16 um step of rows and M4 tracks below
# the back edge.
MACRO_BACK_STEP = 2.16

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Spare clusters
# Each cluster spare_cNN holds one cell of each role, in RVT, with its tie nets
# spare_cNN_tie_low and spare_cNN_tie_high driven by its own tie cells.
SPARE_CLUSTER = {
    "dff1": "DFFHQNx1", "dff2": "DFFHQNx1", "nand1": "NAND2x1", "nand2": "NAND2x1",
    "nor1": "NOR2x1", "nor2": "NOR2x1", "aoi": "AOI22x1", "oai": "OAI22x1", "xor": "XOR2x1",
    "inv1": "INVx2", "inv2": "INVx2", "buf": "BUFx4", "tielo": "TIELOx1", "tiehi": "TIEHIx1",
}
SPARE_FLAVOUR = "R"
SPARE_NAME = re.compile(r"(spare_c\d+)_([a-z0-9]+)")
SPARE_TIES = {"tielo": ("L", "low"), "tiehi": ("H", "high")}
SPARE_FLOPS = ("dff1", "dff2")
SPARE_CLOCK_PIN = "CLK"
CLOCK_PORT = "clk"

# The share setting gives the flow its first cluster count and the distance may add
# clusters, so a level passes from half to twice the setting.
SPARE_SHARE_BAND = (0.5, 2.0)


class InputError(Exception):
    pass


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def is_number(token):
    try:
        float(token)
    except ValueError:
        return False
    return True


# Libraries

class Library(Lef):
    """Sizes, pins and layers of the LEF views, with cell classes, pin directions and via layers."""

    def __init__(self):
        super().__init__()
        self.classes = {}
        self.directions = defaultdict(dict)
        self.via_layers = {}
        self.layer_types = {}

    def read(self, path):
        super().read(path)
        macro = pin = via = layer = rule = None
        properties = False
        with open(path) as handle:
            for raw in handle:
                words = raw.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if properties or key == "PROPERTYDEFINITIONS":
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif key == "MACRO":
                    macro, pin = words[1], None
                elif key == "END" and len(words) > 1:
                    name = words[1]
                    if name == pin:
                        pin = None
                    elif name == macro:
                        macro = None
                    elif name == via:
                        via = None
                    elif name == layer:
                        layer = None
                    elif name == rule:
                        rule = None
                elif macro:
                    if key == "CLASS" and pin is None:
                        self.classes[macro] = " ".join(words[1:])
                    elif key == "PIN":
                        pin = words[1]
                    elif key == "DIRECTION" and pin:
                        self.directions[macro][pin] = words[1]
                elif key == "VIA" and rule is None:
                    via = words[1]
                    self.via_layers[via] = set()
                elif key == "VIARULE":
                    rule = words[1]
                elif key == "LAYER" and via:
                    self.via_layers[via].add(words[1])
                elif key == "LAYER" and rule is None and layer is None:
                    layer = words[1]
                elif key == "TYPE" and layer:
                    self.layer_types[layer] = words[1]

    def repeats(self, master):
        """A buffer or inverter: one input A and one output Y besides the supplies."""
        pins = {pin: direction for pin, direction in self.directions.get(master, {}).items() if direction != "INOUT"}
        return pins == {"A": "INPUT", "Y": "OUTPUT"}

    def cell_class(self, master):
        if master not in self.classes:
            raise InputError(f"no LEF view of cell {master}")
        return self.classes[master]

    def area(self, master):
        if master not in self.sizes:
            raise InputError(f"no LEF size of cell {master}")
        width, height = self.sizes[master]
        return width * height


def platform_dir():
    return os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


@functools.cache
def load_library(extra):
    """The platform's LEF files, technology first, then the abstracts given."""
    files = sorted(glob.glob(os.path.join(platform_dir(), "lef", "*.lef")))
    if not files:
        raise InputError(f"no LEF files under {platform_dir()}")
    for path in extra:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
    library = Library()
    tech = [path for path in files if "tech" in os.path.basename(path)]
    for path in tech + [path for path in files if path not in tech] + list(extra):
        library.read(path)
    return library


@functools.cache
def load_sequentials():
    """Clock edge of every flop and enable of every latch, from the platform's typical Liberty."""
    files = sorted(glob.glob(os.path.join(platform_dir(), "lib", "NLDM", "*SEQ*_TT_*.lib*")))
    if not files:
        raise InputError(f"no sequential Liberty files under {platform_dir()}")
    flops, latches = {}, {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell, group = None, None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, group = match.group(1), None
                    continue
                match = re.match(r"\s*(ff|latch)\s*\(", line)
                if match:
                    group = match.group(1)
                    continue
                match = re.match(r"\s*(clocked_on|enable)\s*:\s*\"([^\"]+)\"", line)
                if match and cell and group:
                    expression = match.group(2).replace(" ", "")
                    if group == "ff" and match.group(1) == "clocked_on":
                        flops[cell] = expression
                    elif group == "latch" and match.group(1) == "enable":
                        latches[cell] = expression
    if not latches or not flops:
        raise InputError("the sequential Liberty files name no flops or no latches")
    return flops, latches


# Layouts

class Layout:
    """One DEF read line by line; every statement must be understood, or reading stops."""

    SKIPPED_SECTIONS = ("NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "PROPERTYDEFINITIONS",
                        "STYLES", "FILLS", "SLOTS", "SCANCHAINS", "PINPROPERTIES")
    PARSED_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
    HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY")

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.masters = {}
        self.counts = Counter()
        self.hold_counts = Counter()
        self.places = {}
        self.placements = {}
        self.pins = {}
        self.nets = {}
        self.vias = {name: set(layers) for name, layers in library.via_layers.items()}
        self.signal_layers = Counter()
        self.supply_layers = Counter()
        self.read()

    def fail(self, number, message):
        raise InputError(f"{self.path}:{number}: {message}")

    def read(self):
        if not os.path.isfile(self.path):
            raise InputError(f"{self.path} is missing")
        section, statement, start, ended = None, [], 0, False
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if ended:
                    self.fail(number, "text after END DESIGN")
                if section is None:
                    if not statement and words[0] in self.SKIPPED_SECTIONS + self.PARSED_SECTIONS:
                        section = words[0]
                        continue
                    statement.extend(words)
                    if statement[-1] != ";" and statement[0] != "END":
                        continue
                    ended = self.header(number, statement)
                    statement = []
                    continue
                if words[0] == "END" and not statement:
                    if words[1:] != [section]:
                        self.fail(number, f"END {' '.join(words[1:])} inside {section}")
                    section = None
                    continue
                if section in self.SKIPPED_SECTIONS:
                    continue
                if not statement:
                    if words[0] != "-":
                        self.fail(number, f"unparsed line in {section}: {line.strip()[:60]}")
                    start = number
                statement.extend(words)
                if statement[-1] == ";":
                    try:
                        getattr(self, "add_" + section.lower())(statement)
                    except (IndexError, ValueError, KeyError) as error:
                        self.fail(start, f"unparsed {section} statement ({error!r}): {' '.join(statement[:8])}")
                    except InputError as error:
                        self.fail(start, str(error))
                    statement = []
        if not ended:
            raise InputError(f"{self.path}: no END DESIGN, the file is cut short")
        if self.die is None or self.units is None or self.design is None:
            raise InputError(f"{self.path}: no DESIGN, UNITS or DIEAREA")
        for name, pin in self.pins.items():
            if pin["use"] not in ("POWER", "GROUND") and pin["net"] not in self.nets:
                raise InputError(f"{self.path}: pin {name} is on net {pin['net']}, which is not among the nets")

    def header(self, number, words):
        key = words[0]
        if key == "END":
            if words[1:] == ["DESIGN"]:
                return True
            self.fail(number, f"unparsed line: {' '.join(words)}")
        if key in self.HEADER or key in ("TRACKS", "GCELLGRID"):
            return False
        if key == "DESIGN":
            self.design = words[1]
        elif key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            self.units = float(words[3])
        elif key == "DIEAREA":
            numbers = [float(word) / self.units for word in words if is_number(word)]
            if len(numbers) != 4:
                self.fail(number, "DIEAREA is not a rectangle")
            self.die = numbers
        elif key == "ROW":
            x, y = float(words[3]) / self.units, float(words[4]) / self.units
            count, step = int(words[7]), float(words[11]) / self.units
            self.rows.append((x, y, x + count * step))
        else:
            self.fail(number, f"unparsed line: {' '.join(words)[:60]}")
        return False

    def point(self, words, index):
        """A point ( x y ) in microns, and the index after it."""
        if words[index] != "(" or words[index + 3] != ")":
            raise ValueError(f"no point at {' '.join(words[index:index + 4])}")
        return (float(words[index + 1]) / self.units, float(words[index + 2]) / self.units), index + 4

    # Sections

    def add_vias(self, words):
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                layers.add(words[index + 1])
        self.vias[words[1]] = layers

    def add_components(self, words):
        name, master = words[1], words[2]
        cell_class = self.library.cell_class(master)
        if cell_class not in KNOWN_CLASSES:
            raise InputError(f"{name} is a {master} of class {cell_class}")
        self.counts[master] += 1
        if cell_class != "CORE SPACER":
            self.masters[name] = master
        if HOLD_BUFFER.fullmatch(name):
            self.hold_counts[master] += 1
        place, status, index = None, None, 3
        while words[index] != ";":
            if words[index] != "+":
                raise ValueError(f"unexpected {words[index]}")
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                status = key
                place, index = self.point(words, index + 2)
                orient = words[index]
                if orient not in ORIENTATIONS:
                    raise ValueError(f"orientation {orient}")
                index += 1
            elif key == "UNPLACED":
                index += 2
            elif key == "HALO":
                index += 6 + (words[index + 2] == "SOFT")
            elif key == "ROUTEHALO":
                index += 5
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                index += 3
            elif key == "PROPERTY":
                index += 4
            elif key == "MASKSHIFT":
                index += 3
            else:
                raise ValueError(f"component keyword {key}")
        if cell_class == "BLOCK":
            if place is None:
                raise InputError(f"macro {name} is not placed")
            self.places[name] = (place, orient)
        elif cell_class != "CORE SPACER" and place is not None:
            self.placements[name] = (place, orient, status)

    def add_pins(self, words):
        name = words[1]
        pin = {"net": None, "use": "SIGNAL", "direction": None, "ports": []}
        port = None
        index = 2
        while words[index] != ";":
            if words[index] != "+":
                raise ValueError(f"unexpected {words[index]}")
            key = words[index + 1]
            index += 2
            if key == "NET":
                pin["net"] = words[index]
                index += 1
            elif key == "USE":
                pin["use"] = words[index]
                index += 1
            elif key == "DIRECTION":
                pin["direction"] = words[index]
                index += 1
            elif key == "SPECIAL":
                pass
            elif key == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif key == "LAYER":
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                low, index = self.point(words, index)
                high, index = self.point(words, index)
                port["shapes"].append((layer, (*low, *high)))
            elif key in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                place, index = self.point(words, index)
                if words[index] not in ORIENTATIONS:
                    raise ValueError(f"orientation {words[index]}")
                port["place"] = (place, words[index])
                index += 1
            elif key in ("POLYGON", "VIA", "GROUNDSENSITIVITY", "SUPPLYSENSITIVITY", "NETEXPR",
                         "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL"):
                raise ValueError(f"pin keyword {key} is not read")
            else:
                raise ValueError(f"pin keyword {key}")
        self.pins[name] = pin
        layers = self.supply_layers if pin["use"] in ("POWER", "GROUND") else self.signal_layers
        for port in pin["ports"]:
            for layer, _ in port["shapes"]:
                self.check_layer(layer)
                layers[layer] += 1

    def add_specialnets(self, words):
        self.add_net(words, special=True)

    def add_nets(self, words):
        self.add_net(words, special=False)

    def check_layer(self, layer):
        if self.library.layer_types.get(layer) != "ROUTING":
            raise ValueError(f"{layer} is not a routing layer")

    def add_net(self, words, special):
        name = words[1]
        terminals = []
        index = 2
        while words[index] == "(":
            end = words.index(")", index)
            terminals.append((words[index + 1], words[index + 2]))
            index = end + 1
        use = "SIGNAL"
        layers = Counter()
        size = len(words)
        while index < size:
            word = words[index]
            if word == ";":
                break
            if word == "+":
                key = words[index + 1]
                index += 2
                if key == "USE":
                    use = words[index]
                    index += 1
                elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    self.check_layer(words[index])
                    layers[words[index]] += 1
                    index += 1
                elif key in ("RECT", "POLYGON"):
                    self.check_layer(words[index])
                    layers[words[index]] += 1
                    index += 1
                elif key == "SHIELD":
                    self.check_layer(words[index + 1])
                    layers[words[index + 1]] += 1
                    index += 2
                elif key in ("SHAPE", "STYLE", "MASK", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL",
                             "PATTERN", "ESTCAP", "VOLTAGE", "FREQUENCY", "SHIELDNET"):
                    index += 1
                elif key == "VIA":
                    via = words[index]
                    if via not in self.vias:
                        raise ValueError(f"via {via} is not defined")
                    layers.update(self.vias[via])
                    index += 1
                elif key in ("FIXEDBUMP", "SYNTHESIZED"):
                    pass
                elif key == "PROPERTY":
                    index += 2
                else:
                    raise ValueError(f"net keyword {key}")
            elif word == "NEW":
                self.check_layer(words[index + 1])
                layers[words[index + 1]] += 1
                index += 2
            elif word == "(":
                index = words.index(")", index) + 1
            elif word in ("RECT", "VIRTUAL"):
                index = words.index(")", index + 1) + 1
            elif word in self.vias:
                layers.update(self.vias[word])
                index += 1
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif word == "TAPER" or word in ORIENTATIONS or word == "*" or is_number(word):
                index += 1
            elif word in ("DO", "BY"):
                index += 2
            elif word == "STEP":
                index += 3
            else:
                raise ValueError(f"unknown word {word} in the wiring of {name}")
        routing = Counter({layer: count for layer, count in layers.items()
                           if self.library.layer_types.get(layer) == "ROUTING"})
        if special and use in ("POWER", "GROUND"):
            self.supply_layers.update(routing)
        else:
            self.signal_layers.update(routing)
        if not special:
            self.nets[name] = terminals

    # Derived views

    def core(self):
        heights = sorted({row[1] for row in self.rows})
        if not heights:
            raise InputError(f"{self.path}: no rows")
        height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.27
        return (min(row[0] for row in self.rows), heights[0], max(row[2] for row in self.rows), heights[-1] + height)

    def pins_of(self):
        connections = defaultdict(dict)
        for net, terminals in self.nets.items():
            for instance, pin in terminals:
                if instance != "PIN":
                    connections[instance][pin] = net
        return connections

    def outline(self, name):
        place, orient = self.places[name]
        return oriented_box(place, orient, self.library.sizes[self.masters[name]])

    def pin_shapes(self, name):
        """Absolute boxes of a pin's shapes, turned by the pin's orientation."""
        boxes = []
        for port in self.pins[name]["ports"]:
            if port["place"] is None:
                continue
            (x, y), orient = port["place"]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                corners = [turn(px, py, orient) for px, py in ((x0, y0), (x1, y1))]
                boxes.append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                      x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
        return boxes


def turn(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


# Hold repair records

def read_hold_records(paths):
    """Names of the instances that a level's hold repairs added, over all of its records."""
    if not paths:
        raise InputError("no hold repair records given")
    names = set()
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
        try:
            with open(path, encoding="utf-8") as handle:
                lines = handle.read().split("\n")
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"{path} cannot be read: {error}") from error
        if lines[-1] == "":
            lines.pop()
        if not lines or lines[0].split("\t") != RECORD_HEADER:
            found = repr(lines[0][:60]) if lines else "an empty file"
            raise InputError(f"{path}:1: header is not instance, master and repair but {found}")
        for number, line in enumerate(lines[1:], 2):
            match = RECORD_LINE.fullmatch(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line[:60]!r}")
            names.add(match.group(1))
    return names


# Scan reports

def read_chain_report(path):
    """Chains of a scan report: length, flops, lockup latch and partition segment of each."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    chains, header = {}, {}
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) == 2 and words[0] in ("chains", "flops") and words[1].isdigit():
                header[words[0]] = int(words[1])
            elif (len(words) == 8 and words[0] == "chain" and words[4] == "length"
                  and words[6] == "inversions" and words[1].isdigit()):
                chain = {"in": words[2], "out": words[3], "length": int(words[5]), "flops": [],
                         "lockup": None, "segment": None}
                chains[int(words[1])] = chain
            elif len(words) == 4 and words[0].isdigit() and chain is not None:
                chain["flops"].append(words[1])
            elif len(words) == 4 and words[0] == "lockup" and chain is not None:
                chain["lockup"] = words[1]
            elif (len(words) == 8 and words[0] == "segment" and words[4] == "length"
                  and chain is not None):
                chain["segment"] = (words[1], words[2], words[3], int(words[5]))
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:60]}")
    if "chains" not in header or "flops" not in header:
        raise InputError(f"{path}: no chains or flops line")
    return header, chains


# Checks

class Table:
    def __init__(self, title):
        self.title = title
        self.rows = []

    def add(self, rule, target, measured, ok):
        self.rows.append((rule, target, measured, ok))

    def misses(self):
        return [rule for rule, _, _, ok in self.rows if not ok]

    def text(self):
        widths = [max(len(row[column]) for row in self.rows + [("rule", "target", "measured", True)])
                  for column in range(3)]
        lines = [self.title, "  ".join(word.ljust(width) for word, width in
                                      zip(("rule", "target", "measured"), widths)) + "  verdict"]
        for rule, target, measured, ok in self.rows:
            lines.append("  ".join(word.ljust(width) for word, width in zip((rule, target, measured), widths))
                         + ("  pass" if ok else "  MISS"))
        return "\n".join(lines)


def band_text(low, high, scale=1.0, unit=""):
    return f"{low * scale:g} to {high * scale:g}{unit}"


class Level:
    """Cell count, threshold flavours and area of the standard cells of one level, or of several."""

    def __init__(self):
        self.cells = 0
        self.flavours = Counter()
        self.area = 0.0
        self.hold_area = 0.0
        self.hold_count = 0
        self.hold_gone = 0
        self.hold_named = 0

    @property
    def slvt(self):
        return self.flavours["SL"]

    def add(self, other, times=1):
        self.cells += times * other.cells
        for name, count in other.flavours.items():
            self.flavours[name] += times * count
        self.area += times * other.area
        self.hold_area += times * other.hold_area
        self.hold_count += times * other.hold_count
        self.hold_gone += times * other.hold_gone
        self.hold_named += times * other.hold_named

    def read(self, layout, hold_records):
        library = layout.library
        for master, count in layout.counts.items():
            if library.cell_class(master) not in COUNTED_CLASSES:
                continue
            match = FLAVOUR.search(master)
            if not match:
                raise InputError(f"{layout.path}: cell {master} names no threshold flavour")
            self.cells += count
            self.flavours[match.group(1)] += count
            self.area += count * library.area(master)

        # The DEF escapes bus brackets and a record may not, so names are matched without
        # backslashes. A recorded cell that a later stage removed counts for nothing.
        masters = {name.replace("\\", ""): master for name, master in layout.masters.items()}
        for name in hold_records:
            master = masters.get(name.replace("\\", ""))
            if master is None:
                self.hold_gone += 1
                continue
            if library.cell_class(master) not in COUNTED_CLASSES:
                raise InputError(f"{layout.path}: recorded hold cell {name} is a {master}")
            self.hold_count += 1
            self.hold_area += library.area(master)
        self.hold_named = sum(layout.hold_counts.values())
        return self


def vt_rows(table, level, label):
    share = level.slvt / level.cells if level.cells else 1.0
    mix = ", ".join(f"{name} {level.flavours[name]}" for name in ("R", "L", "SL"))
    table.add("slvt_share", f"at most {100 * SLVT_SHARE_MAX:.0f}% of {label}",
              f"{100 * share:.1f}% ({level.slvt} of {level.cells}; {mix})", share <= SLVT_SHARE_MAX)
    hold = level.hold_area / level.area if level.area else 1.0
    table.add("hold_share", f"under {100 * HOLD_SHARE_MAX:.0f}% of cell area",
              f"{100 * hold:.2f}% ({level.hold_count} recorded hold cells, {level.hold_area:.1f} of "
              f"{level.area:.1f} um2; {level.hold_gone} recorded but since removed, "
              f"{level.hold_named} named hold<N>)",
              hold < HOLD_SHARE_MAX)


def layer_rows(table, layout, settings):
    library = layout.library
    signal_top = settings["top_signal_layer"]
    supply_top = settings["power_pin_layer"]
    signal_high = max(layout.signal_layers, key=library.level, default=None)
    supply_high = max(layout.supply_layers, key=library.level, default=None)
    if signal_high is None or supply_high is None:
        raise InputError(f"{layout.path}: no signal or no supply wiring")
    ok = library.level(signal_high) <= library.level(signal_top) \
        and library.level(supply_high) <= library.level(supply_top)
    only_supply = [layer for layer in SUPPLY_ONLY_LAYERS if layer in layout.signal_layers]
    ok = ok and not only_supply
    lowest = min(layout.signal_layers, key=library.level)
    table.add("routing_layers", f"signal {library.routing_layers[0]}-{signal_top}, supply to {supply_top}, "
              f"{'-'.join(SUPPLY_ONLY_LAYERS)} supply only",
              f"signal {lowest}-{signal_high}, supply to {supply_high}"
              + (f", signal wires on {' '.join(only_supply)}" if only_supply else ""), ok)


def trace_segments(layout, count):
    """Chains of a partition from scan_in[k] to scan_out[k], with their lengths and last flops."""
    connections = layout.pins_of()
    scan_flops = {name for name, master in layout.masters.items() if master.startswith("SDF")}
    segments, faults, chained = {}, [], set()

    def next_stops(net):
        found, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in layout.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = layout.masters.get(instance, "")
                if instance in scan_flops and pin == "SI":
                    found.append((instance, pin))
                elif pin == "A" and layout.library.repeats(master) and "Y" in connections[instance]:
                    frontier.append(connections[instance]["Y"])
        return found

    for chain in range(count):
        port = layout.pins.get(f"scan_in[{chain}]")
        if port is None or port["net"] is None:
            faults.append(f"scan_in[{chain}] missing")
            continue
        net, length, last = port["net"], 0, None
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                faults.append(f"segment {chain} forks or breaks after {length} flops")
                break
            instance, pin = stops[0]
            if instance == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"segment {chain} ends at {pin}")
                else:
                    segments[chain] = (length, last)
                break
            if instance in chained:
                faults.append(f"segment {chain} meets {instance} twice")
                break
            chained.add(instance)
            length += 1
            last = instance
            net = connections[instance].get("QN") or connections[instance].get("Q")
            if net is None:
                faults.append(f"segment {chain} ends at {instance} with no output")
                break
    unchained = scan_flops - chained
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no segment")
    extra = [name for name in layout.pins if re.fullmatch(r"scan_in\[\d+\]", name)
             and int(name[8:-1]) >= count]
    if extra:
        faults.append(f"{len(extra)} scan inputs beyond {count}")
    return segments, faults


def clock_root(layout, net, library, connections, limit=200, gates=True):
    """Port or pin at the root of the clock net, through buffers, inverters and, unless told not
    to, clock gates."""
    for _ in range(limit):
        driver = None
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    driver = ("PIN", pin)
            elif library.directions.get(layout.masters.get(instance, ""), {}).get(pin) == "OUTPUT":
                driver = (instance, pin)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PIN":
            return pin
        master = layout.masters[instance]
        if library.repeats(master) and pin == "Y":
            net = connections[instance].get("A")
        elif pin == "GCLK" and gates:
            net = connections[instance].get("CLK")
        else:
            return f"{instance}/{pin}"
        if net is None:
            return f"{instance} unconnected"
    return None


def opposite_edge(expression):
    return expression[1:] if expression.startswith("!") else "!" + expression


# Spare cells

def count_text(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def nearest_point(grid, size, bounds, x, y):
    """Distance to the nearest point of a grid of buckets, and that point's name."""
    column, row = int(x // size), int(y // size)
    reach = max(abs(column - bounds[0]), abs(column - bounds[2]), abs(row - bounds[1]), abs(row - bounds[3]))
    best, nearest = math.inf, None
    for ring in range(reach + 1):
        for i in range(column - ring, column + ring + 1):
            rows = range(row - ring, row + ring + 1) if abs(i - column) == ring else (row - ring, row + ring)
            for j in rows:
                for point_x, point_y, name in grid.get((i, j), ()):
                    distance = math.hypot(point_x - x, point_y - y)
                    if distance < best:
                        best, nearest = distance, name
        # A point in a bucket beyond this ring is more than ring * size away.
        if best <= ring * size:
            break
    return best, nearest


class Spares:
    """Spare cells of one layout by cluster, with the rules that hold them."""

    def __init__(self, layout):
        self.layout = layout
        self.library = layout.library
        self.names = sorted((name for name in layout.masters if name.startswith("spare_")), key=natural_key)
        self.clusters = defaultdict(dict)
        self.roles = {}
        self.strays = []
        for name in self.names:
            match = SPARE_NAME.fullmatch(name)
            if match and match.group(2) in SPARE_CLUSTER:
                self.clusters[match.group(1)][match.group(2)] = name
                self.roles[name] = match.group(2)
            else:
                self.strays.append(name)
        self.connections = layout.pins_of() if self.names else {}

    def rows(self, settings, placed=None):
        """Rows of a level: none without spare_distance, else the clusters as planned and kept."""
        if "spare_distance" not in settings:
            return [self.absence(placed)]
        if "spare_share" not in settings:
            raise InputError("the settings give spare_distance but no spare_share")
        rows = [self.composition(), self.share(float(settings["spare_share"])),
                self.distance(float(settings["spare_distance"]))]
        if placed is not None:
            rows.append(self.placement(placed))
        return rows + [self.ties(), self.outputs(), self.clocks()]

    def absence(self, placed):
        count = len(self.names)
        held = len(placed.names) if placed is not None else 0
        measured = f"{count} spare cells" + (f", {held} in the placed layout" if placed is not None else "")
        return ("spares", "none, since the settings give no spare_distance",
                "none" if not count and not held else measured, not count and not held)

    def centre(self, name):
        place, orient, _ = self.layout.placements[name]
        master = self.layout.masters[name]
        if master not in self.library.sizes:
            raise InputError(f"no LEF size of cell {master}")
        box = oriented_box(place, orient, self.library.sizes[master])
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def not_judged(self, rule, target):
        return (rule, target, "not judged, no spare cells", False)

    def composition(self):
        target = f"clusters of the planned {len(SPARE_CLUSTER)} cells, each FIXED in one row"
        if not self.names:
            return ("spares", target, "no spare cells", False)
        faults = [f"{name} is no planned spare" for name in self.strays]
        for cluster in sorted(self.clusters, key=natural_key):
            roles = self.clusters[cluster]
            missing = [role for role in SPARE_CLUSTER if role not in roles]
            if missing:
                faults.append(f"{cluster} lacks {' '.join(missing)}")
            rows = set()
            for role, name in roles.items():
                master = self.layout.masters[name]
                if master != f"{SPARE_CLUSTER[role]}_ASAP7_75t_{SPARE_FLAVOUR}":
                    faults.append(f"{name} is a {master}")
                placement = self.layout.placements.get(name)
                if placement is None or placement[2] != "FIXED":
                    faults.append(f"{name} is {placement[2] if placement else 'unplaced'}, not FIXED")
                else:
                    rows.add(round(placement[0][1], 3))
            if len(rows) > 1:
                faults.append(f"{cluster} stands in {len(rows)} rows")
        types = Counter(self.layout.masters[name].replace("_ASAP7_75t", "") for name in self.names)
        order = list(dict.fromkeys(f"{cell}_{SPARE_FLAVOUR}" for cell in SPARE_CLUSTER.values()))
        mix = ", ".join(f"{cell} {types[cell]}" for cell in sorted(
            types, key=lambda cell: (order.index(cell) if cell in order else len(order), cell)))
        return ("spares", target, f"{count_text(len(self.clusters), 'cluster')}, {len(self.names)} cells ({mix})"
                + (f"; {'; '.join(faults[:3])}" if faults else ""), not faults)

    def share(self, setting):
        low, high = (setting * factor for factor in SPARE_SHARE_BAND)
        target = f"{band_text(low, high, 100, '%')} of the cells (spare_share {setting:g})"
        counted = sum(count for master, count in self.layout.counts.items()
                      if self.library.cell_class(master) in COUNTED_CLASSES)
        count = len(self.names)
        value = count / counted if counted else 0.0
        others = counted - count
        without = count / others if others else 0.0
        return ("spare_share", target,
                f"{100 * value:.2f}% ({count} of {counted} cells with the spares, no fill, decap or taps; "
                f"{100 * without:.2f}% of the {others} without them)", low <= value <= high)

    def distance(self, limit):
        target = f"every cell within {limit:g} um of a spare (spare_distance), centre to centre"
        if not self.names:
            return self.not_judged("spare_distance", target)
        size = max(limit / 2, 1.0)
        grid = defaultdict(list)
        for name in self.names:
            if name in self.layout.placements:
                x, y = self.centre(name)
                grid[(int(x // size), int(y // size))].append((x, y, name))
        if not grid:
            return ("spare_distance", target, "no spare is placed", False)
        bounds = (min(key[0] for key in grid), min(key[1] for key in grid),
                  max(key[0] for key in grid), max(key[1] for key in grid))
        spares = set(self.names)
        worst, worst_cell, worst_spare, cells = 0.0, None, None, 0
        for name in self.layout.placements:
            if name in spares or self.library.cell_class(self.layout.masters[name]) not in COUNTED_CLASSES:
                continue
            cells += 1
            x, y = self.centre(name)
            distance, spare = nearest_point(grid, size, bounds, x, y)
            if distance > worst:
                worst, worst_cell, worst_spare = distance, (name, x, y), spare
        if worst_cell is None:
            return ("spare_distance", target, f"{cells} cells, none away from a spare", True)
        name, x, y = worst_cell
        return ("spare_distance", target,
                f"at most {worst:.1f} um over {cells} cells (no spares, fill, decap or taps): "
                f"{name} at ({x:.1f}, {y:.1f}) to {worst_spare}", worst <= limit + 1e-6)

    def placement(self, placed):
        target = "every spare of the placed layout with its cell, place and orientation"
        if not placed.names:
            return ("spare_placement", target, "not judged, the placed layout holds no spares", False)
        faults = [f"cluster {cluster} removed" for cluster in sorted(set(placed.clusters) - set(self.clusters),
                                                                       key=natural_key)]
        removed = {name for cluster in set(placed.clusters) - set(self.clusters)
                   for name in placed.clusters[cluster].values()}
        for name in placed.names:
            if name in removed:
                continue
            if name not in self.layout.masters:
                faults.append(f"{name} missing")
                continue
            before, after = placed.layout.masters[name], self.layout.masters[name]
            if before != after:
                faults.append(f"{name} changed from {before} to {after}")
            old, new = placed.layout.placements.get(name), self.layout.placements.get(name)
            if old is None or new is None:
                faults.append(f"{name} unplaced")
                continue
            shift = math.hypot(new[0][0] - old[0][0], new[0][1] - old[0][1])
            if shift > 1e-6:
                faults.append(f"{name} moved {shift:.3f} um")
            if new[1] != old[1]:
                faults.append(f"{name} turned from {old[1]} to {new[1]}")
        faults += [f"{name} not in the placed layout" for name in self.names if name not in placed.layout.masters]
        return ("spare_placement", target,
                f"{len(placed.names)} placed spares" + (f"; {'; '.join(faults[:3])}" if faults else ", all kept"),
                not faults)

    def direction(self, instance, pin):
        return self.library.directions.get(self.layout.masters.get(instance, ""), {}).get(pin)

    def ties(self):
        target = "every gate input and flop D on its own cluster's tie net, driven by its tie cell"
        if not self.names:
            return self.not_judged("spare_ties", target)
        faults, inputs = [], 0
        for cluster in sorted(self.clusters, key=natural_key):
            roles = self.clusters[cluster]
            members = set(roles.values())
            nets = {kind: f"{cluster}_tie_{kind}" for kind in ("low", "high")}
            for role, (pin, kind) in SPARE_TIES.items():
                net = nets[kind]
                terminals = self.layout.nets.get(net)
                if terminals is None:
                    faults.append(f"no net {net}")
                    continue
                if (roles.get(role), pin) not in terminals:
                    faults.append(f"{net} not driven by {cluster}_{role}")
                for instance, terminal in terminals:
                    if (instance, terminal) == (roles.get(role), pin):
                        continue
                    if instance not in members or self.direction(instance, terminal) != "INPUT":
                        faults.append(f"{net} reaches {instance}/{terminal}")
            for role, name in roles.items():
                if role in SPARE_TIES:
                    continue
                allowed = {nets["low"]} if role in SPARE_FLOPS else set(nets.values())
                for pin, direction in self.library.directions.get(self.layout.masters[name], {}).items():
                    if direction != "INPUT" or (role in SPARE_FLOPS and pin == SPARE_CLOCK_PIN):
                        continue
                    inputs += 1
                    net = self.connections.get(name, {}).get(pin)
                    if net not in allowed:
                        faults.append(f"{name}/{pin} on {net or 'no net'}")
        for name in self.strays:
            faults.append(f"{name} belongs to no cluster")
        measured = f"{inputs} inputs of {count_text(len(self.clusters), 'cluster')}"
        return ("spare_ties", target, measured + (f"; {'; '.join(faults[:3])}" if faults else ", each on its tie net"),
                not faults)

    def outputs(self):
        target = "every output open but the tie cells'"
        if not self.names:
            return self.not_judged("spare_outputs", target)
        faults, outputs = [], 0
        for name in self.names:
            if self.roles.get(name) in SPARE_TIES:
                continue
            for pin, direction in self.library.directions.get(self.layout.masters[name], {}).items():
                if direction != "OUTPUT":
                    continue
                outputs += 1
                net = self.connections.get(name, {}).get(pin)
                if net is not None and any(terminal != (name, pin) for terminal in self.layout.nets[net]):
                    faults.append(f"{name}/{pin} drives {net}")
        return ("spare_outputs", target,
                f"{outputs} outputs" + (f"; {'; '.join(faults[:3])}" if faults else ", all open"), not faults)

    def clocks(self):
        target = f"every spare flop clocked from the {CLOCK_PORT} port through buffers and inverters"
        flops = [roles[role] for cluster, roles in sorted(self.clusters.items()) for role in SPARE_FLOPS
                 if role in roles]
        if not flops:
            return ("spare_clocks", target, "not judged, no spare flops", False)
        faults = []
        for name in flops:
            net = self.connections.get(name, {}).get(SPARE_CLOCK_PIN)
            root = clock_root(self.layout, net, self.library, self.connections, gates=False) if net else None
            if root != CLOCK_PORT:
                faults.append(f"{name} clocked from {root or 'nothing'}")
        return ("spare_clocks", target,
                f"{len(flops)} spare flops" + (f"; {'; '.join(faults[:3])}" if faults else f" on {CLOCK_PORT}"),
                not faults)


class Block:
    def __init__(self, args):
        self.library = load_library(tuple(args.lef))
        self.flops, self.latches = load_sequentials()
        self.bank_holds = read_hold_records(args.bank_hold_records)
        self.top_holds = read_hold_records(args.top_hold_records)
        self.bank_settings = read_settings(args.bank_settings)
        self.top_settings = read_settings(args.top_settings)
        self.bank = Layout(args.bank_def, self.library)
        self.top = Layout(args.top_def, self.library)
        self.bank_placed = Layout(args.bank_placed_def, self.library)
        self.top_placed = Layout(args.top_placed_def, self.library)
        self.bank_report = read_chain_report(args.bank_chains)
        self.top_report = read_chain_report(args.top_chains)
        self.args = args

    def run(self):
        bank_table = Table(f"{self.bank.design} ({self.args.bank_def})")
        top_table = Table(f"{self.top.design} ({self.args.top_def})")
        block_table = Table(f"block ({self.top.design} with its {self.bank.design} partitions)")
        self.check_bank(bank_table)
        self.check_top(top_table)
        self.check_block(block_table, top_table)
        return [bank_table, top_table, block_table]

    # Bank

    def check_bank(self, table):
        layout, settings = self.bank, self.bank_settings
        die = layout.die
        core = layout.core()
        used = 0.0
        for master, count in layout.counts.items():
            if self.library.cell_class(master) != "CORE SPACER":
                used += count * self.library.area(master)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        value = used / core_area
        low, high = (float(limit) for limit in settings["utilization_band"])
        table.add("utilization", f"{100 * float(settings['target_utilization']):.0f}% "
                  f"({band_text(low, high, 100, '%')})",
                  f"{100 * value:.1f}% of {core_area:.1f} um2 core, cells and macros", low <= value <= high)

        width, height = die[2] - die[0], die[3] - die[1]
        low, high = (float(limit) for limit in settings["aspect_band"])
        table.add("aspect", f"{float(settings['aspect_ratio']):g}:1 ({band_text(low, high)})",
                  f"{width:.2f} x {height:.2f} um, {width / height:.2f}:1", low <= width / height <= high)

        self.bank_pins(table)
        self.bank_macros(table, core)
        layer_rows(table, layout, settings)
        self.bank_level = Level().read(layout, self.bank_holds)
        vt_rows(table, self.bank_level, "cells (no fill, decap, taps)")

        count = int(settings["scan_chains"])
        self.segments, faults = trace_segments(layout, count)
        lengths = [self.segments[chain][0] for chain in sorted(self.segments)]
        table.add("scan_segments", f"{count} segments, every scan flop on one",
                  f"lengths {' '.join(map(str, lengths)) or 'none'}" + (f"; {'; '.join(faults[:3])}" if faults else ""),
                  not faults and len(self.segments) == count)
        header, chains = self.bank_report
        differences = []
        if header["chains"] != count or sorted(chains) != list(range(count)):
            differences.append(f"{header['chains']} chains reported")
        for chain, entry in sorted(chains.items()):
            traced = self.segments.get(chain, (None,))[0]
            if entry["length"] != traced or len(entry["flops"]) != entry["length"]:
                differences.append(f"chain {chain} reported {entry['length']}, traced {traced}")
        if header["flops"] != sum(lengths):
            differences.append(f"{header['flops']} flops reported, {sum(lengths)} traced")
        table.add("scan_report", "report agrees with the layout",
                  "agrees" if not differences else "; ".join(differences[:3]), not differences)
        for row in Spares(layout).rows(settings, Spares(self.bank_placed)):
            table.add(*row)

    def bank_pins(self, table):
        layout, settings = self.bank, self.bank_settings
        die = layout.die
        edge = settings["pin_edge"]
        long_edges = ("south", "north") if die[2] - die[0] >= die[3] - die[1] else ("west", "east")
        off, count = [], 0
        for name, pin in layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            count += 1
            shapes = layout.pin_shapes(name)
            if not shapes:
                off.append(f"{name} unplaced")
            for _, box in shapes:
                touches = min(box[0] - die[0], die[2] - box[2], box[1] - die[1], die[3] - box[3]) <= 0.001
                if pin_edge(box, die) != edge or not touches:
                    off.append(name)
                    break
        abstract_off = []
        size = self.library.sizes.get(layout.design)
        if size is None:
            raise InputError(f"no abstract LEF of {layout.design}")
        outline = (0.0, 0.0, size[0], size[1])
        for box in self.library.pin_boxes.get(layout.design, []):
            touches = min(box[0], size[0] - box[2], box[1], size[1] - box[3]) <= 0.001
            if pin_edge(box, outline) != edge or not touches:
                abstract_off.append(box)
        if not self.library.pin_boxes.get(layout.design):
            abstract_off.append("no pins")
        ok = edge in long_edges and not off and not abstract_off and count > 0
        table.add("pin_side", "one long edge",
                  f"{count} signal pins on the {edge} edge ({'long' if edge in long_edges else 'short'})"
                  + (f", off it: {', '.join(off[:4])}" if off else "")
                  + (f", {len(abstract_off)} abstract pin shapes off it" if abstract_off else ""), ok)

    def bank_macros(self, table, core):
        layout, settings = self.bank, self.bank_settings
        masters = settings["macro_masters"]
        masters = masters if isinstance(masters, list) else [masters]
        back = {"south": "north", "north": "south"}.get(settings["pin_edge"])
        if back is None:
            raise InputError("the bank's macro rule knows pin edges south and north only")
        macros = sorted((name for name, master in layout.masters.items() if master in masters), key=natural_key)
        faults, faces, orients = [], [], []
        by_x = sorted(macros, key=lambda name: layout.places[name][0][0])
        if by_x != macros:
            faults.append("not in name order west to east")
        half = len(macros) / 2
        for position, name in enumerate(macros):
            place, orient = layout.places[name]
            master = layout.masters[name]
            size = self.library.sizes[master]
            box = layout.outline(name)
            pins = [oriented_box(place, orient, size, pin) for pin in self.library.pin_boxes.get(master, [])]
            if not pins:
                raise InputError(f"no pins in the LEF of {master}")
            hull = (min(p[0] for p in pins), min(p[1] for p in pins), max(p[2] for p in pins), max(p[3] for p in pins))
            face = pin_edge(hull, box)
            faces.append(face[0].upper())
            orients.append(orient)
            expected = "east" if position < half else "west"
            if orient not in ("N", "FN"):
                faults.append(f"{name} is {orient}, not upright")
            if face != expected:
                faults.append(f"{name} pins face {face}, not {expected}")
            gap = core[3] - box[3] if back == "north" else box[1] - core[1]
            if not -1e-6 <= gap < MACRO_BACK_STEP:
                faults.append(f"{name} {gap:.2f} um off the {back} edge")
        if not macros:
            faults.append("no macros")
        table.add("macro_orientation", f"upright on the {back} edge, pins face the middle",
                  f"{len(macros)} macros {'/'.join(sorted(set(orients)))}, pins face {''.join(faces)}"
                  + (f"; {'; '.join(faults[:3])}" if faults else ""), not faults)

    # Top

    def bank_rows(self):
        rows = self.top_settings["bank_rows"]
        return [row if isinstance(row, list) else row.split() for row in rows]

    def check_top(self, table):
        layout, settings = self.top, self.top_settings
        die = layout.die
        width, height = die[2] - die[0], die[3] - die[1]
        low, high = (float(limit) for limit in settings["aspect_band"])
        table.add("aspect", f"{band_text(low, high)}:1, wide west to east",
                  f"{width:.2f} x {height:.2f} um, {width / height:.2f}:1",
                  low <= width / height <= high and width > height)

        rows = self.bank_rows()
        orientations = settings["bank_orientations"]
        faults, outlines = [], {}
        if len(rows) != 2 or len(orientations) != 2:
            raise InputError(f"{len(rows)} rows of banks and {len(orientations)} orientations, not 2")
        for row, orientation in zip(rows, orientations):
            for name in row:
                if name not in layout.places:
                    faults.append(f"{name} unplaced")
                    continue
                outlines[name] = layout.outline(name)
                orient = layout.places[name][1]
                if orient != ORIENT_NAMES.get(orientation, orientation):
                    faults.append(f"{name} is {orient}, not {orientation}")
        placed = len(outlines) == sum(len(row) for row in rows)
        if placed:
            for row in rows:
                places = [outlines[name] for name in row]
                if any(b[0] <= a[0] for a, b in zip(places, places[1:])):
                    faults.append("a row not in order west to east")
                if len({round(box[1], 3) for box in places}) != 1:
                    faults.append("a row not on one line")
            if min(outlines[name][1] for name in rows[1]) <= max(outlines[name][1] for name in rows[0]):
                faults.append("second row not north of the first")
        others = [name for name in layout.places if name not in outlines]
        if others:
            faults.append(f"other macros: {', '.join(others[:3])}")
        table.add("bank_orientation", f"south row {orientations[0]}, north row {orientations[-1]}, west to east",
                  f"{len(outlines)} banks as set" if not faults else "; ".join(faults[:3]), not faults)
        if placed:
            self.top_banks(table, rows, outlines)
        else:
            table.add("bank_pin_side", "south row south, north row north", "not judged, banks missing", False)
            table.add("channels", f"above 0, at most {float(settings['channel_max']):g} um",
                      "not judged, banks missing", False)
        layer_rows(table, layout, settings)
        self.top_level = Level().read(layout, self.top_holds)
        vt_rows(table, self.top_level, "cells (no fill, decap, taps)")
        for row in Spares(layout).rows(settings, Spares(self.top_placed)):
            table.add(*row)

    def top_banks(self, table, rows, outlines):
        layout, settings = self.top, self.top_settings
        wrong = []
        for row, side in zip(rows, ("south", "north")):
            for name in row:
                place, orient = layout.places[name]
                master = layout.masters[name]
                size = self.library.sizes[master]
                pins = [oriented_box(place, orient, size, pin) for pin in self.library.pin_boxes.get(master, [])]
                if not pins:
                    raise InputError(f"no pins in the LEF of {master}")
                hull = (min(p[0] for p in pins), min(p[1] for p in pins), max(p[2] for p in pins), max(p[3] for p in pins))
                face = pin_edge(hull, outlines[name])
                edges = {pin_edge(pin, outlines[name]) for pin in pins}
                if face != side or edges != {side}:
                    wrong.append(f"{name} faces {'/'.join(sorted(edges))}")
        table.add("bank_pin_side", "south row south, north row north",
                  "every bank's pins face its strip" if not wrong else "; ".join(wrong[:3]), not wrong)

        limit = float(settings["channel_max"])
        gaps = []
        for row in rows:
            places = [outlines[name] for name in row]
            gaps += [b[0] - a[2] for a, b in zip(places, places[1:])]
        between = min(outlines[name][1] for name in rows[1]) - max(outlines[name][3] for name in rows[0])
        bad = [gap for gap in gaps + [between] if not 0 < gap <= limit + 1e-6]
        table.add("channels", f"above 0, at most {limit:g} um",
                  f"{min(gaps):.2f} to {max(gaps):.2f} um in the rows, {between:.2f} um between them",
                  not bad)

    # Whole block

    def check_block(self, table, top_table):
        banks = sum(1 for master in self.top.masters.values() if master == self.bank.design)
        if banks == 0:
            raise InputError(f"{self.top.path} places no {self.bank.design}")
        whole = Level()
        whole.add(self.bank_level, banks)
        whole.add(self.top_level)
        vt_rows(table, whole, f"cells of {banks} banks and the top")
        self.chains(table, top_table)

    def chains(self, table, top_table):
        layout, settings = self.top, self.top_settings
        library = self.library
        count = int(settings["scan_chains"])
        tolerance = float(settings["scan_length_tolerance"])
        banks = {name for row in self.bank_rows() for name in row}
        connections = layout.pins_of()
        scan_flops = {name for name, master in layout.masters.items() if master.startswith("SDF")}
        bank_connections = self.bank.pins_of()

        def next_stops(net):
            found, frontier, seen = [], [(net, ())], set()
            while frontier:
                current, latches = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in layout.nets.get(current, []):
                    if instance == "PIN":
                        if pin.startswith("scan_out"):
                            found.append(("PIN", pin, latches))
                        continue
                    master = layout.masters.get(instance, "")
                    if instance in scan_flops and pin == "SI":
                        found.append((instance, pin, latches))
                    elif instance in banks and pin.startswith("scan_in"):
                        found.append((instance, pin, latches))
                    elif master in self.latches and pin == "D" and "Q" in connections[instance]:
                        frontier.append((connections[instance]["Q"], latches + (instance,)))
                    elif pin == "A" and library.repeats(master) and "Y" in connections[instance]:
                        frontier.append((connections[instance]["Y"], latches))
            return found

        def launch_clock(element):
            """Clock edge and clock root of the flop that launches from an element of a chain."""
            kind, name, index = element
            if kind == "top":
                master = layout.masters[name]
                return self.flops.get(master), clock_root(layout, connections[name].get("CLK"), library, connections)
            last = self.segments.get(index, (0, None))[1]
            if last is None:
                return None, None
            master = self.bank.masters[last]
            inner = clock_root(self.bank, bank_connections[last].get("CLK"), library, bank_connections)
            outer = connections[name].get(inner)
            return self.flops.get(master), clock_root(layout, outer, library, connections) if outer else None

        lengths, faults, lockups, chained, crossings, traced = [], [], [], set(), 0, {}
        for chain in range(count):
            port = layout.pins.get(f"scan_in[{chain}]")
            if port is None or port["net"] is None:
                faults.append(f"scan_in[{chain}] missing")
                continue
            net, length, previous, flops, latch_names, segment = port["net"], 0, None, 0, [], None
            while True:
                stops = next_stops(net)
                if len(stops) != 1:
                    faults.append(f"chain {chain} forks or breaks after {length} flops")
                    break
                instance, pin, latches = stops[0]
                if instance == "PIN":
                    if pin != f"scan_out[{chain}]":
                        faults.append(f"chain {chain} ends at {pin}")
                    else:
                        lengths.append(length)
                        traced[chain] = {"length": length, "flops": flops, "lockups": latch_names,
                                         "segment": segment}
                    break
                if (instance, pin) in chained:
                    faults.append(f"chain {chain} meets {instance} {pin} twice")
                    break
                chained.add((instance, pin))
                if instance in banks:
                    index = int(pin[pin.index("[") + 1:-1]) if "[" in pin else 0
                    element = ("bank", instance, index)
                    segment = (instance, index)
                else:
                    element = ("top", instance, None)
                if previous is not None and (previous[0], previous[1]) != (element[0], element[1]) \
                        and not (previous[0] == element[0] == "top"):
                    crossings += 1
                    problem = self.lockup_problem(previous, latches, launch_clock, connections)
                    if problem:
                        lockups.append(f"chain {chain}: {problem}")
                latch_names += list(latches)
                previous = element
                if instance in banks:
                    if index not in self.segments:
                        faults.append(f"chain {chain} passes the broken segment {index} of {instance}")
                        break
                    length += self.segments[index][0]
                    net = connections[instance].get(f"scan_out[{index}]")
                    if net is None:
                        faults.append(f"chain {chain} ends inside {instance}")
                        break
                else:
                    length += 1
                    flops += 1
                    net = connections[instance].get("QN") or connections[instance].get("Q")
                    if net is None:
                        faults.append(f"chain {chain} ends at {instance} with no output")
                        break
        unchained = scan_flops - {instance for instance, _ in chained}
        if unchained:
            faults.append(f"{len(unchained)} scan flops of the top on no chain")
        segments_used = sum(1 for instance, _ in chained if instance in banks)
        expected = len(banks) * int(settings["bank_scan_segments"])
        if segments_used != expected:
            faults.append(f"{segments_used} of {expected} bank segments on a chain")
        extra = [name for name in layout.pins if re.fullmatch(r"scan_in\[\d+\]", name) and int(name[8:-1]) >= count]
        if extra:
            faults.append(f"{len(extra)} scan inputs beyond {count} chains")

        table.add("scan_chains", f"{count} chains, each through one bank segment",
                  f"{len(lengths)} whole chains" + (f"; {'; '.join(faults[:3])}" if faults else ""),
                  not faults and len(lengths) == count)
        spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
        table.add("scan_lengths", f"within {100 * tolerance:g}% of each other",
                  f"{min(lengths, default=0)} to {max(lengths, default=0)} flops, {100 * spread:.2f}%",
                  bool(lengths) and len(lengths) == count and spread <= tolerance + 1e-9)
        table.add("lockup_latches", "a latch at every crossing of the bank and top trees",
                  f"{crossings} crossings, {crossings - len(lockups)} with a latch on the launching clock"
                  + (f"; {'; '.join(lockups[:2])}" if lockups else ""),
                  not lockups and crossings > 0 and len(lengths) == count)
        self.compare_top_report(top_table, traced, count)

    def lockup_problem(self, previous, latches, launch_clock, connections):
        """What is wrong with the latch between a launching element and the next domain, if anything."""
        name = previous[1]
        if not latches:
            return f"no latch after {name}"
        latch = latches[-1]
        edge, root = launch_clock(previous)
        enable = self.latches[self.top.masters[latch]]
        if edge is None or enable != opposite_edge(edge):
            return f"{latch} is open on {enable}, launch on {edge}"
        latch_root = clock_root(self.top, connections[latch].get("CLK"), self.library, connections)
        if latch_root is None or latch_root != root:
            return f"{latch} clocked from {latch_root}, launch from {root}"
        return None

    def compare_top_report(self, table, traced, count):
        header, chains = self.top_report
        _, bank_chains = self.bank_report
        differences = []
        if header["chains"] != count or sorted(chains) != list(range(count)):
            differences.append(f"{header['chains']} chains reported")
        for chain, entry in sorted(chains.items()):
            found = traced.get(chain)
            if found is None:
                differences.append(f"chain {chain} not traced")
                continue
            segment = entry["segment"]
            reported = len(entry["flops"]) + (segment[3] if segment else 0)
            if entry["length"] != reported or entry["length"] != found["length"] \
                    or len(entry["flops"]) != found["flops"]:
                differences.append(f"chain {chain} reported {entry['length']}, traced {found['length']}")
            if [entry["lockup"]] != found["lockups"] and not (entry["lockup"] is None and not found["lockups"]):
                differences.append(f"chain {chain} lockup {entry['lockup']}, traced {' '.join(found['lockups']) or 'none'}")
            if segment and found["segment"] != (segment[0], int(segment[1][8:-1])):
                differences.append(f"chain {chain} segment {segment[0]} {segment[1]}, traced {found['segment']}")
            if segment and bank_chains.get(int(segment[1][8:-1]), {}).get("length") != segment[3]:
                differences.append(f"chain {chain} segment length differs from the bank's report")
        if header["flops"] != sum(len(entry["flops"]) for entry in chains.values()):
            differences.append(f"{header['flops']} flops in the header")
        table.add("scan_report", "report agrees with the layout",
                  "agrees" if not differences else "; ".join(differences[:2]), not differences)


def read_settings(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
    return parse_settings(paths)


def check(args):
    block = Block(args)
    tables = block.run()
    misses = [f"{name}:{rule}" for table, name in zip(tables, ("bank", "top", "block")) for rule in table.misses()]
    return tables, misses


# Cases

def run_cases(folder, work):
    """Runs every case of the folder's cases.toml, each on the base inputs with its own edits."""
    manifest = os.path.join(folder, "cases.toml")
    if not os.path.isfile(manifest):
        print(f"targets self-test: {manifest} is missing")
        return 1
    with open(manifest, "rb") as handle:
        cases = tomllib.load(handle)
    base = cases["base"]
    os.makedirs(work, exist_ok=True)
    failed, rules, missed = 0, set(), set()
    for case in cases["case"]:
        inputs = {key: os.path.join(folder, value) for key, value in base.items()}
        for key, value in case.get("inputs", {}).items():
            inputs[key] = os.path.join(folder, value)
        problem = None
        for edit in case.get("edit", []):
            key, old, new = edit["input"], edit["old"], edit["new"]
            with open(inputs[key]) as handle:
                text = handle.read()
            if text.count(old) != 1:
                problem = f"edit of {key} finds {text.count(old)} places, not one: {old[:40]}"
                break
            path = os.path.join(work, f"{case['name']}.{os.path.basename(inputs[key])}")
            with open(path, "w") as handle:
                handle.write(text.replace(old, new))
            inputs[key] = path
        if problem is None:
            args = argparse.Namespace(
                bank_def=inputs["bank_def"], top_def=inputs["top_def"],
                bank_placed_def=inputs["bank_placed_def"], top_placed_def=inputs["top_placed_def"],
                bank_settings=[inputs["bank_settings"]], top_settings=[inputs["top_settings"]],
                bank_chains=inputs["bank_chains"], top_chains=inputs["top_chains"],
                bank_hold_records=[path for key, path in inputs.items() if key.startswith("bank_hold_")],
                top_hold_records=[path for key, path in inputs.items() if key.startswith("top_hold_")],
                lef=[inputs["lef"], inputs["abstract"]])
            try:
                tables, misses = check(args)
                got = sorted(set(misses))
                rules.update(f"{name}:{row[0]}" for table, name in zip(tables, ("bank", "top", "block"))
                             for row in table.rows)
            except InputError as error:
                got = ["error"]
                misses = [str(error)]
            missed.update(got)
            expected = sorted(set(case["expect"]))
            if got != expected:
                problem = f"expected {' '.join(expected) or 'none'}, got {' '.join(got) or 'none'}"
        if problem:
            failed += 1
            print(f"FAIL case {case['name']}: {problem}")
        else:
            detail = f" ({misses[0]})" if got == ["error"] else ""
            print(f"PASS case {case['name']}: {' '.join(got) or 'no miss'}{detail}")
    never = sorted(rules - missed)
    if never:
        print(f"FAIL: no case makes these rules miss: {' '.join(never)}")
    if not rules:
        print("FAIL: no case ran the rules")
    ok = not failed and not never and rules
    print(f"targets self-test: {len(cases['case']) - failed} of {len(cases['case'])} cases as expected, "
          f"{len(rules - set(never))} of {len(rules)} rules seen to miss" + ("" if ok else ", FAILED"))
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Prints a table for each level and one for the whole block, and exits 1 on any miss "
               "or on an input that is missing or can't be read. With --cases, every case must give "
               "exactly the misses that it names, and every rule must miss in some case.")
    parser.add_argument("--bank-def", help="final DEF of the bank")
    parser.add_argument("--top-def", help="final DEF of the top")
    parser.add_argument("--bank-placed-def", help="placed DEF of the bank, which the final spares must match")
    parser.add_argument("--top-placed-def", help="placed DEF of the top, which the final spares must match")
    parser.add_argument("--bank-settings", action="append", default=[], help="bank settings (Tcl)")
    parser.add_argument("--top-settings", action="append", default=[], help="top settings (Tcl)")
    parser.add_argument("--bank-chains", help="scan chain report of the bank")
    parser.add_argument("--top-chains", help="scan chain report of the top")
    parser.add_argument("--bank-hold-records", nargs="+", action="extend", default=[],
                        help="hold repair records of the bank's stages (TSV)")
    parser.add_argument("--top-hold-records", nargs="+", action="extend", default=[],
                        help="hold repair records of the top's stages (TSV)")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the platform's: the bank's abstract")
    parser.add_argument("--out", help="file that gets the tables as well")
    parser.add_argument("--cases", help="folder of cases with their cases.toml")
    parser.add_argument("--work", default=os.path.join("build", "targets", "cases"),
                        help="folder for the edited inputs of the cases")
    args = parser.parse_args()
    if args.cases:
        return run_cases(args.cases, args.work)
    needed = ("bank_def", "top_def", "bank_placed_def", "top_placed_def", "bank_settings", "top_settings",
              "bank_chains", "top_chains", "bank_hold_records", "top_hold_records", "lef")
    missing = [name for name in needed if not getattr(args, name)]
    if missing:
        parser.error(f"give {', '.join('--' + name.replace('_', '-') for name in missing)}")
    try:
        tables, misses = check(args)
    except InputError as error:
        print(f"targets: could not run: {error}")
        return 1
    text = "\n\n".join(table.text() for table in tables)
    text += "\n\n" + (f"targets: {len(misses)} miss(es): {' '.join(misses)}" if misses else "targets: all met")
    print(text)
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
