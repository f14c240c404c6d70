#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# cell_models.sh : simulation models of the kit's cells
# ----------------------------------------------------------------------------
# Usage: FLOW_HOME=DIR tools/cell_models.sh OUT_DIR
set -euo pipefail

out=$1
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"

# Logic and flops from the Liberty functions, without delays
libs=()
sequential=()
for vt in RVT LVT SLVT; do
  libs+=(--lib "$library_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
         --lib "$library_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
         --lib "$library_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
         --lib "$library_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
         --lib "$library_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
  sequential+=("$library_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
gatesyn models "${libs[@]}" -o "$out/cells.v"

# gatesyn writes no model of a clock gate (UTIL-014), so every ICG of the
# kit is mapped onto the project's model of ICGx1_ASAP7_75t_R
# (sim/icg_cell.sv)
gates=$(grep -h -o -E 'cell *\( *"?ICG[A-Za-z0-9_]+' "${sequential[@]}" | sed -E 's/.*"?(ICG[A-Za-z0-9_]+)$/\1/' \
        | grep -v -x ICGx1_ASAP7_75t_R || true)
if [ -z "$gates" ]; then
  echo "cell_models: no clock gate found in the sequential libraries" >&2
  exit 1
fi
{
  echo "// clock_gates.v : written by tools/cell_models.sh, every ICG on one model"
  for name in $gates; do
    echo "module $name (input CLK, input ENA, input SE, output GCLK);"
    echo "  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    echo "endmodule"
  done
} > "$out/clock_gates.v"
echo "models: cells.v and $(echo "$gates" | wc -l) clock gates in $out"
