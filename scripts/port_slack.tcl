# ----------------------------------------------------------------------------
# port_slack.tcl : block's own slack at the read-back ports
# ----------------------------------------------------------------------------
# Usage: SLACK_DEF=FILE SLACK_SPEF=FILE SLACK_SDC=FILE SLACK_CORNER=ss|ff
#        SLACK_PORTS="PORT..." SLACK_OUT=FILE openroad -exit -no_init scripts/port_slack.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   [string toupper $::env(SLACK_CORNER)]

# ============================================================================
# Routed layout at one corner
# ============================================================================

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
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

# ============================================================================
# Reference arrivals and port slack
# ============================================================================

# Each budget counts from the register that the SDC's helper picks nearest
# the mean arrival. Its late arrival launches inputs and captures outputs
# for setup, its early arrival for hold, so the read-back needs both.
set lines {}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set reference [lindex [at_mean_arrival $clock] 3]
    set late  [sta::pin_property $reference arrival_max_rise]
    set early [sta::pin_property $reference arrival_min_rise]
    lappend lines [format "reference %s %.3f %.3f %.3f %s" $clock $early $late \
                       [mean_clock_arrival $clock] [get_full_name $reference]]
}

foreach port $::env(SLACK_PORTS) {
    set slacks {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -through [get_ports $port] -path_delay $side] 0]
        if {$path eq ""} {
            puts "FAIL: $port has no $side path"
            exit 1
        }
        lappend slacks [format %.3f [get_property $path slack]]
    }
    lappend lines "port $port [join $slacks]"
}

set handle [open $::env(SLACK_OUT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
