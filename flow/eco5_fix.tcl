# ----------------------------------------------------------------------------
# eco5_fix.tcl : last timing repairs on the routed release 2.4
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/eco4_supplies.tcl
source $flow_dir/eco4_sizing.tcl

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
set stage $::env(ECO5_FIX_NAME)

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

# ============================================================================
# Timing on the routed wires
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes routed
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end
foreach scene {func_fast func_ideal_fast shift_fast shift_ideal_fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
}

# ============================================================================
# Repair of what is left
# ============================================================================

# Repair runs only where a scene misses, with every cell in place locked, so
# that it adds cells beside the paths and moves none. As in the placement
# stage it may size and buffer only the change's own cells and nets, and
# of release 2.3's nets only those that the placement stage opened to it.
# Its nets are routed again around the held wiring of the rest.
set own_cells [dict create]
set source [open $::env(ECO5_CELLS) r]
foreach line [split [string trim [read $source]] \n] {
    dict set own_cells [lindex [split $line \t] 1] 1
}
close $source
set release_nets [dict create]
set source [open $::env(ECO5_START_CELLS) r]
foreach line [split [read $source] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "net"} {
        dict set release_nets [lindex $fields 1] 1
    }
}
close $source
set open_nets [dict create]
set source [open $::env(ECO5_REPAIR_NETS) r]
foreach name [split [string trim [read $source]] \n] {
    dict set open_nets $name 1
}
close $source
set own_nets [dict create]
set source [open $::env(ECO5_NETS) r]
foreach name [split [string trim [read $source]] \n] {
    if {![dict exists $release_nets $name] || [dict exists $open_nets $name]} {
        dict set own_nets $name 1
    }
}
close $source

set start_nets [dict create]
set locked [dict create]
set kept_cells {}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set start_nets [$net getName] [net_signature $net]
    }
    if {[$net isDoNotTouch]} {
        lappend kept_nets [$net getName]
    } elseif {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $own_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set locked [$inst getName] 1
    }
    if {[$inst isDoNotTouch]} {
        lappend kept_cells [$inst getName]
    } elseif {![dict exists $own_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set cells_before [dict size $before]

# The change's own cells on a failing path take faster cells first. A cell
# of another drive strength has other pins, so its nets are routed again.
set resized [eco4_strengthen $own_cells 0 4]
foreach name $resized {
    [$block findInst $name] setPlacementStatus PLACED
}
report_scenes strengthened

if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 2
}
if {[worst_slack -min] < 0} {
    hold_cells_free
    repair_timing -hold -hold_margin 2 {*}$hold_repair_options
    hold_cells_barred
}
set added [expr {[llength [$block getInsts]] - $cells_before}]
if {$added > 0 || [llength $resized] > 0} {
    detailed_placement
    check_placement -verbose
}
foreach name [dict keys $locked] {
    [$block findInst $name] setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach name $kept_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach name $kept_nets {
    [$block findNet $name] setDoNotTouch 1
}

set resized_nets [dict create]
foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set resized_nets [[$iterm getNet] getName] 1
        }
    }
}
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_signature $net] ||
        [dict exists $resized_nets $name]} {
        lappend touched $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set touched [lsort $touched]
puts "eco5 fix: $added cells added, [llength $resized] resized, [llength $touched] nets touched"

set listing [open $out_dir/${stage}_nets.txt w]
puts $listing [join $touched \n]
close $listing
set listing [open $out_dir/${stage}_cells.txt w]
set moved [open $out_dir/${stage}_route_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $listing "repair\t[$inst getName]"
        puts $moved "repair\t[$inst getName]"
    }
}
foreach name $resized {
    puts $moved "resized\t$name"
}
close $listing
close $moved
eco4_supplies
write_def $out_dir/${stage}_patched.def
