#!/usr/bin/env python3
"""Checks that the core period is set once, in constraints/mvr_period.sdc, and carried everywhere else.

usage: check_period.py [ROOT]   (ROOT holds design.json, designs/, constraints/ and signoff/; default: the repository)

The mode constraints must source that file and clock clk at $core_period in func and layout, and the
crossings must be bounded by it. The design descriptions (design.json, and designs/mvr_c64.json for the
level with split banks) cannot read the constraints, so their clk period and target, and the
+period_ns plusarg of every bench run, are compared with the one core_period line, as is the period
goal of each level's sign-off configuration. Prints one PASS or FAIL line.
"""
import json
import re
import sys
from pathlib import Path

root = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent
problems = []
try:
    text = (root / "constraints/mvr_period.sdc").read_text()
    designs = {name: json.loads((root / name).read_text()) for name in ("design.json", "designs/mvr_c64.json")}
except (OSError, ValueError) as error:
    print(f"FAIL period: {error}")
    sys.exit(1)

lines = re.findall(r"^set core_period (\d+)\s*$", text, re.M)
if len(lines) != 1:
    print(f"FAIL period: {len(lines)} core_period lines in constraints/mvr_period.sdc, expected one")
    sys.exit(1)
period_ns = int(lines[0]) / 1000.0

runs = 0
for name, design in designs.items():
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        problems.append(f"{len(clocks)} clk entries in {name}")
    else:
        for key in ("period_ns", "target_ns"):
            if clocks[0].get(key) != period_ns:
                problems.append(f"{name} clk {key} is {clocks[0].get(key)}")

    plusargs = design.get("bench", {}).get("plusargs", [])
    if not plusargs:
        problems.append(f"{name} lists no bench runs")
    runs += len(plusargs)
    for run in plusargs:
        given = re.findall(r"\+period_ns=(\S+)", run)
        try:
            right = len(given) == 1 and float(given[0]) == period_ns
        except ValueError:
            right = False
        if not right:
            problems.append(f"{name} bench run '{run}' does not give +period_ns={period_ns:.3f}")

# the constraints read the one line
for mode in ("func", "layout", "shift"):
    path = root / f"constraints/mvr_{mode}.sdc"
    try:
        sdc = path.read_text()
    except OSError as error:
        problems.append(str(error))
        continue
    if not re.search(r"^source constraints/mvr_period\.sdc\s*$", sdc, re.M):
        problems.append(f"{path.name} does not source mvr_period.sdc")
    if re.search(r"^\s*set core_period\b", sdc, re.M):
        problems.append(f"{path.name} sets core_period itself")
    if mode != "shift" and not re.search(r"create_clock -name clk -period \$core_period\b", sdc):
        problems.append(f"{path.name} does not clock clk at $core_period")
try:
    common = (root / "constraints/mvr_common.sdc").read_text()
    if not re.search(r"^set crossing_bound \$core_period\s*$", common, re.M):
        problems.append("mvr_common.sdc does not bound the crossings by $core_period")
except OSError as error:
    problems.append(str(error))

# the sign-off goal of each level
for level in ("mvr", "mvr_c", "mvr_c64"):
    try:
        config = (root / f"signoff/{level}.toml").read_text()
        goal = re.search(r'figure = "period_ns"\s*\nmax = ([0-9.]+)', config)
        if not goal or float(goal.group(1)) != period_ns:
            problems.append(f"signoff/{level}.toml has no period_ns goal of the core period")
    except OSError as error:
        problems.append(str(error))

if problems:
    print(f"FAIL period: core period {period_ns:.3f} ns; " + "; ".join(problems))
    sys.exit(1)
print(f"PASS period: the constraints, the three levels' sign-off goals, both design descriptions and their {runs} bench runs carry "
      f"the core period {period_ns:.3f} ns")
