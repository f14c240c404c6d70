# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of orillia_dbc at the SS corner
# ----------------------------------------------------------------------------
# Usage: gatesyn tools/synth.tcl OUT_DIR SDC SOURCES...

set out_dir [lindex $argv 0]
set sdc     [lindex $argv 1]
set sources [lrange $argv 2 end]

set_thread_count 8

# ============================================================================
# Libraries
# ============================================================================

# Standard cells first, since the first file sets ps and fF; macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
    foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                   SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   AO_${vt}VT_SS_nldm_211120.lib.gz
                   OA_${vt}VT_SS_nldm_211120.lib.gz
                   SEQ_${vt}VT_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Every flop is DFFHQNx1, which the scan step swaps for SDFHx1. Clock gates come
# only from the RTL wrappers, and no flop has an asynchronous control.
set_dont_use {
    *x1p*_ASAP7*  *xp*_ASAP7*
    DFFHQx4_*     DFFHQNx2_*  DFFHQNx3_*  DFFLQ*  DFFASR*
    DHL*          DLL*        SDF*        ICG*
}

# ============================================================================
# Design
# ============================================================================

# Registers keep their names and values, so the netlist can be checked
# register by register against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Settings of a speed grade, where the make target names a file of them
if {[info exists ::env(SYNTH_SETTINGS)] && $::env(SYNTH_SETTINGS) ne ""} {
    source $::env(SYNTH_SETTINGS)
}

# Sizing runs only: another tag count, and the units kept as modules so that
# their cells can be counted apart. The flow itself synthesizes flat.
set rtl_options {}
if {[info exists ::env(SYNTH_TAGS)]} {
    lappend rtl_options -parameter TAGS=$::env(SYNTH_TAGS)
}
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
    set_keep_hierarchy -all -across
}

read_rtl -top orillia_dbc {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Synthesis
# ============================================================================

file mkdir $out_dir
synthesize -stages $out_dir/stages

report_results                   > $out_dir/results.rpt
report_cell_usage                > $out_dir/cell_usage.rpt
report_design_area               > $out_dir/area.rpt
report_checks -path_count 20     > $out_dir/timing.rpt

write_netlist $out_dir/orillia_dbc.v
