# ----------------------------------------------------------------------------
# eco5_finish.tcl : fillers, checks and results of release 2.4
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/eco4_supplies.tcl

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
set block [ord::get_db_block]

# ============================================================================
# Filler cells
# ============================================================================

# The gaps that the change left are filled as the grade's finish fills
# every row, so the fillers of untouched gaps come back under their names
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
eco4_supplies
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Checks
# ============================================================================

# The spliced wiring is checked as a whole, since each part was routed
# against the other only as fixed shapes
drt::check_drc -output_file $out_dir/eco5_final_drc.rpt
set violations 0
set report [open $out_dir/eco5_final_drc.rpt r]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $report
puts "eco5 final: $violations routing violations"
check_antennas

# ============================================================================
# Timing
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes final
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end
foreach scene {func_fast func_ideal_fast shift_fast shift_ideal_fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "eco5 final: slew violators %d, capacitance violators %d, fanout violators %d" \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_design_area

# ============================================================================
# Results
# ============================================================================

set final_dir $::env(FLOW_FINAL)
file mkdir $final_dir
eco4_supplies
write_db  $out_dir/final.odb
write_def $final_dir/orillia_dbc.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $final_dir/orillia_dbc.v
