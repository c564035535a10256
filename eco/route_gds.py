#!/usr/bin/env python3
"""Checks that the ECO's GDS holds every new wire and via of its DEF."""

import argparse
import collections
import json
import re
import sys

import klayout.db as db


def layer_map(path):
    """GDS layer and datatype of each mask, from the layer map of the technology file."""
    with open(path) as file:
        text = file.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text)}


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"gds: {path} has no cell {top}")
    return layout, cell


def count(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return 0
    shapes = 0
    search = cell.begin_shapes_rec(index)
    while not search.at_end():
        shapes += 1
        search.next()
    return shapes


def covered(layout, cell, layer, box):
    """True when the shapes on the layer cover the box (microns)."""
    index = layout.find_layer(*layer)
    if index is None:
        return False
    area = db.DBox(*box).to_itype(layout.dbu)
    if area.empty() or area.width() == 0 or area.height() == 0:
        area = area.enlarged(1)
    drawn = db.Region(cell.begin_shapes_rec_touching(index, area))
    return (db.Region(area) - drawn).is_empty()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS of the ECO")
    parser.add_argument("start", help="GDS of the start")
    parser.add_argument("compare", help="JSON of the route's compare step, with the new and removed shapes")
    parser.add_argument("lyt", help="technology file that streamed the ECO's GDS, for its layer map")
    parser.add_argument("--top", default="mvr")
    args = parser.parse_args()

    layers = layer_map(args.lyt)
    with open(args.compare) as file:
        changes = json.load(file)
    eco, eco_top = read(args.gds, args.top)
    start, start_top = read(args.start, args.top)
    faults = []

    # every new wire, rectangle and via drawn where the DEF puts it
    missing = collections.Counter()
    checked = collections.Counter()
    for shape in changes["added"]:
        for mask, boxes in shape["masks"].items():
            if mask not in layers:
                faults.append(f"mask {mask} is not in the layer map")
                continue
            for box in boxes:
                checked[mask] += 1
                if not covered(eco, eco_top, layers[mask], box):
                    missing[mask] += 1
                    if missing[mask] <= 3:
                        print(f"  not drawn: {shape['kind']} {shape['name']} on {mask} at {box}")
    for mask in sorted(checked):
        print(f"{mask}: {checked[mask] - missing[mask]} of {checked[mask]} new shapes drawn")
    if missing:
        faults.append(f"{sum(missing.values())} new shapes not drawn")

    # cut shapes of each via layer against the start
    # A GDS streamed with LEFs that the technology file does not find loses its vias with a warning
    # only. Each via layer must hold the start's cuts with the ECO's added and removed.
    cuts = collections.Counter()
    for sign, kind in ((1, "added"), (-1, "removed")):
        for shape in changes[kind]:
            for mask, boxes in shape["masks"].items():
                if shape["kind"] == "via" and re.fullmatch(r"V\d+", mask):
                    cuts[mask] += sign * len(boxes)
    for mask in sorted((name for name in layers if re.fullmatch(r"V\d+", name)), key=lambda name: int(name[1:])):
        before = count(start, start_top, layers[mask])
        after = count(eco, eco_top, layers[mask])
        expected = before + cuts[mask]
        print(f"{mask}: {after} cut shapes, start {before}, expected {expected}")
        if after != expected:
            faults.append(f"{mask} has {after} cut shapes where {expected} are expected")

    if faults:
        print("FAIL: " + "; ".join(faults))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
