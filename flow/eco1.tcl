# ----------------------------------------------------------------------------
# eco1.tcl : release 1.1 ECO on the released routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

# ============================================================================
# Ideal clock edge
# ============================================================================

# Each mode again with an ideal edge at clk and pclk: the constraints with
# the clock ports left out of the driving cell, which leaves them a
# transition of 0. Hold is repaired for both ends of the range of edges.
foreach {mode variable} {func FLOW_SDC shift FLOW_SDC_SHIFT} {
    set source [open $::env($variable) r]
    set lines [split [read $source] \n]
    close $source
    set ideal_sdc $out_dir/orillia_dbc_${mode}_ideal.sdc
    set changed 0
    set target [open $ideal_sdc w]
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\s.*\[all_inputs\]\s*$} $line]} {
            set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
            incr changed
        }
        puts $target $line
    }
    close $target
    if {$changed != 1} {
        error "eco1: $changed driving cell lines on all inputs in the $mode constraints, expected 1"
    }
    read_sdc -mode ${mode}_ideal $ideal_sdc
    foreach corner {slow fast} {
        define_scene ${mode}_ideal_$corner -mode ${mode}_ideal -liberty [dict get $corner_libraries $corner]
    }
}

set scenes {func_slow func_fast shift_slow shift_fast func_ideal_slow func_ideal_fast shift_ideal_slow shift_ideal_fast}

proc report_eco_scenes {stage} {
    foreach scene $::scenes {
        puts [format "slack %s %s: setup %.1f ps, hold %.1f ps" $stage $scene \
                  [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_eco_scenes start
foreach scene {func_fast func_ideal_fast shift_fast shift_ideal_fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
}

# ============================================================================
# Start state
# ============================================================================

# Connections and places of every net and cell, to count what the ECO
# touches and to route again only those nets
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

set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set start_nets [$net getName] [net_signature $net]
    }
}

# Filler cells come out for the new cells and go back in the finish stage.
# Every other cell is locked, so that legalization moves only what the ECO
# adds or moves.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Nets routed again keep the bus plan's layers
source $flow_dir/bus_nets.tcl
source $::env(FLOW_HOOKS)/bus_layers.tcl

global_route -start_incremental

# ============================================================================
# Debug request credit gate
# ============================================================================

# The AND2 in front of u_req.debug_credits[0] stood at the centre column's
# west edge, pulled there by its clear input, whose other loads lie west of
# the column. The debug request credit then ran 133.2 um from cell to cell
# where the bus plan allows 128.2 um. The gate goes beside its register,
# which lengthens only the clear net, and is legalized there alone.
set gate_register {u_req.debug_credits\[0\]$_SDFF_PP0_}
set register [$block findInst $gate_register]
if {$register eq "NULL"} {
    error "eco1: no register $gate_register"
}
set gate ""
foreach iterm [$register getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} {
                set gate [$load getInst]
            }
        }
    }
}
if {$gate eq "" || ![string match AND2* [[$gate getMaster] getName]]} {
    error "eco1: the data pin of $gate_register is not driven by an AND2"
}
lassign [$register getLocation] register_x register_y
$gate setPlacementStatus PLACED
$gate setLocation [expr {$register_x - [[$gate getMaster] getWidth]}] $register_y
puts "eco1: [$gate getName] moved from [join [dict get $start_cells [$gate getName]] { }] toward $gate_register"

# ============================================================================
# Hold for every clock edge
# ============================================================================

repair_timing -hold -hold_margin 5 -setup_margin 20

# ============================================================================
# Legalization and routing
# ============================================================================

detailed_placement
check_placement -verbose
foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net whose connections or pin places changed are destroyed,
# so that the detailed router draws them again from the new guides
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_signature $net]} {
        lappend rerouted $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental

detailed_route -output_drc $out_dir/eco1_drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1
global_connect

# ============================================================================
# Figures
# ============================================================================

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
puts "eco1: cells added $added, moved $moved, resized $resized, nets rerouted [llength $rerouted]"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_eco_scenes eco1
foreach scene {func_fast func_ideal_fast shift_fast shift_ideal_fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
}
report_check_types -max_slew -max_capacitance -violators

write_db  $out_dir/eco1.odb
write_def $out_dir/eco1.def
