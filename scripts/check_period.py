#!/usr/bin/env python3
"""Checks that design.json carries the core period that constraints/mvr_period.sdc sets.

usage: check_period.py [ROOT]   (ROOT holds design.json and constraints/; default: the repository)

design.json cannot read the constraints, so its clk period and target, and the +period_ns plusarg of
every bench run, are compared with the one core_period line. Prints one PASS or FAIL line.
"""
import json
import re
import sys
from pathlib import Path

root = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent
problems = []
try:
    text = (root / "constraints/mvr_period.sdc").read_text()
    design = json.loads((root / "design.json").read_text())
except (OSError, ValueError) as error:
    print(f"FAIL period: {error}")
    sys.exit(1)

lines = re.findall(r"^set core_period (\d+)\s*$", text, re.M)
if len(lines) != 1:
    print(f"FAIL period: {len(lines)} core_period lines in constraints/mvr_period.sdc, expected one")
    sys.exit(1)
period_ns = int(lines[0]) / 1000.0

clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
if len(clocks) != 1:
    problems.append(f"{len(clocks)} clk entries in design.json")
else:
    for key in ("period_ns", "target_ns"):
        if clocks[0].get(key) != period_ns:
            problems.append(f"design.json clk {key} is {clocks[0].get(key)}")

runs = design.get("bench", {}).get("plusargs", [])
if not runs:
    problems.append("design.json lists no bench runs")
for run in runs:
    given = re.findall(r"\+period_ns=(\S+)", run)
    if len(given) != 1 or float(given[0]) != period_ns:
        problems.append(f"bench run '{run}' does not give +period_ns={period_ns:.3f}")

if problems:
    print(f"FAIL period: core period {period_ns:.3f} ns; " + "; ".join(problems))
    sys.exit(1)
print(f"PASS period: design.json and its {len(runs)} bench runs carry the core period {period_ns:.3f} ns")
