#!/usr/bin/env bash
# Run-time copy of the kit's cell models for the L, R and SL flavours: cell_models.sh KIT_DIR OUT_FILE
set -euo pipefail

kit=$1
out=$2

# The kit names only RVT cells. Each file is copied once a flavour, and the shared primitives are kept
# once, since every file of the kit repeats them.
#
# Flop and latch outputs get 10 ps of delay. The netlists clock their flops through buffers and clock
# gates of zero delay, so without it a flop late in the tree would take the data that its neighbour
# launched on the same edge.
files=(asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
       asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
for file in "${files[@]}"; do
  test -r "$kit/$file" || { echo "cell models: $kit/$file is missing" >&2; exit 1; }
done

mkdir -p "$(dirname "$out")"
for flavour in R L SL; do
  for file in "${files[@]}"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?, int_fwire_IQN\?\));/\1buf #(0.01) (\2);/' "$kit/$file"
  done
done | awk '
  /^primitive / { name = $2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 }
  !skip { print }
  /^endprimitive/ { skip = 0 }
' > "$out.new"
mv "$out.new" "$out"
