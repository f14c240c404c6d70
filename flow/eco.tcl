# ----------------------------------------------------------------------------
# eco.tcl : last setup, hold and slew repairs on the routed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl

read_db $out_dir/route.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# ============================================================================
# Timing on the extracted wires
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes route
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Repair round
# ============================================================================

# Only new and resized cells move: the others stay locked through
# legalization, so that few nets but the touched ones are routed again
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {!$eco_lock_after_repair} {
            $inst setPlacementStatus LOCKED
        }
    }
}

# Nets routed again keep the bus plan's layers
source $flow_dir/bus_nets.tcl
source $::env(FLOW_HOOKS)/bus_layers.tcl

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
hold_cells_free
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
hold_cells_barred
if {[info exists delay_trim_setup_aim]} {
    source $flow_dir/delay_trim.tcl
}
if {[info exists bus_nets_after_repair] && $bus_nets_after_repair} {
    source $flow_dir/bus_nets.tcl
    source $::env(FLOW_HOOKS)/bus_layers.tcl
}
source $flow_dir/bus_drive.tcl

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    } elseif {$eco_lock_after_repair} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach name [dict keys $masters] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental

detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1
global_connect

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes eco

write_db  $out_dir/eco.odb
write_def $out_dir/eco.def
