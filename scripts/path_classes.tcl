# ----------------------------------------------------------------------------
# path_classes.tcl : failing endpoints of a routed layout by path class
# ----------------------------------------------------------------------------
# Usage: CLASS_DEF=FILE CLASS_SPEF=FILE CLASS_SDC=FILE CLASS_CORNER=SS|FF
#        CLASS_MODE=NAME CLASS_OUT=FILE openroad -exit scripts/path_classes.tcl
#
# One corner and one mode a session. Every endpoint whose setup or hold slack
# lies below CLASS_WINDOW ps (0 unless given) is written to CLASS_OUT with its
# worst path's start, slack and class. Each class gets a summary line: those
# endpoints, the failing ones among them, worst slack and total negative.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CLASS_CORNER)
set mode     $::env(CLASS_MODE)
set window   0.0
if {[info exists ::env(CLASS_WINDOW)]} {
    set window $::env(CLASS_WINDOW)
}

# ============================================================================
# Path classes
# ============================================================================

# The first rule whose start and end patterns both match names the class.
# Start and end are the worst path's startpoint and endpoint pins.
set class_rules {
    reset      {^(rst_n|presetn)$}                             {.*}
    pointer    {(buffer_addr|_pointer)}                        {.*}
    pointer    {.*}                                            {(buffer_addr|_pointer)}
    tags       {^u_dma\.u_tags\.}                               {.*}
    tags       {.*}                                            {^u_dma\.(offer_|u_tags\.)}
    counter    {(trb_left|packet_pos|post_step|posted_index|written_count|remaining|room|_index|_distance)} {.*}
    host       {^(hc_|fab_|u_req\.|u_cpl\.)}                   {^(hc_|fab_|u_req\.|u_cpl\.)}
    south      {^rp[0-9]_}                                     {.*}
    south      {.*}                                            {^rp[0-9]_}
    engine     {^(u_ring\.engine_state|u_dma\.dma_idle)}        {.*}
    packet     {^(u_mux\.|u_rxbuf\.|u_txbuf\.|u_dma\.u_writer)} {.*}
    other      {.*}                                            {.*}
}

proc path_class {start end} {
    foreach {class start_rule end_rule} $::class_rules {
        if {[regexp $start_rule $start] && [regexp $end_rule $end]} {
            return $class
        }
    }
    return other
}

# ============================================================================
# Design at the corner
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Standard cells first, since the first file sets ps and fF
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_def $::env(CLASS_DEF)
read_spef $::env(CLASS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)

# ============================================================================
# Failing endpoints
# ============================================================================

proc register_name {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    return [expr {$cut < 0 ? $name : [string range $name 0 [expr {$cut - 1}]]}]
}

set handle [open $::env(CLASS_OUT) w]
set summary [dict create]
foreach check {setup hold} delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint -slack_max $window]
    foreach path $paths {
        set start [register_name [get_property $path startpoint]]
        set end   [register_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set class [path_class $start $end]
        puts $handle [format "%s %s %s %-12s %9.1f %s -> %s" $corner $mode $check $class $slack $start $end]
        set key "$check $class"
        if {![dict exists $summary $key]} {
            dict set summary $key [list 0 0 $slack 0.0]
        }
        lassign [dict get $summary $key] count failing worst total
        if {$slack < 0.0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        dict set summary $key [list [incr count] $failing [expr {min($worst, $slack)}] $total]
    }
}
close $handle

foreach check {setup hold} delay {max min} {
    puts [format "class %s %s %s: WNS %.1f ps TNS %.1f ps" $corner $mode $check \
              [worst_slack -$delay] [total_negative_slack -$delay]]
}
foreach key [lsort [dict keys $summary]] {
    lassign [dict get $summary $key] count failing worst total
    puts [format "class %s %s %-18s endpoints %6d  failing %6d  worst %8.1f ps  total %10.1f ps" $corner $mode \
              $key $count $failing $worst $total]
}
