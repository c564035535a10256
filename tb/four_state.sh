#!/usr/bin/env bash
# Runs one testbench run in the four-state simulator: tb/four_state.sh +test=NAME [PLUSARGS...]
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/tb/four_state
mkdir -p "$out"
sim/cell_models.sh "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$out/cells.v"

# design files from design.json, then the macro and cell models, then the bench
python3 - "$out/files.f" <<'EOF'
import json, sys
design = json.load(open("design.json"))
files = design["files"] + ["sim/fakeram_256x128.v", "sim/fakeram7_256x32.v", "build/tb/four_state/cells.v"]
files += design["bench"]["files"]
with open(sys.argv[1], "w") as out:
    out.write("+incdir+tb\n" + "\n".join(files) + "\n")
EOF

# the core period of this grade, from the constraints
period_ps=$(awk '$1 == "set" && $2 == "core_period" { print $3 }' constraints/mvr_period.sdc)
test -n "$period_ps" || { echo "four_state.sh: no core_period in constraints/mvr_period.sdc" >&2; exit 1; }
period_ns=$(awk -v ps="$period_ps" 'BEGIN { printf "%.3f", ps / 1000 }')

exec tools/simulate.sh mvr_tb -f "$out/files.f" "$@" +period_ns=$period_ns
