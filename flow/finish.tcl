# ----------------------------------------------------------------------------
# finish.tcl : filler cells, final checks, final DEF and netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl

# ============================================================================
# Filler cells
# ============================================================================

# Every row is filled, as the kit's rules ask, with fillers of each
# threshold flavour, since a gap takes the implant of its neighbours. Plain
# fillers only: decap cells carry M1 shapes that can break spacing to the
# routed wires.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Final checks
# ============================================================================

check_antennas

# Timing on the extracted wires of the routed design
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes final
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# ============================================================================
# Results
# ============================================================================

set final_dir $::env(FLOW_FINAL)
file mkdir $final_dir
write_db  $out_dir/final.odb
write_def $final_dir/orillia_dbc.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $final_dir/orillia_dbc.v
