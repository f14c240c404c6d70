# ----------------------------------------------------------------------------
# eco3_finish.tcl : checks, timing and results of the metal-only ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(FLOW_IN)
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# ============================================================================
# Checks
# ============================================================================

# The spliced wiring is checked as a whole, since each part was routed
# against the other only as fixed shapes
drt::check_drc -output_file $out_dir/eco3_final_drc.rpt
check_antennas
check_placement -verbose

# ============================================================================
# Timing
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes eco3

set source [open $::env(ECO3_ENDPOINTS) r]
set endpoints [split [string trim [read $source]] \n]
close $source
foreach scene {func_slow func_fast func_ideal_fast shift_slow shift_fast shift_ideal_fast} {
    set kind [expr {[string match *slow $scene] ? "max" : "min"}]
    foreach endpoint $endpoints {
        set path [find_timing_paths -path_delay $kind -scenes $scene -to [get_pins $endpoint]]
        puts [format "eco3 final %s %s: %.1f ps" $scene $endpoint [get_property [lindex $path 0] slack]]
    }
}
foreach scene {func_fast func_ideal_fast shift_fast shift_ideal_fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
}
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
puts [format "eco3 final: slew violators %d, capacitance violators %d, fanout violators %d" \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# ============================================================================
# Results
# ============================================================================

write_db $out_dir/eco3.odb

set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set final_dir $::env(FLOW_FINAL)
file mkdir $final_dir
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $final_dir/orillia_dbc.v
