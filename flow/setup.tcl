# ----------------------------------------------------------------------------
# setup.tcl : SS timing views and settings shared by every stage
# ----------------------------------------------------------------------------

# Eight threads unless FLOW_THREADS says otherwise, so that runs repeat
set flow_threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]
set out_dir  $::env(FLOW_OUT)
file mkdir $out_dir

# Standard cells first, since the first file sets ps and fF
foreach vt {R L SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Cells the flow never adds
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASR* DHL* DLL* ICG* SDF*}

# Repair at placement: the host-path repeater spacing in um, and the share of
# each slew limit in percent held back for the routed wires
set place_max_wire_length 50
set place_slew_margin     20

# ECO stage: the routed length of a bus net times this must lie within its
# driver's longest unrepeated length
set bus_drive_spare 1.1

# Delay cells that hold repair may use beside buffers, none unless a grade's
# settings name them
set hold_delay_cells {}

# The ECO stage locks its start cells before repair, or only after it where
# a grade's settings ask, so that repair may size them
set eco_lock_after_repair 0

# Further options of every hold repair, none unless a grade's settings give
# them
set hold_repair_options {}

proc hold_cells_free {} {
    if {[llength $::hold_delay_cells]} {
        unset_dont_use $::hold_delay_cells
    }
}

proc hold_cells_barred {} {
    if {[llength $::hold_delay_cells]} {
        set_dont_use $::hold_delay_cells
    }
}

# Settings of a speed grade, where the make target names a file of them
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
