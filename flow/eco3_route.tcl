# ----------------------------------------------------------------------------
# eco3_route.tcl : routes the ECO's nets around held wiring
# ----------------------------------------------------------------------------

set flow_threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  $::env(FLOW_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(FLOW_IN)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# ============================================================================
# Held wiring
# ============================================================================

# The router moves neighbours of the nets it routes, so every other net
# becomes a special net here, with its wires and vias as special shapes
# that nothing may move. This session's own DEF is only a source of the
# routed nets.
set touched [dict create]
set source [open $::env(ECO3_NETS) r]
foreach name [split [string trim [read $source]] \n] {
    dict set touched $name 1
}
close $source

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
set routed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
        error "eco3 route: $name is not an unrouted net of the design"
    }
    incr routed
}
puts "eco3 route: $held nets held, $routed to route"

# ============================================================================
# Routing
# ============================================================================

# Antennas are cured by metal bridges alone, since a diode or a repeater is
# a base-layer change
global_route
set route_options [list -output_drc $out_dir/eco3_drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1]
source $::env(FLOW_HOOKS)/metal_route.tcl
write_def $out_dir/eco3_routed.def
