#!/usr/bin/env python3
"""Congestion map of a global route, as a PNG.

    congestion_map.py DEF GUIDES OUT.png

Each net's route guides cover the gcells it uses on each layer, so the runs of guides along a layer
(two gcells and longer) in a gcell count the tracks taken there; one-gcell boxes, the vias and pin
landings, are left out. A gcell's capacity on a layer is its tracks across it, less the share
that flow/route_layers.tcl reserves, and none on M1 to M4 over a macro. The picture gives each gcell
the larger of its horizontal (M2, M4, M6) and vertical (M3, M5, M7) use, from blue (empty) through
green and yellow to red (full) and magenta (over), with the macros outlined in white. The report line
gives the share of gcells above 80 and 100 % on each side, and by region around the luma row.
"""

import re
import subprocess
import sys
from collections import defaultdict

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
MACRO_LAYERS = ("M1", "M2", "M3", "M4")


def colour(use):
    """Blue to green to yellow to red at 100 %, magenta above."""
    if use > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (30, 30, 140)), (0.4, (0, 170, 80)), (0.7, (240, 220, 0)), (1.0, (230, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if use <= high:
            t = (use - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, guide_path, png_path = sys.argv[1:]
    text = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    # tracks per um of each layer in its direction
    density = defaultdict(float)
    for axis, _, step, layer in set(re.findall(r"TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\w+)", text)):
        if (layer in HORIZONTAL and axis == "Y") or (layer in VERTICAL and axis == "X"):
            density[layer] += dbu / int(step)

    # the router's reserve, as the flow sets it
    reserve_text = open("flow/route_layers.tcl").read()
    pairs = re.search(r"foreach \{layer share\} \{([^}]*)\}", reserve_text)
    if not pairs:
        sys.exit("congestion_map: no layer reserve in flow/route_layers.tcl")
    items = pairs.group(1).split()
    reserve = {items[i]: float(items[i + 1]) for i in range(0, len(items), 2)}

    # macros
    macros = []
    lefs = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0), "fakeram7_256x32": (8.36, 42.0)}
    luma = []
    for cell, x, y, orient in re.findall(r"- \S+ (fakeram\w+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", text):
        width, height = lefs[cell]
        macros.append((int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu)))
        if cell.startswith("fakeram_256x"):
            luma.append(macros[-1])

    # guides: gcell size from the first one-gcell box
    boxes = []
    with open(guide_path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 5:
                boxes.append((int(parts[0]), int(parts[1]), int(parts[2]), int(parts[3]), parts[4]))
    if not boxes:
        sys.exit(f"congestion_map: no guides in {guide_path}")
    gcell = min(min(b[2] - b[0], b[3] - b[1]) for b in boxes)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    demand = {side: [[0] * columns for _ in range(rows)] for side in ("H", "V")}
    for x0, y0, x1, y1, layer in boxes:
        side = "H" if layer in HORIZONTAL else "V" if layer in VERTICAL else None
        if side is None:
            continue
        # a box one gcell long is a via or pin landing, not a run along the layer
        if (x1 - x0 if side == "H" else y1 - y0) <= gcell:
            continue
        for row in range(y0 // gcell, min(rows, (y1 - 1) // gcell + 1)):
            for column in range(x0 // gcell, min(columns, (x1 - 1) // gcell + 1)):
                demand[side][row][column] += 1

    size = gcell / dbu
    def capacity(side, x, y):
        total = 0.0
        for layer in (HORIZONTAL if side == "H" else VERTICAL):
            if layer in MACRO_LAYERS and any(m[0] <= x < m[2] and m[1] <= y < m[3] for m in macros):
                continue
            total += size * density[layer] * (1 - reserve.get(layer, 0.0))
        return total

    # regions around the luma banks' box: west, south, channels (with the band between two rows of
    # halves), north and east
    luma_row = (min(m[0] for m in luma), min(m[1] for m in luma), max(m[2] for m in luma), max(m[3] for m in luma))
    def region(x, y):
        if x < luma_row[0]:
            return "west"
        if x > luma_row[2]:
            return "east"
        return "south" if y < luma_row[1] else "north" if y > luma_row[3] else "channels"
    by_region = defaultdict(lambda: [0, 0, 0])

    over = {side: [0, 0] for side in ("H", "V")}
    pixels = bytearray()
    for row in reversed(range(rows)):
        for column in range(columns):
            x, y = column * gcell + gcell // 2, row * gcell + gcell // 2
            worst = 0.0
            for side in ("H", "V"):
                use = demand[side][row][column] / capacity(side, x, y)
                over[side][0] += use > 0.8
                over[side][1] += use > 1.0
                worst = max(worst, use)
            counts = by_region[region(x, y)]
            counts[0] += 1
            counts[1] += worst > 0.8
            counts[2] += worst > 1.0
            rgb = colour(worst)
            if any((abs(x - m[0]) < gcell or abs(x - m[2]) < gcell) and m[1] <= y <= m[3] or
                   (abs(y - m[1]) < gcell or abs(y - m[3]) < gcell) and m[0] <= x <= m[2] for m in macros):
                rgb = (255, 255, 255)
            pixels.extend(rgb)
    ppm = f"P6 {columns} {rows} 255\n".encode() + bytes(pixels)
    subprocess.run(["convert", "-", "-scale", "200%", png_path], input=ppm, check=True)
    cells = rows * columns
    print(f"congestion map {png_path}: {columns} x {rows} gcells of {size:.2f} um; "
          f"horizontal {100 * over['H'][0] / cells:.1f}% over 80, {100 * over['H'][1] / cells:.1f}% over 100; "
          f"vertical {100 * over['V'][0] / cells:.1f}% over 80, {100 * over['V'][1] / cells:.1f}% over 100")
    for name in ("west", "south", "channels", "north", "east"):
        total, high, full = by_region[name]
        print(f"  {name:9} {total:6d} gcells, {100 * high / total:5.1f}% over 80, {100 * full / total:4.1f}% over 100")


if __name__ == "__main__":
    main()
