#!/usr/bin/env python3
"""Routed wire by layer in one region of a routed DEF, against the region's routing tracks.

    route_demand.py DEF X0 Y0 X1 Y1

Counts the length of every signal wire segment inside the box (um), on M2 to M7, for all nets and for
two groups: the window read data (nets driven by a luma bank's read port, rd_out of its 256x128 macro
or of either 256x64 half) and the candidate broadcast (nets driven by an aligner's window registers,
which feed the SAD array). The track length of a layer is the box's area over the layer's track pitch,
from the DEF's TRACKS lines.
"""

import re
import sys
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def clip(x0, y0, x1, y1, box):
    """Length of an axis-parallel segment inside the box."""
    bx0, by0, bx1, by1 = box
    if y0 == y1:
        if not by0 <= y0 <= by1:
            return 0.0
        low, high = max(min(x0, x1), bx0), min(max(x0, x1), bx1)
    else:
        if not bx0 <= x0 <= bx1:
            return 0.0
        low, high = max(min(y0, y1), by0), min(max(y0, y1), by1)
    return max(0.0, high - low)


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    path = sys.argv[1]
    box_um = [float(value) for value in sys.argv[2:6]]
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [value * dbu for value in box_um]

    # tracks per um of each layer and axis; M2 has several interleaved patterns in each row
    patterns = set(re.findall(r"TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\w+)", text))
    density = defaultdict(float)
    for axis, _, step, layer in patterns:
        density[layer, axis] += dbu / int(step)

    # cells of each instance, for the drivers
    components = dict(re.findall(r"^\s*- (\S+) (\S+)", text.split("COMPONENTS", 1)[1].split("END COMPONENTS")[0], re.M))

    nets = text.split("\nNETS ", 1)[1].split("END NETS")[0]
    length = defaultdict(lambda: defaultdict(float))
    for block in nets.split(";\n"):
        head = re.match(r"\s*- (\S+)", block)
        if not head:
            continue
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED", 1)[0])
        groups = ["all"]
        for inst, pin in connections:
            cell = components.get(inst, "")
            if cell.startswith("fakeram_256x") and pin.startswith("rd_out"):
                groups.append("read data")
                break
            if re.match(r"u_(fwd|bwd)_aligner\\?\.window", inst) and pin in ("Q", "QN"):
                groups.append("candidate broadcast")
                break
        if "+ ROUTED" not in block:
            continue
        routing = block.split("+ ROUTED", 1)[1]
        for segment in re.split(r"\bNEW\b", routing):
            match = re.match(r"\s*(\w+)", segment)
            if not match or match.group(1) not in LAYERS:
                continue
            layer = match.group(1)
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                inside = clip(x0, y0, x1, y1, box) / dbu
                for group in groups:
                    length[group][layer] += inside

    width, height = box_um[2] - box_um[0], box_um[3] - box_um[1]
    print(f"Routed wire in x {box_um[0]:.2f} to {box_um[2]:.2f}, y {box_um[1]:.2f} to {box_um[3]:.2f} um of {path}")
    print(f"{'layer':6} {'tracks um':>10} {'all um':>10} {'use %':>6} {'read um':>10} {'%':>5} {'cand. um':>10} {'%':>5}")
    for layer in LAYERS:
        # a horizontal layer's tracks are rows of constant y, spaced by its Y pitch
        axis = "Y" if layer in ("M2", "M4", "M6") else "X"
        tracks = width * height * density[layer, axis]
        row = f"{layer:6} {tracks:10.0f}"
        for group in ("all", "read data", "candidate broadcast"):
            used = length[group][layer]
            row += f" {used:10.0f} {100 * used / tracks:5.1f}" if group != "all" else f" {used:10.0f} {100 * used / tracks:6.1f}"
        print(row)


if __name__ == "__main__":
    main()
