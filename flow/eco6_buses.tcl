# ----------------------------------------------------------------------------
# eco6_buses.tcl : release 2.5 bus cells moved onto their paths
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl

read_db $out_dir/eco.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Cells of the three bits
# ============================================================================

# The bus report of release 2.5's first routed layout found three bits that
# run more than a quarter over their planned length from cell to cell, each
# because one or two cells sit off the line between their neighbours, and
# one bus net that is longer than its BUFx2 driver may carry. The cells are
# those of that database. Each is found by name and checked against the
# connection that makes it part of its bit, so that the stage stops on any
# other database.
proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco6_buses: no cell $name in this database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco6_buses: [$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

proc expect_driver {inst pin driver} {
    foreach iterm [[pin_net $inst $pin] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getInst] eq $driver} {
            return
        }
    }
    error "eco6_buses: [$inst getName]/$pin is not driven by [$driver getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Length from cell to cell along a bit, as the bus report measures it
proc path_length {points} {
    set length 0
    foreach here [lrange $points 0 end-1] there [lrange $points 1 end] {
        incr length [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
    }
    return [expr {double($length) / $::dbu}]
}

# hc_req_data[102], pins to west column: port, input buffer, hold buffer,
# register. The input buffer stands 21.7 um below its pin.
set data_register [inst_of {u_req.west_data\[102\]$_DFF_P_}]
set data_input    [inst_of input260]
set data_hold     [inst_of hold16256]
expect_driver $data_register D $data_hold
expect_driver $data_hold A $data_input
if {[[pin_net $data_input A] getName] ne {hc_req_data[102]}} {
    error "eco6_buses: input260 does not take hc_req_data\[102\]"
}

# Host request credit, east to centre column: the AND gate in front of
# u_req.credit_centre stands 13.6 um west of it, past the register
set credit_east     [inst_of {u_req.credit_east$_SDFF_PN0_}]
set credit_register [inst_of {u_req.credit_centre$_SDFF_PN0_}]
set credit_gate     [inst_of _046932_]
set credit_repeater [inst_of rebuffer15133]
expect_driver $credit_register D $credit_gate
expect_driver $credit_gate A $credit_repeater
expect_driver $credit_repeater A [inst_of rebuffer15132]
expect_driver [inst_of rebuffer15132] A [inst_of _079645_]
expect_driver [inst_of _079645_] A $credit_east

# Request valid, west to centre column: the OR3 stands 1.9 um below its
# register, the inverter between the OR3 and the OR2 2.1 um west of the OR3,
# and the AND gate in front of u_req.merge_valid 1.6 um below it
set valid_west     [inst_of {u_req.west_valid$_SDFF_PN0_}]
set valid_register [inst_of {u_req.merge_valid$_SDFF_PN0_}]
set valid_gate     [inst_of _046924_]
set valid_or2      [inst_of _079637_]
set valid_inverter [inst_of _076027_]
set valid_or3      [inst_of _076023_]
set valid_chain    [list [inst_of max_length7969] [inst_of _048825_] $valid_or3 $valid_inverter $valid_or2 $valid_gate]
expect_driver $valid_register D $valid_gate
expect_driver $valid_gate B $valid_or2
expect_driver $valid_or2 A $valid_inverter
expect_driver $valid_inverter A $valid_or3
expect_driver $valid_or3 B [lindex $valid_chain 1]
expect_driver [lindex $valid_chain 1] A [lindex $valid_chain 0]
expect_driver [lindex $valid_chain 0] A $valid_west

# Request control, west to centre column: a BUFx2 drives 124 um of M4,
# beyond the 119 um that its drive may carry
set weak_buffer [inst_of load_slew16720]
if {[[$weak_buffer getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
    error "eco6_buses: load_slew16720 is not a BUFx2_ASAP7_75t_R"
}

proc bit_paths {} {
    global data_input data_hold data_register credit_east credit_register valid_west valid_register valid_chain
    set points [list [port_centre {hc_req_data[102]}] [centre $data_input] [centre $data_hold] [centre $data_register]]
    set data [path_length $points]
    set points [list [centre $credit_east]]
    foreach name {_079645_ rebuffer15132 rebuffer15133 _046932_} {
        lappend points [centre [inst_of $name]]
    }
    lappend points [centre $credit_register]
    set credit [path_length $points]
    set points [list [centre $valid_west]]
    foreach inst $valid_chain {
        lappend points [centre $inst]
    }
    lappend points [centre $valid_register]
    set valid [path_length $points]
    return [format "hc_req_data\[102\] %.1f um, credit %.1f um, merge valid %.1f um" $data $credit $valid]
}

puts "buses: paths before, [bit_paths]"

# ============================================================================
# Moves
# ============================================================================

# Every other cell stays locked through legalization, so that only the
# nets of the moved cells are routed again
set kept {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}

# Rerouted bus nets keep the bus plan's layers
source $flow_dir/bus_nets.tcl
source $::env(FLOW_HOOKS)/bus_layers.tcl

global_route -start_incremental

proc move_to {inst x y} {
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

# Input buffer level with its pin
lassign [centre $data_input] x -
lassign [port_centre {hc_req_data[102]}] - y
move_to $data_input $x $y

# Credit gate beside its register, on the east side it is fed from
lassign [centre $credit_register] x y
set offset [expr {([[$credit_register getMaster] getWidth] + [[$credit_gate getMaster] getWidth]) / 2}]
move_to $credit_gate [expr {$x + $offset}] $y

# Merge valid's OR3, inverter and AND gate level with their register, and
# the OR3 west of the inverter. The legalizer finds no room for the
# inverter east of the OR3 among the routed wires there, and puts it back
# within a micron of where it stood.
lassign [centre $valid_register] - y
lassign [centre $valid_gate] x -
move_to $valid_gate $x $y
lassign [centre $valid_inverter] x -
move_to $valid_inverter $x $y
move_to $valid_or3 [expr {$x - $dbu}] $y

# The weak buffer one size up, in its place
$weak_buffer setPlacementStatus PLACED
$weak_buffer swapMaster [[ord::get_db] findMaster BUFx3_ASAP7_75t_R]

detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement

foreach inst [list $data_input $credit_gate $valid_or3 $valid_inverter $valid_gate $weak_buffer] {
    lassign [centre $inst] x y
    puts [format "buses: %s %s at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "buses: paths after, [bit_paths]"

global_route -end_incremental
detailed_route -output_drc $out_dir/buses_drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1
global_connect

# ============================================================================
# Timing
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes buses
report_check_types -max_slew -max_capacitance -violators
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    error "eco6_buses: the moves leave a setup or hold miss"
}

write_db  $out_dir/buses.odb
write_def $out_dir/buses.def
