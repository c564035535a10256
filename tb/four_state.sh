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

exec tools/simulate.sh mvr_tb -f "$out/files.f" "$@" +period_ns=0.889
