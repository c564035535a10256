#!/usr/bin/env bash
# Scan shift check of a layout: scan_shift.sh LAYOUT_DEF WORK_DIR CELL_MODELS SRAM_MODEL...
# PLATFORM_DIR, SIMULATE and OPENROAD come from the make fragment.
set -uo pipefail

layout=$1
work=$2
cells=$3
shift 3
srams=("$@")
here=$(cd "$(dirname "$0")" && pwd)

# SRAM models of the level's macros
if [ ${#srams[@]} -eq 0 ]; then
  echo "FAIL scan-shift: no SRAM models given"
  exit 1
fi
for model in "${srams[@]}"; do
  if [ ! -r "$model" ]; then
    echo "FAIL scan-shift: SRAM model $model is missing"
    exit 1
  fi
done

mkdir -p "$work"
rm -f "$work/chains.svh" "$work/mvr.v"

# chains traced from the layout, and its netlist
if ! LAYOUT_DEF=$layout CHAINS_TABLE=$work/chains.svh CHAINS_NETLIST=$work/mvr.v \
     "${OPENROAD:-openroad}" -no_init -threads 3 -exit "$here/scan_chains.tcl" > "$work/trace.log" 2>&1 \
   || [ ! -s "$work/chains.svh" ] || [ ! -s "$work/mvr.v" ]; then
  reason=$(grep -m1 -E '^(Error|\[ERROR)' "$work/trace.log")
  echo "FAIL scan-shift: the chains of $layout could not be traced (${reason:-see $work/trace.log})"
  exit 1
fi

exec "$here/../scripts/verdict.sh" scan-shift "$work/shift.log" "$SIMULATE" scan_shift_tb "$here/scan_shift_tb.sv" \
  +incdir+"$work" "$work/mvr.v" "${srams[@]}" "$cells"
