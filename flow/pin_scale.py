#!/usr/bin/env python3
"""Pin list of a smaller outline with the same pin order on each edge.

Reads a pin list in the form of flow/pins.csv (release 1.0's pins in its 281.34 x 140.67 um die) and
writes the same pins for another die: each pin stays on its edge and layer, keeps its shape and its
depth from the die's edge, and moves along the edge in proportion to the edge's length, onto the
nearest routing track of its layer. Along each edge the pins keep their order: a pin that would land
on or before the one ahead of it, or within two tracks of the last pin on its own layer, goes to the
first track past them. Pins that pile up so toward the far corner are pushed back until the last one
is as far from the corner as in the source. The script stops if the order or spacing can't be kept.

    pin_scale.py --die WIDTH HEIGHT --from-die WIDTH HEIGHT IN.csv OUT.csv
"""

import argparse
import csv
import sys

# routing tracks of the pin layers (offset and pitch in um), as the platform's track settings make them
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
# pins on one layer stand at least this many tracks apart, as the flow's pin placer is told
MIN_TRACKS = 2
# database units per um
DBU = 1000


def snap(value, layer, upward=False):
    offset, pitch = TRACKS[layer]
    steps = (value - offset) / pitch
    index = int(-(-steps // 1)) if upward else round(steps)
    return round(offset + index * pitch, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--from-die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    width, height = args.die
    old_width, old_height = args.from_die

    with open(args.source) as handle:
        lines = handle.read().splitlines()
    rows = list(csv.reader(line for line in lines if line and not line.startswith("#")))
    header, rows = rows[0], rows[1:]
    if header[:8] != ["name", "direction", "edge", "layer", "x_low", "y_low", "x_high", "y_high"]:
        sys.exit(f"pin_scale: {args.source} has no pin list header")

    placed = {}
    for edge in ("west", "east", "south", "north"):
        along_x = edge in ("south", "north")
        scale = width / old_width if along_x else height / old_height
        length = width if along_x else height
        pins = []
        for order, row in enumerate(rows):
            if row[2] != edge:
                continue
            box = [float(value) for value in row[4:8]]
            low, high = (box[0], box[2]) if along_x else (box[1], box[3])
            pins.append(((low + high) / 2, order, row, box))
        pins.sort(key=lambda pin: (pin[0], pin[1]))
        # forward: clear of the pin ahead and two tracks from the last one on the same layer
        centres = []
        last_centre = None
        last_on_layer = {}
        for centre, _, row, box in pins:
            name, layer = row[0], row[3]
            if layer not in TRACKS:
                sys.exit(f"pin_scale: {name} is on {layer}, which has no track setting here")
            pitch = TRACKS[layer][1]
            new = snap(centre * scale, layer)
            floor = last_centre + 0.001 if last_centre is not None else None
            if layer in last_on_layer:
                same = last_on_layer[layer] + MIN_TRACKS * pitch
                floor = same if floor is None else max(floor, same)
            if floor is not None and new < floor:
                new = snap(floor, layer, upward=True)
            centres.append(new)
            last_centre = new
            last_on_layer[layer] = new
        # backward: no closer to the far corner than the source's last pin, pushing back what piled up
        ceiling_any = length - ((old_width if along_x else old_height) - pins[-1][0])
        ceiling_layer = {}
        for index in reversed(range(len(pins))):
            layer = pins[index][2][3]
            pitch = TRACKS[layer][1]
            ceiling = ceiling_any
            if layer in ceiling_layer:
                ceiling = min(ceiling, ceiling_layer[layer] - MIN_TRACKS * pitch)
            if centres[index] > ceiling + 1e-9:
                centres[index] = snap(ceiling, layer) if snap(ceiling, layer) <= ceiling + 1e-9 \
                    else round(snap(ceiling, layer) - pitch, 3)
            ceiling_any = centres[index] - 0.001
            ceiling_layer[layer] = centres[index]
        last_on_layer = {}
        previous = None
        for (centre, _, row, box), new in zip(pins, centres):
            name, layer = row[0], row[3]
            pitch = TRACKS[layer][1]
            if previous is not None and new <= previous:
                sys.exit(f"pin_scale: {name} cannot keep its place in the order")
            if layer in last_on_layer and new - last_on_layer[layer] < MIN_TRACKS * pitch - 1e-9:
                sys.exit(f"pin_scale: {name} cannot keep {MIN_TRACKS} tracks from the last {layer} pin")
            previous = new
            last_on_layer[layer] = new
            half = ((box[2] - box[0]) if along_x else (box[3] - box[1])) / 2
            if new - half < 0 or new + half > length:
                sys.exit(f"pin_scale: {name} would leave the {edge} edge at {new:.3f} um")
            if along_x:
                low_y, high_y = (box[1], box[3]) if edge == "south" else \
                    (height - (old_height - box[1]), height - (old_height - box[3]))
                out = [new - half, low_y, new + half, high_y]
            else:
                low_x, high_x = (box[0], box[2]) if edge == "west" else \
                    (width - (old_width - box[0]), width - (old_width - box[2]))
                out = [low_x, new - half, high_x, new + half]
            for value in out:
                if abs(value * DBU - round(value * DBU)) > 1e-6:
                    sys.exit(f"pin_scale: {name} at {value} um is off the database grid")
            placed[name] = row[:4] + [f"{value:.3f}" for value in out]

    missing = [row[0] for row in rows if row[0] not in placed]
    if missing:
        sys.exit(f"pin_scale: no edge for {', '.join(missing[:5])}")
    with open(args.target, "w", newline="") as handle:
        handle.write(f"# Generated by flow/pin_scale.py from {args.source.split('/')[-1]} for a die of "
                     f"{width:.2f} x {height:.2f} um; not to be edited by hand.\n")
        handle.write("# Each edge keeps the source's pin order; rectangles are in um, lower left and upper right.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header[:8])
        for row in rows:
            writer.writerow(placed[row[0]])


if __name__ == "__main__":
    main()
