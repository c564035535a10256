#!/usr/bin/env python3
"""Checks that sign-off's DRC runs drew every window that holds new wiring of the ECO."""

import argparse
import json
import math
import pathlib
import re
import sys

import klayout.db as db

WINDOW_UM = 10
MARGIN_UM = 0.6


def grid(outline):
    """Edges of the windows in x and y, for an outline (microns)."""
    left, bottom, right, top = outline
    columns, lines = math.ceil((right - left) / WINDOW_UM), math.ceil((top - bottom) / WINDOW_UM)
    xs = [left + (right - left) * index / columns for index in range(columns + 1)]
    ys = [bottom + (top - bottom) * index / lines for index in range(lines + 1)]
    return xs, ys


def touched(box, xs, ys):
    """Windows (column, line) that a box touches."""
    columns = [index for index in range(len(xs) - 1) if box[0] <= xs[index + 1] and box[2] >= xs[index]]
    lines = [index for index in range(len(ys) - 1) if box[1] <= ys[index + 1] and box[3] >= ys[index]]
    return {(column, line) for column in columns for line in lines}


# Sign-off cuts the die into a grid of windows of about 10 um and runs its deck on a draw of them. Each
# drawn window is written as windowN.gds, with the whole shapes that reach 0.6 um around it and the
# nearest tap, and no file names its window. We take the window that holds most shape centres and
# check that every wire and via of the file reaches its margin, so that a wrong guess fails.
def drawn_window(path, xs, ys, layers):
    """The window that a cut file holds, or None and the reason."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in layers:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        return None, "no wires"
    votes = {}
    for box in boxes:
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for window in touched((*center, *center), xs, ys):
            votes[window] = votes.get(window, 0) + 1
    column, line = max(votes, key=votes.get)
    # A shape that ends on the margin's edge touches it, so the margin takes a nanometre of rounding.
    reach = MARGIN_UM + 0.001
    zone = (xs[column] - reach, ys[line] - reach, xs[column + 1] + reach, ys[line + 1] + reach)
    outside = [box for box in boxes if box[2] < zone[0] or box[0] > zone[2] or box[3] < zone[1] or box[1] > zone[3]]
    if outside:
        return None, f"{len(outside)} of {len(boxes)} shapes lie outside the margin of window {column},{line}"
    return (column, line), ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("compare", help="JSON of the route's compare step, with the boxes of the new shapes")
    parser.add_argument("gds", help="GDS of the ECO, whose outline sign-off divides into windows")
    parser.add_argument("drc", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--layers", default="20,30,40,50,60,70,80,90,21,25,35,45,55,65,75,85",
                        help="GDS layers that tell a window (wires and vias above M1, which the taps lack)")
    parser.add_argument("--list", help="file for the table of ECO windows and the runs that drew them")
    args = parser.parse_args()

    with open(args.compare) as file:
        changes = json.load(file)
    layout = db.Layout()
    layout.read(args.gds)
    outline = layout.top_cell().dbbox()
    xs, ys = grid((outline.left, outline.bottom, outline.right, outline.top))
    total = (len(xs) - 1) * (len(ys) - 1)
    print(f"outline {outline.left:.3f} {outline.bottom:.3f} {outline.right:.3f} {outline.top:.3f} um: "
          f"{len(xs) - 1} x {len(ys) - 1} = {total} windows")

    # windows that hold new wiring
    needed = {}
    for shape in changes["added"]:
        for window in touched(shape["box_um"], xs, ys):
            needed[window] = needed.get(window, 0) + 1
    print(f"windows with new wiring: {len(needed)}")

    # windows drawn by each run
    layers = {int(value) for value in args.layers.split(",")}
    drawn = {}
    faults = []
    for folder in args.drc:
        files = sorted(pathlib.Path(folder).glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
        if not files:
            faults.append(f"{folder} holds no window files")
            continue
        found = set()
        for path in files:
            window, reason = drawn_window(path, xs, ys, layers)
            if window is None or window in found:
                faults.append(f"{path}: {reason or f'window {window[0]},{window[1]} twice'}")
                continue
            drawn.setdefault(window, []).append(folder)
            found.add(window)
        print(f"{folder}: {len(found)} windows")

    rows = []
    for window in sorted(needed):
        runs = drawn.get(window, [])
        column, line = window
        rows.append(f"{column:3} {line:3}  {xs[column]:8.3f} {ys[line]:8.3f} {xs[column + 1]:8.3f} {ys[line + 1]:8.3f}"
                    f"  {needed[window]:4}  {', '.join(runs) if runs else 'not drawn'}")
    table = "column line  left bottom right top (um)  new shapes  drawn by\n" + "\n".join(rows) + "\n"
    print(table, end="")
    if args.list:
        pathlib.Path(args.list).write_text(table)
    undrawn = [window for window in needed if window not in drawn]
    if undrawn:
        faults.append(f"{len(undrawn)} of {len(needed)} windows with new wiring were not drawn")
    if faults:
        print("FAIL: " + "; ".join(faults))
        sys.exit(1)
    print(f"PASS: all {len(needed)} windows with new wiring were drawn")


if __name__ == "__main__":
    main()
