#!/usr/bin/env python3
"""Maps the global router's overflow on the top's floorplan and sums it by region.

    congestion_map.py --def build/vlsu_1066/3_place.def --lef build/vlsu_bank_1066/abstract/vlsu_bank.lef \\
        --output congestion.svg build/vlsu_1066/reports/5_route_congestion.rpt build/vlsu/reports/5_route_congestion.rpt

Each report becomes one panel of the picture, drawn to the same scale and colours.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def, Lef, oriented_box  # noqa: E402

REGIONS = ("west region", "east region", "south strip", "north strip", "channels", "over banks", "die edge")

# Overflow per tile, as lower bounds of the colour steps
STEPS = ((1, "#ffd24d"), (3, "#ff9933"), (6, "#e8421f"), (12, "#8c0d0d"))


def read_report(path):
    """Overflowing gcells of a congestion report, with their nets."""
    gcells = []
    gcell = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("violation type:"):
                gcell = {"direction": line.split(":", 1)[1].split()[0].lower(), "nets": []}
            elif line.startswith("srcs:") and gcell is not None:
                gcell["nets"] = re.findall(r"net:(\S+)", line)
            elif line.startswith("comment:") and gcell is not None:
                match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
                if not match:
                    raise SystemExit(f"{path}:{number}: no capacity, usage and congestion in '{line}'")
                gcell["capacity"], gcell["usage"], gcell["overflow"] = (int(value) for value in match.groups())
            elif line.startswith("bbox") and gcell is not None:
                match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
                if not match or "overflow" not in gcell:
                    raise SystemExit(f"{path}:{number}: gcell without a box or a congestion figure")
                gcell["box"] = tuple(float(value) for value in match.groups()[:4])
                gcell["layer"] = match.group(5)
                gcells.append(gcell)
                gcell = None
    return gcells


class Floorplan:
    def __init__(self, def_path, lef_paths):
        lef = Lef()
        for path in lef_paths:
            lef.read(path)
        design = Def(def_path)
        self.die = design.die
        # The rows stand inside an even margin, so the core is the die less that margin.
        margin_x = min(row[0] for row in design.rows) - self.die[0]
        margin_y = min(row[1] for row in design.rows) - self.die[1]
        self.core = (self.die[0] + margin_x, self.die[1] + margin_y, self.die[2] - margin_x, self.die[3] - margin_y)
        self.banks = {}
        for name, component in sorted(design.components.items()):
            if component["master"] in lef.sizes and component["place"]:
                self.banks[name] = oriented_box(component["place"], component["orient"], lef.sizes[component["master"]])
        if not self.banks:
            raise SystemExit(f"{def_path}: no component of the LEF's macros is placed")
        boxes = self.banks.values()
        self.array = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                      max(box[2] for box in boxes), max(box[3] for box in boxes))

    # Regions from the DEF alone: the die edge outside the rows, the banks, the regions
    # beside the bank rows, the strips above and below them, and the channels between banks
    def region(self, x, y):
        if x < self.core[0] or x > self.core[2] or y < self.core[1] or y > self.core[3]:
            return "die edge"
        if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in self.banks.values()):
            return "over banks"
        if x < self.array[0]:
            return "west region"
        if x > self.array[2]:
            return "east region"
        if y < self.array[1]:
            return "south strip"
        if y > self.array[3]:
            return "north strip"
        return "channels"

    def outlines(self):
        """Boxes of the regions that lie beside the bank array, for drawing."""
        left, bottom, right, top = self.die
        array = self.array
        return {
            "west region": (left, bottom, array[0], top),
            "east region": (array[2], bottom, right, top),
            "south strip": (array[0], bottom, array[2], array[1]),
            "north strip": (array[0], array[3], array[2], top),
        }


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def summarize(label, gcells, floorplan, net_count):
    by_region = defaultdict(Counter)
    for gcell in gcells:
        by_region[floorplan.region(*centre(gcell["box"]))][gcell["direction"]] += gcell["overflow"]
    total = sum(gcell["overflow"] for gcell in gcells)
    layers = sorted({gcell["layer"] for gcell in gcells})
    print(f"{label}: {total} tracks of overflow in {len(gcells)} gcells, layers {', '.join(layers)}")
    print(f"  {'region':<13} {'horizontal':>10} {'vertical':>9} {'total':>7} {'share':>6}")
    for region in REGIONS:
        counts = by_region[region]
        amount = counts["horizontal"] + counts["vertical"]
        share = 100.0 * amount / total if total else 0.0
        print(f"  {region:<13} {counts['horizontal']:>10} {counts['vertical']:>9} {amount:>7} {share:>5.1f}%")

    # Nets through the worst region
    if net_count and total:
        worst = max(REGIONS, key=lambda region: sum(by_region[region].values()))
        nets = Counter()
        for gcell in gcells:
            if floorplan.region(*centre(gcell["box"])) == worst:
                nets.update(gcell["nets"])
        print(f"  nets that pass the most overflowing gcells of the {worst}:")
        for net, count in nets.most_common(net_count):
            print(f"    {net:<24} {count}")
    print()


def colour(amount):
    chosen = None
    for lowest, value in STEPS:
        if amount >= lowest:
            chosen = value
    return chosen


def draw(panels, floorplan, tile, scale, path):
    left, bottom, right, top = floorplan.die
    margin = 12
    title_height = 22
    panel_width = (right - left) * scale
    panel_height = (top - bottom) * scale
    legend_height = 30
    width = panel_width + 2 * margin
    height = len(panels) * (panel_height + title_height + margin) + legend_height + margin

    def px(x):
        return margin + (x - left) * scale

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}" '
             f'font-family="DejaVu Sans" font-size="12">',
             f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>']
    for index, (label, gcells) in enumerate(panels):
        offset = margin + index * (panel_height + title_height + margin) + title_height

        def py(y):
            return offset + (top - y) * scale

        def rect(box, style):
            return (f'<rect x="{px(box[0]):.2f}" y="{py(box[3]):.2f}" width="{(box[2] - box[0]) * scale:.2f}" '
                    f'height="{(box[3] - box[1]) * scale:.2f}" {style}/>')

        total = sum(gcell["overflow"] for gcell in gcells)
        lines.append(f'<text x="{margin}" y="{offset - 7:.0f}" font-size="14">{label}: {total} tracks of overflow</text>')
        lines.append(rect(floorplan.die, 'fill="#f7f7f7" stroke="black"'))

        # Banks
        for name, box in floorplan.banks.items():
            lines.append(rect(box, 'fill="#d9d9d9" stroke="#808080"'))
            x, y = centre(box)
            lines.append(f'<text x="{px(x):.1f}" y="{py(y):.1f}" text-anchor="middle" fill="#606060">{name}</text>')

        # Regions, named along their long side
        for name, box in floorplan.outlines().items():
            lines.append(rect(box, 'fill="none" stroke="#1f4e9c" stroke-width="1.5"'))
            x, y = centre(box)
            turn = f' transform="rotate(-90 {px(x):.1f} {py(y):.1f})"' if box[3] - box[1] > box[2] - box[0] else ""
            lines.append(f'<text x="{px(x):.1f}" y="{py(y) + 4:.1f}" text-anchor="middle" fill="#1f4e9c"{turn}>{name}</text>')

        # Overflow by tile
        tiles = Counter()
        for gcell in gcells:
            x, y = centre(gcell["box"])
            tiles[(int((x - left) // tile), int((y - bottom) // tile))] += gcell["overflow"]
        for (column, row), amount in sorted(tiles.items()):
            x0 = left + column * tile
            y0 = bottom + row * tile
            box = (x0, y0, min(x0 + tile, right), min(y0 + tile, top))
            lines.append(rect(box, f'fill="{colour(amount)}" stroke="none"'))

    # Legend
    y = height - legend_height + 4
    x = margin
    lines.append(f'<text x="{x}" y="{y + 12}">overflow per {tile:g} um tile (tracks):</text>')
    x += 230
    for lowest, value in STEPS:
        lines.append(f'<rect x="{x}" y="{y}" width="14" height="14" fill="{value}"/>')
        lines.append(f'<text x="{x + 18}" y="{y + 12}">{lowest} or more</text>')
        x += 100
    lines.append(f'<rect x="{x}" y="{y}" width="14" height="14" fill="#d9d9d9" stroke="#808080"/>')
    lines.append(f'<text x="{x + 18}" y="{y + 12}">bank</text>')
    x += 60
    lines.append(f'<rect x="{x}" y="{y}" width="14" height="14" fill="none" stroke="#1f4e9c" stroke-width="1.5"/>')
    lines.append(f'<text x="{x + 18}" y="{y + 12}">region or strip</text>')
    lines.append("</svg>")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the banks, for their size")
    parser.add_argument("--label", action="append", default=[], help="panel title, one per report")
    parser.add_argument("--tile", type=float, default=2.85, help="side of a map tile in um")
    parser.add_argument("--scale", type=float, default=2.4, help="pixels per um")
    parser.add_argument("--nets", type=int, default=10, help="nets listed for the worst region")
    parser.add_argument("--output", help="SVG picture to write")
    parser.add_argument("reports", nargs="+", help="congestion reports of global routing")
    args = parser.parse_args()

    floorplan = Floorplan(args.def_path, args.lef)
    labels = args.label + [os.path.relpath(path) for path in args.reports[len(args.label):]]
    panels = []
    for label, path in zip(labels, args.reports):
        gcells = read_report(path)
        summarize(label, gcells, floorplan, args.nets)
        panels.append((label, gcells))
    if args.output:
        draw(panels, floorplan, args.tile, args.scale, args.output)
        print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
