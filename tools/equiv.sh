#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh : eqcheck of a netlist against the RTL
# ----------------------------------------------------------------------------
# Usage: tools/equiv.sh WORK_DIR NETLIST STAGES_DIR LIBERTY... -- RTL...
#
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real WORK_DIR with its inputs in WORK_DIR/in.
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3
libs=()
while [ "$1" != "--" ]; do
  libs+=("$(realpath "$1")")
  shift
done
shift
rtl=("$@")

rm -rf "$work"
mkdir -p "$work/in"

# Reference without the scan outputs, which only the stitched netlist drives
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top orillia_dbc "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1

tclsh scripts/drop_output.tcl "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

# Two clocks, so glitch and crossing rules are off; scan held in functional mode
liberty=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'orillia_dbc'
verilog_design2_top: 'orillia_dbc'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1200
threads: 8
JOB

cd "$work"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep -E 'Verdict' equiv.log || tail -5 equiv.log
exit $status
