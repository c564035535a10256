#!/usr/bin/env python3
"""Compares the layout after a metal-only ECO with the layout before it, net by net and mask by mask."""

import argparse
import collections
import json
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_def(path):
    """The DEF's sections by name, each as a list of its entries (text), and the units and die."""
    sections = {}
    current = None
    entry = []
    units = die = None
    with open(path) as file:
        for line in file:
            if current is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = [min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])]
                elif words and words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and words[-1] == ";":
                    current = words[0]
                    sections[current] = []
                continue
            if line.startswith("END " + current):
                current = None
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                sections[current].append("".join(entry))
                entry = []
    return sections, units, die


def by_name(entries):
    return {entry.split()[1].replace("\\", ""): entry for entry in entries}


def read_lef(path):
    """Width of each routing layer, and the layers and rectangles of each via, in microns."""
    widths, vias = {}, {}
    block = name = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is None and words[0] == "PROPERTYDEFINITIONS":
                block = name = words[0]
            elif block is None and words[0] in ("LAYER", "VIA") and len(words) > 1:
                block, name, layer = words[0], words[1], None
                if block == "VIA":
                    vias[name] = {}
            elif block and words[0] == "END" and words[1:2] == [name]:
                block = None
            elif block == "LAYER" and words[0] == "WIDTH":
                widths.setdefault(name, float(words[1]))
            elif block == "VIA" and words[0] == "LAYER":
                layer = words[1]
                vias[name].setdefault(layer, [])
            elif block == "VIA" and words[0] == "RECT" and layer:
                vias[name][layer].append([float(word) for word in words[1:5]])
    return widths, vias


def def_vias(entries, units):
    """Layers and rectangles of the vias that the DEF defines, in microns."""
    vias = {}
    for entry in entries:
        words = entry.replace("(", " ").replace(")", " ").split()
        name = words[1]
        shapes = collections.defaultdict(list)
        if "LAYERS" in words:
            at = words.index("LAYERS")
            bottom, cut, top = words[at + 1:at + 4]
            size = [int(value) for value in words[words.index("CUTSIZE") + 1:][:2]]
            spacing = [int(value) for value in words[words.index("CUTSPACING") + 1:][:2]]
            enclosure = [int(value) for value in words[words.index("ENCLOSURE") + 1:][:4]]
            rows, columns = [int(value) for value in words[words.index("ROWCOL") + 1:][:2]] if "ROWCOL" in words else (1, 1)
            half_x = (columns * size[0] + (columns - 1) * spacing[0]) / 2
            half_y = (rows * size[1] + (rows - 1) * spacing[1]) / 2
            shapes[cut].append([-half_x, -half_y, half_x, half_y])
            shapes[bottom].append([-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1]])
            shapes[top].append([-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3]])
        else:
            for at, word in enumerate(words):
                if word == "RECT":
                    shapes[words[at + 1]].append([int(value) for value in words[at + 2:at + 6]])
        vias[name] = {layer: [[value / units for value in box] for box in boxes] for layer, boxes in shapes.items()}
    return vias


def shapes_of(entry, vias):
    """The wires, rectangles and vias of a net's regular wiring, each as a tuple that names its place."""
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    index = 0
    wiring = False
    layer = point = None

    def read_point():
        nonlocal index
        values = []
        index += 1
        while tokens[index] != ")":
            values.append(tokens[index])
            index += 1
        index += 1
        return values

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            wiring = tokens[index + 1] in WIRING
            index += 2
            if wiring:
                layer, point = tokens[index], None
                index += 1
            continue
        if not wiring or token == ";":
            index += 1
            continue
        if token == "NEW":
            layer, point = tokens[index + 1], None
            index += 2
        elif token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            values = read_point()
            x = point[0] if values[0] == "*" and point else int(values[0])
            y = point[1] if values[1] == "*" and point else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            if point is not None:
                shapes.append(("wire", layer, min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y),
                               point[2], extension))
            point = (x, y, extension)
        elif token == "RECT":
            index += 1
            dx1, dy1, dx2, dy2 = (int(value) for value in read_point())
            shapes.append(("rect", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
        elif token == "VIRTUAL":
            index += 1
            values = read_point()
            point = (int(values[0]), int(values[1]), None)
        else:
            turned = tokens[index + 1] in ORIENTATIONS
            shapes.append(("via", token, point[0], point[1], tokens[index + 1] if turned else "N"))
            metals = sorted(name for name in vias.get(token, {}) if name.startswith("M"))
            if layer in metals and len(metals) == 2:
                layer = metals[1] if layer == metals[0] else metals[0]
            index += 2 if turned else 1
            point = (point[0], point[1], None)
    return shapes


def masks_of(shape, vias):
    """The masks that a shape draws on."""
    if shape[0] == "via":
        return sorted(vias.get(shape[1], {"?" + shape[1]: []}))
    return [shape[1]]


def drawn(shape, widths, vias, units):
    """Rectangles of a shape by mask, in microns."""
    if shape[0] == "via":
        x, y = shape[2] / units, shape[3] / units
        return {mask: [[round(value, 4) for value in (x + box[0], y + box[1], x + box[2], y + box[3])] for box in boxes]
                for mask, boxes in vias.get(shape[1], {}).items()}
    half = widths.get(shape[1], 0) / 2 if shape[0] == "wire" else 0
    box = (shape[2] / units - half, shape[3] / units - half, shape[4] / units + half, shape[5] / units + half)
    return {shape[1]: [[round(value, 4) for value in box]]}


def record(shape, widths, vias, units):
    """A shape for the JSON file: its kind, its rectangles by mask and the box around them, in microns."""
    rectangles = drawn(shape, widths, vias, units)
    boxes = [box for boxes in rectangles.values() for box in boxes] or [[shape[2] / units, shape[3] / units] * 2]
    around = [min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes)]
    return {"kind": shape[0], "name": shape[1], "masks": rectangles, "box_um": around}


def connections(entry):
    """The pins of a net's entry, ahead of its wiring and other properties."""
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY)\b", entry)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def read_names(path):
    if not path:
        return set()
    with open(path) as file:
        return {line.strip().replace("\\", "") for line in file if line.strip()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the ECO")
    parser.add_argument("after", help="DEF after the ECO route")
    parser.add_argument("nets", help="changed nets, one name a line")
    parser.add_argument("--released", help="held nets that the route had to release, one name a line")
    parser.add_argument("--lef", required=True, help="technology LEF, for layer widths and vias")
    parser.add_argument("--frozen", default="", help="masks that must keep every shape, with commas between them")
    parser.add_argument("--json", help="file for the changed masks and the boxes of the new and removed shapes")
    args = parser.parse_args()

    changed = read_names(args.nets)
    released = read_names(args.released)
    frozen = {name for name in args.frozen.split(",") if name}
    before, units, die = read_def(args.before)
    after, _, _ = read_def(args.after)
    widths, vias = read_lef(args.lef)
    vias.update(def_vias(after.get("VIAS", []), units))
    faults = []

    # cells, ports, supply nets and via definitions
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS"):
        same = before.get(section) == after.get(section)
        print(f"{section}: {'identical' if same else 'differs'} "
              f"({len(before.get(section, []))} and {len(after.get(section, []))} entries)")
        if not same:
            faults.append(f"{section} differs")
    if before["COMPONENTS"] != after["COMPONENTS"]:
        cells_before, cells_after = set(before["COMPONENTS"]), set(after["COMPONENTS"])
        for entry in sorted(cells_before ^ cells_after)[:10]:
            print(f"  {'only before' if entry in cells_before else 'only after'}: {entry.strip()}")

    # held nets, entry by entry
    nets_before = by_name(before["NETS"])
    nets_after = by_name(after["NETS"])
    held = [name for name in nets_before if name not in changed and name not in released]
    differing = [name for name in held if nets_after.get(name) != nets_before[name]]
    gone = [name for name in held if name not in nets_after]
    unexpected = [name for name in nets_after if name not in nets_before and name not in changed]
    clocks = [name for name in held if "+ USE CLOCK" in nets_before[name]]
    print(f"held nets: {len(held)}, identical {len(held) - len(differing)}, differing {len(differing) - len(gone)}, "
          f"missing {len(gone)}")
    print(f"held clock nets: {len(clocks)}, identical {len([name for name in clocks if name not in differing])}")
    for name in differing[:20]:
        print(f"  held net differs: {name}")
    rewired = [name for name in nets_after if name not in changed
               and connections(nets_after[name]) != connections(nets_before.get(name, ""))]
    for name in rewired[:20]:
        print(f"  pins changed but not listed as changed: {name}")
    if rewired:
        faults.append(f"{len(rewired)} nets have other pins than in the start but are not listed as changed")
    if differing:
        faults.append(f"{len(differing)} held nets differ")
    if unexpected:
        faults.append(f"{len(unexpected)} nets are new but not listed as changed, such as {unexpected[0]}")

    # rerouted nets
    rerouted = sorted(changed | released)
    present = [name for name in rerouted if name in nets_after]
    unrouted = [name for name in present if not any(f"+ {word}" in nets_after[name] for word in WIRING)]
    new_wire = [name for name in present if nets_after[name] != nets_before.get(name)]
    released_clocks = [name for name in released if "+ USE CLOCK" in nets_before.get(name, "")]
    print(f"rerouted nets: {len(rerouted)} ({len(changed)} changed, {len(released)} released), "
          f"with new wiring {len(new_wire)}, without wire {len(unrouted)}, not in the layout {len(rerouted) - len(present)}")
    for name in sorted(released):
        print(f"  released: {name}")
    if unrouted:
        faults.append(f"{len(unrouted)} rerouted nets without wire, such as {unrouted[0]}")
    if released_clocks:
        faults.append(f"clock nets released: {', '.join(released_clocks)}")

    # shapes by mask, over every net whose entry differs
    added, removed = collections.Counter(), collections.Counter()
    for name in sorted(set(nets_before) | set(nets_after)):
        old, new = nets_before.get(name, ""), nets_after.get(name, "")
        if old == new:
            continue
        old_shapes = collections.Counter(shapes_of(old, vias))
        new_shapes = collections.Counter(shapes_of(new, vias))
        added.update(new_shapes - old_shapes)
        removed.update(old_shapes - new_shapes)
    masks = collections.defaultdict(lambda: {"wires": [0, 0], "vias": [0, 0]})
    for shapes, column in ((added, 0), (removed, 1)):
        for shape, count in shapes.items():
            for mask in masks_of(shape, vias):
                masks[mask]["vias" if shape[0] == "via" else "wires"][column] += count
    order = lambda name: (name[:1] != "M", int(re.sub(r"\D", "", name) or 0), name)
    print("masks with changed shapes (wires and rectangles added and removed, vias added and removed; a via")
    print("counts on its cut and on both metals):")
    for mask in sorted(masks, key=order):
        (wires_added, wires_removed), (vias_added, vias_removed) = masks[mask]["wires"], masks[mask]["vias"]
        print(f"  {mask:4} wires +{wires_added} -{wires_removed}, vias +{vias_added} -{vias_removed}"
              f"{'  FROZEN' if mask in frozen else ''}")
    print(f"masks unchanged: {', '.join(sorted((set(widths) | {layer for via in vias.values() for layer in via}) - set(masks), key=order))}")
    touched = sorted(set(masks) & frozen, key=order)
    if touched:
        faults.append(f"frozen masks changed: {', '.join(touched)}")
    unknown = sorted(name for name in masks if name.startswith("?"))
    if unknown:
        faults.append(f"vias of no known definition: {', '.join(unknown)}")

    if args.json:
        report = {
            "units": units,
            "die_um": [value / units for value in die],
            "masks": masks,
            "rerouted": rerouted,
            "released": sorted(released),
            "added": [record(shape, widths, vias, units) for shape in added.elements()],
            "removed": [record(shape, widths, vias, units) for shape in removed.elements()],
        }
        with open(args.json, "w") as file:
            json.dump(report, file, indent=1)

    if faults:
        print("FAIL: " + "; ".join(faults))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
