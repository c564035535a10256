#!/usr/bin/env bash
# Proves a layout netlist of mvr equal to the RTL with eqcheck.
# equivalence.sh "RTL FILES" NETLIST SYNTH_DIR WORK_DIR "FLAVOURS" THREADS WALL_SECONDS
set -euo pipefail
rtl=$1 netlist=$2 synth=$3 work=$4 flavours=$5 threads=$6 wall=$7
libs=${PLATFORM_DIR}/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/hints"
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
for macro in fakeram_256x128 fakeram7_256x32; do
  lib_args+=(--lib "$libs/$macro.lib") lib_list+=("'$libs/$macro.lib'")
done

# The reference loses the scan outputs, which the RTL ties off and the layout drives.
gatesyn ref --top mvr "${lib_args[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $rtl > "$work/ref.log" 2>&1

# Where the RTL leaves a value open (an x, an undriven net, a full or parallel case), the netlist may
# take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/ref/findings.txt"; then
  golden_x=dont_care
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/mvr.v', 'ref/ref.v.boxes']
verilog_design1_top: 'mvr'
verilog_design2_top: 'mvr'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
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
exit $status
