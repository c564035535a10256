#!/usr/bin/env python3
"""Leakage of a layout's standard cells by flavour, from the kit's Liberty (a report, not a check).

usage: slvt_leakage.py LAYOUT.def [CORNER]   (CORNER TT, SS or FF; default TT, sign-off's power corner)

Each cell counts its Liberty's state-independent leakage on VDD. Macros and the physical cells (taps,
fill and decaps, which have no Liberty) are left out.
"""
import glob
import gzip
import os
import re
import sys

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
layout = sys.argv[1]
corner = sys.argv[2] if len(sys.argv) > 2 else "TT"

leakage = {}
for flavour in ("RVT", "LVT", "SLVT"):
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        files = sorted(f for f in glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*")
                       if "FAKE" not in f)
        if not files:
            sys.exit(f"slvt_leakage: no {group} {flavour} {corner} library")
        opener = gzip.open if files[0].endswith(".gz") else open
        with opener(files[0], "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6}[unit.group(1)]
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell.split(")", 1)[0].strip().strip('"')
            for block in re.findall(r"leakage_power \(\) \{(.*?)\}", cell, re.S):
                if "when" not in block and "VDD" in block:
                    leakage[name] = float(re.search(r"value\s*:\s*([-\d.eE+]+)", block).group(1)) * scale
                    break

counts = {}
total = {}
missing = set()
with open(layout) as handle:
    inside = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not found:
                continue
            master = found.group(1)
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if not flavour or re.match(r"(TAPCELL|FILLER|DECAP)", master):
                continue
            if master not in leakage:
                missing.add(master)
                continue
            counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
            total[flavour.group(1)] = total.get(flavour.group(1), 0.0) + leakage[master]
if missing:
    sys.exit(f"slvt_leakage: no leakage for {', '.join(sorted(missing)[:5])}")
if not counts:
    sys.exit(f"slvt_leakage: no standard cells in {layout}")

whole = sum(total.values())
print(f"leakage of the standard cells at {corner}: {whole * 1e3:.3f} mW")
for flavour in ("L", "SL", "R"):
    if flavour in counts:
        print(f"  {flavour:2s} {counts[flavour]:6d} cells, {total[flavour] * 1e3:.3f} mW "
              f"({100 * total[flavour] / whole:.1f}%)")
