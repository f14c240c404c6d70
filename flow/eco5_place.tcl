# ----------------------------------------------------------------------------
# eco5_place.tcl : release 2.4 edits, placement and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/eco4_supplies.tcl
source $flow_dir/eco4_sizing.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]
set db    [ord::get_db]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes start

# Release 2.3's setup slack at the driver of every net that the edits give a
# pin, on its routed wires. Repair may put such a net's old loads behind
# two new repeaters, which costs their paths up to 25 ps, so it is open to
# repair only where that slack is at least the margin below.
set repair_margin 40
set driver_slack [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set driver_slack [$net getName] [get_property [sta::db_to_sta_pin $iterm] slack_max]
        }
    }
}
set start_slack [dict create]
set source [open $::env(ECO5_EDITS) r]
foreach line [split [read $source] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "pin"} continue
    set net [$block findNet [lindex $fields 3]]
    if {$net eq "NULL" || [dict exists $start_slack [$net getName]]} continue
    set slack ""
    if {[dict exists $driver_slack [$net getName]]} {
        set slack [dict get $driver_slack [$net getName]]
    }
    dict set start_slack [$net getName] $slack
}
close $source

# The route holds the wiring of the nets under the margin unless it shuts
# in a new cell's pins
set listing [open $out_dir/eco5_critical_nets.txt w]
dict for {name slack} $driver_slack {
    if {[string is double -strict $slack] && $slack < $repair_margin} {
        puts $listing $name
    }
}
close $listing

# The nets of the reset ports' repeater trees stay kept from repair, since
# the reset paths are the block's closest class and the edit script feeds
# every new reset gate through a new buffer of its own on the tree
set reset_tree [dict create]
foreach port {rst_n presetn} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $reset_tree [$net getName]]} continue
        dict set reset_tree [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

# Repair times every net by the placement's estimate. The router's estimate
# would give the held nets, which keep their detailed wires and have no
# global route, no wire at all.
estimate_parasitics -placement
report_scenes estimate

# ============================================================================
# Start state
# ============================================================================

# Connections and places of every net, to route again only the nets whose
# connections or pin places change
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]"
    }
    return [lsort $pins]
}

proc changed_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set name [$net getName]
        if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_signature $net]} {
            lappend names $name
        }
    }
    return [lsort $names]
}

set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set start_nets [$net getName] [net_signature $net]
    }
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ============================================================================
# Edits
# ============================================================================

# Filler cells come out for the new cells and go back in the finish stage.
# Every start cell is locked and kept from repair, so that legalization
# moves none and repair neither sizes nor rewires one.
remove_fillers
set locked {}
set kept_before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
    if {[$inst isDoNotTouch]} {
        lappend kept_before [$inst getName]
    }
    $inst setDoNotTouch 1
}

source $flow_dir/bus_nets.tcl
source $::env(FLOW_HOOKS)/bus_layers.tcl

global_route -start_incremental

set added_kinds [dict create]
set removed_cells {}
set emptied_nets {}
set source [open $::env(ECO5_EDITS) r]
set lines [split [read $source] \n]
close $source
foreach line $lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        net {
            set net [odb::dbNet_create $block [lindex $fields 1]]
            $net setSigType SIGNAL
        }
        cell {
            lassign $fields - name master x y kind group_name
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$group_name ne "-"} {
                [$block findGroup $group_name] addInst $inst
            }
            dict set added_kinds $name $kind
        }
        pin {
            lassign $fields - name pin net_name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco5: no cell $name"
            }
            set iterm [$inst findITerm $pin]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "eco5: no net $net_name for $name/$pin"
            }
            set inst_kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {[$iterm getNet] ne "NULL"} {
                set old [$iterm getNet]
                set old_kept [$old isDoNotTouch]
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch $old_kept
            }

            # Port nets are kept from repair, not from new loads
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm connect $net
            $net setDoNotTouch $kept
            $inst setDoNotTouch $inst_kept
        }
    }
}

# Retired cells go with every pin. A net left with no pin goes too, with
# its wires.
foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "remove"} continue
    set inst [$block findInst [lindex $fields 1]]
    if {$inst eq "NULL"} {
        error "eco5: no cell [lindex $fields 1] to remove"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $nets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            lappend emptied_nets [$net getName]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            odb::dbNet_destroy $net
        }
    }
}
# The new pins on a start net with less slack than the repair margin join
# it through one new buffer at its driver, so that the net gains one pin
# and a short stub, and repair sizes and buffers the new side alone. The
# reset tree's new buffers are such pins already.
set isolated 0
dict for {name slack} $start_slack {
    if {[string is double -strict $slack] && $slack >= $repair_margin} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    set driver NULL
    set new_pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
        if {$pin in [dict get $start_nets $name]} continue
        if {[dict exists $added_kinds [$inst getName]] && [dict get $added_kinds [$inst getName]] eq "tree"} continue
        lappend new_pins $iterm
    }
    if {$driver eq "NULL" || ![llength $new_pins]} continue
    set buffer_name eco5_isolation_[regsub -all {[^A-Za-z0-9_]} [string trim $name _] _]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $buffer_name]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    if {[$driver getGroup] ne "NULL"} {
        [$driver getGroup] addInst $buffer
    }
    set output [odb::dbNet_create $block ${buffer_name}_net]
    $output setSigType SIGNAL
    foreach iterm $new_pins {
        set inst [$iterm getInst]
        set inst_kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $output
        $inst setDoNotTouch $inst_kept
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    dict set added_kinds $buffer_name tree
    incr isolated
}
puts "eco5: $isolated start nets take their new pins through a buffer at their driver"
global_connect

detailed_placement
check_placement -verbose

# ============================================================================
# Timing repair
# ============================================================================

# Repair sizes and buffers the change's own cells and nets, and the start
# nets with new pins whose slack is at least the repair margin, outside the
# reset trees
set rerouted [changed_nets]
set own_nets [dict create]
set repaired_start_nets {}
foreach name $rerouted {
    if {![dict exists $start_nets $name]} {
        dict set own_nets $name 1
    } elseif {[dict exists $start_slack $name] && [string is double -strict [dict get $start_slack $name]] &&
              [dict get $start_slack $name] >= $repair_margin && ![dict exists $reset_tree $name]} {
        dict set own_nets $name 1
        lappend repaired_start_nets $name
    }
}
puts "eco5: [llength $repaired_start_nets] of [dict size $start_slack] start nets with new pins open to repair"
set nets_kept_before {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend nets_kept_before [$net getName]
    } elseif {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $own_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
estimate_parasitics -placement
report_scenes edits
report_checks -path_delay max -scenes func_slow -group_path_count 3 -format full -fields {cap slew fanout} -digits 1

global_route -start_incremental
set setup_margin 20
repair_design
# The margin covers what the route of the new nets around the held wiring
# costs against the estimate
repair_timing -setup -setup_margin $setup_margin

# A new cell on a path with under 40 ps of setup slack takes the SLVT cell
# of its footprint, as in release 2.1's ECO
set vt_swaps 0
foreach path [find_timing_paths -path_delay max -scenes func_slow -slack_max 40 -group_path_count 1000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        if {![dict exists $added_kinds $name] || [dict get $added_kinds $name] ne "logic"} continue
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] - stem]} continue
        $inst swapMaster [$db findMaster ${stem}SL]
        incr vt_swaps
    }
}
puts "eco5: $vt_swaps new cells swapped to SLVT"

# The route of the new nets around the held wiring can cost more than the
# placement's estimate, so the change's own cells on paths under the repair
# margin take faster cells here
set own [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        dict set own [$inst getName] 1
    }
}
eco4_strengthen $own $setup_margin 4

hold_cells_free
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
hold_cells_barred

foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![dict exists $added_kinds [$inst getName]]} {
        dict set added_kinds [$inst getName] repair
    }
}
detailed_placement
check_placement -verbose
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach name $kept_before {
    [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach name $nets_kept_before {
    [$block findNet $name] setDoNotTouch 1
}

set rerouted [changed_nets]
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
estimate_parasitics -placement
report_scenes placed
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end
foreach scene {func_fast func_ideal_fast shift_fast shift_ideal_fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
}

# The touched nets are routed again in a session of their own, which knows
# no bus plan
dict for {layers nets} $bus_nets {
    foreach name $rerouted {
        if {$name in $nets} {
            error "eco5: bus net $name would leave the layers $layers"
        }
    }
}

# ============================================================================
# Figures
# ============================================================================

set kinds [dict create logic 0 flop 0 tie 0 tree 0 scan 0 repair 0]
dict for {name kind} $added_kinds {
    if {[$block findInst $name] ne "NULL"} {
        dict incr kinds $kind
    }
}
set removed_kinds [dict create]
foreach item $removed_cells {
    set master [lindex $item 1]
    dict incr removed_kinds [expr {[string match SDF* $master] ? "flop" : "logic"}]
}
set moved {}
set resized {}
dict for {name start} $start_cells {
    lassign $start master location orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized "$name $master [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
}
puts "eco5: cells added [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
puts "eco5: cells removed [llength $removed_cells] ([join [lmap {kind count} $removed_kinds {format "%s %d" $kind $count}] {, }])"
puts "eco5: start cells moved [llength $moved], resized [llength $resized]"
foreach line $resized {
    puts "eco5: resized $line"
}
puts "eco5: nets touched [llength $rerouted], nets removed [llength $emptied_nets]"

# Density of the changed region: the 10 um squares that hold a new or a
# removed cell, before and after, in cell area over square area
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set squares [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lassign [$inst getLocation] x y
        dict set squares [expr {$x / $bin}],[expr {$y / $bin}] 1
    }
}
foreach item $removed_cells {
    lassign [lindex [dict get $start_cells [lindex $item 0]] 1] x y
    dict set squares [expr {$x / $bin}],[expr {$y / $bin}] 1
}
set before 0
set after 0
set densest 0
set square_after [dict create]
dict for {name start} $start_cells {
    lassign $start master location
    set master [$db findMaster $master]
    if {[$master getType] ne "CORE"} continue
    lassign $location x y
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    if {[dict exists $squares $key]} {
        set before [expr {$before + [$master getWidth] * [$master getHeight]}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    if {[dict exists $squares $key]} {
        set area [expr {[$master getWidth] * [$master getHeight]}]
        set after [expr {$after + $area}]
        dict incr square_after $key $area
    }
}
dict for {key area} $square_after {
    set densest [expr {max($densest, $area)}]
}
set square_area [expr {double($bin) * $bin}]
set region_area [expr {$square_area * max(1, [dict size $squares])}]
puts [format "eco5: changed region %d squares of 10 um, cell density %.1f%% before, %.1f%% after, densest square %.1f%%" \
          [dict size $squares] [expr {100.0 * $before / $region_area}] [expr {100.0 * $after / $region_area}] \
          [expr {100.0 * $densest / $square_area}]]

# Lists for the route, the checks and the layout picture
set listing [open $out_dir/eco5_nets.txt w]
puts $listing [join $rerouted \n]
close $listing
set listing [open $out_dir/eco5_cells.txt w]
dict for {name kind} $added_kinds {
    if {[$block findInst $name] ne "NULL"} {
        puts $listing "$kind\t$name"
    }
}
close $listing
set listing [open $out_dir/eco5_removed.txt w]
foreach item $removed_cells {
    lassign [dict get $start_cells [lindex $item 0]] master location
    puts $listing "[lindex $item 0]\t$master\t[join $location \t]"
}
close $listing
set listing [open $out_dir/eco5_repair_nets.txt w]
puts $listing [join [lsort $repaired_start_nets] \n]
close $listing
set listing [open $out_dir/eco5_removed_nets.txt w]
puts $listing [join [lsort $emptied_nets] \n]
close $listing

eco4_supplies
write_db  $out_dir/eco5_place.odb
write_def $out_dir/eco5_patched.def
