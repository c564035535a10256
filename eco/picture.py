#!/usr/bin/env python3
"""Picture of the ECO: the die, the SRAMs, the spares taken and the wiring added and removed."""

import argparse
import json
import re

import klayout.db as db
import klayout.lay as lay

COLOURS = {"M1": 0xff4040, "M2": 0xffa030, "M3": 0xf0f040, "M4": 0x40e040, "M5": 0x40c0ff}


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("compare", help="JSON of the route's compare step")
    parser.add_argument("spares", help="list of the spares taken")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the SRAMs and the cells")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    taken = {line.split()[0] for line in open(args.spares) if line.strip()}
    changes = json.load(open(args.compare))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {}
    for name in ["die", "macro", "removed", *COLOURS, "spare"]:
        layers[name] = layout.layer(len(layers) + 1, 0, name)

    def box(name, left, bottom, right, top_edge):
        top.shapes(layers[name]).insert(db.DBox(left, bottom, right, top_edge))

    # die and placed SRAMs and spares
    units = 1000
    with open(args.def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(v) / units for v in re.findall(r"-?\d+", line)]
                box("die", values[0], values[1], values[2], values[3])
            elif line.startswith("NETS"):
                break
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in sizes:
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                kind = "spare" if match.group(1) in taken else "macro" if match.group(2).startswith("fakeram") else None
                if kind:
                    grow = 1.0 if kind == "spare" else 0.0
                    box(kind, x - grow, y - grow, x + width + grow, y + height + grow)

    # wiring removed from the rerouted nets, then the new wiring by metal
    for shape in changes["removed"]:
        box("removed", *shape["box_um"])
    for shape in changes["added"]:
        for mask, boxes in shape["masks"].items():
            if mask in COLOURS:
                for left, bottom, right, top_edge in boxes:
                    box(mask, left, bottom, right, top_edge)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    styles = {"die": (0x808080, 0, 1), "macro": (0x4060a0, 0x203050, 1), "removed": (0x909090, 0x909090, 2),
              "spare": (0xffffff, 0, 2)}
    styles.update({mask: (colour, colour, 3) for mask, colour in COLOURS.items()})
    for name, layer in layers.items():
        frame, fill, width = styles[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{len([n for n in layers if layers[n] <= layer])}/0@{index + 1}"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    die = top.dbbox()
    view.zoom_box(die.enlarged(2, 2))
    height = int(args.width * (die.height() + 4) / (die.width() + 4))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
