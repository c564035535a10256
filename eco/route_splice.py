#!/usr/bin/env python3
"""Puts the new wiring of the changed nets into the ECO's DEF, and leaves every other line as it is."""

import argparse
import sys

WIRING = {"+ROUTED", "+FIXED", "+COVER", "+NOSHIELD"}


def sections(lines, name):
    """Index of the section's first and END lines."""
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def net_entries(lines, start, end):
    """Each net of a NETS section as (name, first line, line after the last)."""
    entries = []
    index = start + 1
    while index < end:
        first = index
        name = lines[index].split()[1]
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        entries.append((name, first, index))
    return entries


def connections(text):
    """The words of an entry ahead of its wiring, without the closing semicolon."""
    words = text.replace("+ ", "+").split()
    if words and words[-1] == ";":
        words.pop()
    for position, word in enumerate(words):
        if word in WIRING:
            return words[:position]
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("eco_def", help="DEF of the ECO, with the changed nets unrouted")
    parser.add_argument("routed_def", help="DEF of the scratch session, with the changed nets routed")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("nets", nargs="+", help="files of the routed nets, changed and released, one name a line")
    args = parser.parse_args()

    changed = set()
    for path in args.nets:
        with open(path) as file:
            changed.update(line.strip().replace("\\", "") for line in file if line.strip())
    with open(args.eco_def) as file:
        eco = file.readlines()
    with open(args.routed_def) as file:
        routed = file.readlines()

    # The new wiring may name only vias that the ECO's DEF defines.
    eco_vias = eco[slice(*sections(eco, "VIAS"))]
    routed_vias = routed[slice(*sections(routed, "VIAS"))]
    if eco_vias != routed_vias:
        sys.exit("splice: the routed DEF defines other vias than the ECO's DEF")

    new_wiring = {}
    for name, first, last in net_entries(routed, *sections(routed, "NETS")):
        if name.replace("\\", "") in changed:
            new_wiring[name] = routed[first:last]

    start, end = sections(eco, "NETS")
    output = eco[: start + 1]
    spliced = set()
    faults = []
    position = start + 1
    for name, first, last in net_entries(eco, start, end):
        entry = eco[first:last]
        plain = name.replace("\\", "")
        if plain in changed:
            spliced.add(plain)
            new = new_wiring.get(name)
            if new is None:
                faults.append(f"{plain}: not in the routed DEF")
            elif connections("".join(new)) != connections("".join(entry)):
                faults.append(f"{plain}: its pins differ between the two DEFs")
            elif "+ ROUTED" not in "".join(new):
                faults.append(f"{plain}: the router left it without wire")
            else:
                entry = new
        output.extend(entry)
        position = last
    output.extend(eco[position:])

    # A listed net that neither DEF holds went with a removed gate.
    routed_names = {name.replace("\\", "") for name in new_wiring}
    faults.extend(f"{name}: routed but not in the ECO's DEF" for name in sorted(routed_names - spliced))
    removed = changed - spliced
    if faults:
        sys.exit("splice:\n  " + "\n  ".join(faults))

    with open(args.output, "w") as file:
        file.writelines(output)
    print(f"splice: {len(spliced)} nets routed into {args.output}, {len(removed)} listed nets not in the layout")


if __name__ == "__main__":
    main()
