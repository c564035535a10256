#!/usr/bin/env bash
# Proves a layout netlist of mvr equal to the RTL with eqcheck.
# equivalence.sh "RTL FILES" NETLIST SYNTH_DIR WORK_DIR "FLAVOURS" THREADS WALL_SECONDS
set -euo pipefail
rtl=$1 netlist=$2 synth=$3 work=$4 flavours=$5 threads=$6 wall=$7
libs=${PLATFORM_DIR}/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/hints" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/ref" "$work/net"
cp "$netlist" "$work/net/mvr.v"
cp -r "$synth/hints" "$work/hints"

lib_args=() lib_list=()
for vt in $flavours; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    lib=$(ls $libs/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib* | head -1)
    lib_args+=(--lib "$lib") lib_list+=("'$lib'")
  done
done
test -n "${EQUIV_MACROS:-}" || { echo "equivalence: FAIL, no macros named (EQUIV_MACROS)"; exit 5; }
for macro in $EQUIV_MACROS; do
  lib_args+=(--lib "$libs/$macro.lib") lib_list+=("'$libs/$macro.lib'")
done

# The reference loses the scan outputs, which the RTL ties off and the layout drives.
gatesyn ref --top mvr "${lib_args[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $rtl > "$work/ref.log" 2>&1 \
  || { echo "equivalence: FAIL, the reference was not written (ref.log)"; exit 5; }

# Where the RTL leaves a value open (an x, an undriven net, a full or parallel case), the netlist may
# take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/ref/findings.txt"; then
  golden_x=dont_care
fi

# EQUIV_RESETS names active-low resets to start both designs from. A netlist whose clock gates carry
# other names than the reference's (a functional ECO on an older layout) pairs its registers only
# from the reset, and the claim then holds from the reset on.
reset_lines=""
if [ -n "${EQUIV_RESETS:-}" ]; then
  reset_map=$(for name in $EQUIV_RESETS; do printf '%s: 0, ' "$name"; done)
  reset_lines="reset: {${reset_map%, }}
reset_cycles: 4"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/mvr.v', 'ref/ref.v.boxes']
verilog_design1_top: 'mvr'
verilog_design2_top: 'mvr'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
$reset_lines
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0}
hints: ['hints']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log

# Exit 0 alone does not pass: the report must also show every compare point proved. The last line
# printed is the outcome.
python3 - "$status" "$wall" <<'PY'
import json, sys

status, wall = int(sys.argv[1]), sys.argv[2]
kinds = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job refused", 5: "checker could not run"}


def fail(reason):
    print(f"equivalence: FAIL, {' '.join(reason.split())[:300]}")
    sys.exit(1)


try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    fail(f"no report (checker exit {status}, run.log)")

why = report.get("why") or "see run.log"
if status != 0:
    kind = kinds.get(status, f"checker exit {status}")
    if report.get("budget") == "wall":
        why = f"the wall budget of {wall} s ran out"
    fail(f"{kind}: {why}")

comparison = report.get("comparison", {})
points = [design.get("compare_points", {}) for design in report.get("designs", [])]
open_points = sum(p.get("open", 0) + p.get("broken", 0) + p.get("one_sided", 0) for p in points)
comparable = comparison.get("compare_points_comparable", 0)
compared = comparison.get("compare_points_compared", -1)
if report.get("verdict") != "EQUIVALENT" or report.get("end") != "pass":
    fail(f"checker exit 0 but verdict {report.get('verdict')} ({report.get('end')})")
if comparison.get("differences_found", 0) or compared != comparable or comparable == 0 or open_points:
    fail(f"partial proof: {compared} of {comparable} compare points compared, {open_points} open, broken or one-sided")
wall_s = report.get("resources", {}).get("wall_s", 0)
print(f"equivalence: PASS, {compared} compare points proved in {wall_s:.0f} s")
PY
