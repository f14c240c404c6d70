# ----------------------------------------------------------------------------
# handoff_model.tcl : Liberty timing model of one corner and mode
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/handoff_files.tcl

set_thread_count $::env(FLOW_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  $::env(FLOW_OUT)
set work_dir $out_dir/work
set corner   [string toupper $::env(HANDOFF_CORNER)]
set mode     $::env(HANDOFF_MODE)
set name     orillia_dbc_[string tolower $corner]_$mode

# One corner alone: with both loaded, the fast model took the slow
# clock-to-output delays
foreach vt {R L SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(HANDOFF_DEF)

# A grade's models are written from sign-off's own parasitics of the corner
set spef $out_dir/orillia_dbc.spef
if {[info exists ::env(HANDOFF_SPEF)]} {
    set spef $::env(HANDOFF_SPEF)
}
read_spef $spef

# The model would count the clock port's driving cell into every arc, so
# the mode's constraints are read without their set_driving_cell lines
set source [open $::env(HANDOFF_SDC) r]
set lines [split [read $source] \n]
close $source
set sdc $work_dir/${name}_model.sdc
set target [open $sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $target

set ::clock_tree_built 1
read_sdc $sdc

# ============================================================================
# Block figures
# ============================================================================

# Without the drivers of its inputs, clk among them, the block times a
# little apart from sign-off
puts [format "model %s: setup WNS %.1f ps, hold WNS %.1f ps" $name [worst_slack -max] [worst_slack -min]]

# ============================================================================
# Model
# ============================================================================

write_timing_model -library_name $name -cell_name orillia_dbc $out_dir/$name.lib
replace_head $out_dir/$name.lib {^/\*} \
    [view_banner /* " */" $name.lib "timing model at $corner in mode $mode" flow/handoff_model.tcl]
