#!/usr/bin/env python3
"""Writes a copy of a DEF without the instances of some cells.

    def_drop_cells.py IN.def OUT.def CELL...

Drops every component of the named cells and every connection to it in the nets and special nets,
and corrects the sections' counts, so that the copy reads where those cells have no view. Fails
where the DEF has no COMPONENTS section or no instance of a named cell.
"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target, cells = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not components:
        sys.exit(f"def_drop_cells: no COMPONENTS section in {source}")

    # components, one statement each, up to its semicolon
    kept, dropped = [], set()
    for statement in re.findall(r"^\s*- .*?;\n", components.group(2), re.M | re.S):
        name, cell = statement.split()[1:3]
        if cell in cells:
            dropped.add(name)
        else:
            kept.append(statement)
    missing = cells - set(re.findall(r"^\s*- \S+ (\S+)", components.group(2), re.M))
    if missing:
        sys.exit(f"def_drop_cells: no instance of {' '.join(sorted(missing))} in {source}")
    text = (text[:components.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + "END COMPONENTS"
            + text[components.end():])

    # their connections
    names = "|".join(re.escape(name) for name in sorted(dropped, key=len, reverse=True))
    text = re.sub(rf" \( (?:{names}) \S+ \)", "", text)
    with open(target, "w") as out:
        out.write(text)
    print(f"def_drop_cells: {len(dropped)} instances of {' '.join(sorted(cells))} dropped")


if __name__ == "__main__":
    main()
