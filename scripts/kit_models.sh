#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# kit_models.sh : the kit's cell models for every threshold flavour
# ----------------------------------------------------------------------------
# Usage: FLOW_HOME=DIR scripts/kit_models.sh OUT_DIR
#
# The platform ships Verilog models of its RVT cells only. The LVT and SLVT
# cells have the same functions, so their models are the RVT files with the
# cell suffix renamed. The models are written outside the repository.
set -euo pipefail

out=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
files=(asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v
       asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

mkdir -p "$out"
for file in "${files[@]}"; do
  test -f "$models/$file" || { echo "kit_models: $models/$file is missing" >&2; exit 1; }
done

for flavour in R L SL; do
  for file in "${files[@]}"; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$models/$file"
  done > "$out/cells_$flavour.v.part"
  mv "$out/cells_$flavour.v.part" "$out/cells_$flavour.v"
  echo "models: $(grep -c '^module' "$out/cells_$flavour.v") cells in $out/cells_$flavour.v"
done
