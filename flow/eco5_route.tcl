# ----------------------------------------------------------------------------
# eco5_route.tcl : routes the release 2.4 nets around held wiring
# ----------------------------------------------------------------------------

set flow_threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  $::env(FLOW_OUT)
set name     $::env(ECO5_ROUTE_NAME)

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

# Every net that the change does not touch becomes a special net here, with
# its wires and vias as special shapes that the router may not move. This
# session's own DEF is only a source of the routed nets.
set touched [dict create]
set source [open $::env(ECO5_NETS) r]
foreach net_name [split [string trim [read $source]] \n] {
    if {$net_name ne ""} {
        dict set touched $net_name 1
    }
}
close $source

# A held wire on M1 or M2 over a new cell, or over a cell whose pins the
# router found shut in, in an earlier round of this stage, is released and
# routed again. New cells stand where fillers stood, so held wires can run
# right over their pins. A net of release 2.3 with less slack than the
# change's repair margin is released only over a cell whose pins it shuts
# in, since its new route may detour around the change's nets. Clock nets
# stay held, since their wiring sets the arrivals of every register they
# reach.
set reach 108
set bin 1000
set access_layers {M1 M2}
set boxes [dict create new {} shut {}]
set blocked {}
foreach variable {ECO5_CELLS ECO5_BLOCKED} column {1 0} kind {new shut} {
    if {![file exists $::env($variable)]} continue
    set source [open $::env($variable) r]
    set names {}
    foreach line [split [string trim [read $source]] \n] {
        if {[string trim $line] ne ""} {
            lappend names [lindex [split $line \t] $column]
        }
    }
    close $source
    foreach inst_name [lsort -unique $names] {
        lappend blocked $inst_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco5 route: no cell $inst_name"
        }
        set cell [$inst getBBox]
        set box [list [expr {[$cell xMin] - $reach}] [expr {[$cell yMin] - $reach}] \
                     [expr {[$cell xMax] + $reach}] [expr {[$cell yMax] + $reach}]]
        for {set x [expr {[lindex $box 0] / $bin}]} {$x <= [lindex $box 2] / $bin} {incr x} {
            for {set y [expr {[lindex $box 1] / $bin}]} {$y <= [lindex $box 3] / $bin} {incr y} {
                dict update boxes $kind grid {
                    dict lappend grid $x,$y $box
                }
            }
        }
    }
}
set blocked [lsort -unique $blocked]

set critical [dict create]
if {[info exists ::env(ECO5_CRITICAL)] && [file exists $::env(ECO5_CRITICAL)]} {
    set source [open $::env(ECO5_CRITICAL) r]
    foreach net_name [split [string trim [read $source]] \n] {
        dict set critical $net_name 1
    }
    close $source
}

proc over_touched_cell {box kinds} {
    lassign $box x_low y_low x_high y_high
    foreach kind $kinds {
        set grid [dict get $::boxes $kind]
        for {set x [expr {$x_low / $::bin}]} {$x <= $x_high / $::bin} {incr x} {
            for {set y [expr {$y_low / $::bin}]} {$y <= $y_high / $::bin} {incr y} {
                if {![dict exists $grid $x,$y]} continue
                foreach cell [dict get $grid $x,$y] {
                    lassign $cell cell_x_low cell_y_low cell_x_high cell_y_high
                    if {$x_low < $cell_x_high && $x_high > $cell_x_low && $y_low < $cell_y_high &&
                        $y_high > $cell_y_low} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set released {}

# Held nets that an earlier round left in a violation with a routed one
if {[file exists $::env(ECO5_CONFLICTS)]} {
    set source [open $::env(ECO5_CONFLICTS) r]
    foreach net_name [lsort -unique [split [string trim [read $source]] \n]] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && ![dict exists $touched $net_name] && [$net getWire] ne "NULL" &&
            [$net getSigType] eq "SIGNAL"} {
            lappend released $net_name
        }
    }
    close $source
}
foreach net [expr {[llength $blocked] ? [$block getNets] : {}}] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL" ||
        [$net getSigType] ne "SIGNAL"} continue
    set kinds [expr {[dict exists $critical [$net getName]] ? {shut} : {new shut}}]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $access_layers} continue
        set box [$shape getBox]
        if {[over_touched_cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $kinds]} {
            lappend released [$net getName]
            break
        }
    }
}
foreach net_name $released {
    dict set touched $net_name 1
    odb::dbWire_destroy [[$block findNet $net_name] getWire]
}
set listing [open $out_dir/${name}_released.txt w]
puts $listing [join [lsort $released] \n]
close $listing

# A stage that touches no net routes nothing, and its spliced DEF is the
# patched one
if {![dict size $touched]} {
    foreach listing [list $out_dir/${name}_nets.txt $out_dir/${name}_conflicts.txt] {
        close [open $listing w]
    }
    puts "eco5 route: 0 nets to route"
    write_def $out_dir/${name}_routed.def
    exit 0
}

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
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
        error "eco5 route: $net_name is not an unrouted net of the design"
    }
    incr routed
}
puts "eco5 route: $held nets held, $routed to route, [llength $released] of them released over [llength $blocked] cells or in violations"

# ============================================================================
# Routing
# ============================================================================

# Antennas are cured by metal bridges, so that the router places no cell
global_route
set route_options [list -output_drc $out_dir/${name}_drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1]
source $::env(FLOW_HOOKS)/metal_route.tcl

# A violation that involves a held net is named for the next round, which
# releases that net
set violations 0
set conflicts {}
set report [open $out_dir/${name}_drc.rpt r]
foreach line [split [read $report] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
        incr violations
    }
    if {[string match "srcs:*" $line]} {
        foreach item [lrange [split $line] 1 end] {
            if {[string match net:* $item]} {
                set net_name [string range $item 4 end]
                if {![dict exists $touched $net_name]} {
                    lappend conflicts $net_name
                }
            }
        }
    }
}
close $report
set listing [open $out_dir/${name}_conflicts.txt w]
puts $listing [join [lsort -unique $conflicts] \n]
close $listing
# The nets with wires are spliced. A net of one pin, such as an unused
# output of a new cell, has none in either DEF.
set wired {}
set unwired 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        lappend wired $net_name
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco5 route: $net_name has no wires"
    } else {
        incr unwired
    }
}
set listing [open $out_dir/${name}_nets.txt w]
puts $listing [join [lsort $wired] \n]
close $listing
puts "eco5 route: $routed nets routed, $unwired of them with one pin, $violations violations left"
if {$violations > 0} {
    error "eco5 route: $violations violations, [llength [lsort -unique $conflicts]] held nets in them"
}
write_def $out_dir/${name}_routed.def
