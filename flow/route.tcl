# ----------------------------------------------------------------------------
# route.tcl : global route, repair, detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl

read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Signals and clocks on M2 to M7; M1 carries cell pins and rails, M8 and M9
# the grid. A quarter of every layer's tracks is held back for the router.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ============================================================================
# Host-path buses
# ============================================================================

# Data on M6 and control and credits on M4 across the host band, with the
# crossing layer above or below for the turns. Left alone, the router put
# most of every bus on M4. The layer ranges are the router's own settings,
# given in its hook.
source $flow_dir/bus_nets.tcl
source $::env(FLOW_HOOKS)/bus_layers.tcl

# ============================================================================
# Global route
# ============================================================================

# Without -allow_congestion the router stops on any overflow, after writing
# the congested places to the report
global_route -congestion_report_file $out_dir/route_congestion.rpt
puts "route: global route without overflow"

estimate_parasitics -global_routing
report_scenes global_route

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_timing -setup -setup_margin 5
hold_cells_free
repair_timing -hold -hold_margin 8 {*}$hold_repair_options
hold_cells_barred
if {[info exists columns_after_repair] && $columns_after_repair} {
    source $flow_dir/columns.tcl
}
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_scenes global_route_repaired

write_db  $out_dir/global_route.odb
write_def $out_dir/global_route.def

# Detailed routing starts only from a clean global route with setup nearly
# met; anything else is mended upstream first
set late [worst_slack -max]
if {$late < -50.0} {
    puts [format "route: stopped before detailed routing, setup WNS %.1f ps" $late]
    exit 1
}

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology LEF states no antenna rules and its library has no
# diode, so the check finds nothing to repair. It still runs, so that a rule
# added to the LEF would show here.
check_antennas

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -droute_time_limit 3000 -verbose 1
check_antennas

# The kit has no metal density rules, so the routed design takes no metal
# fill; the rows are filled with filler cells in the finishing stage.

write_db  $out_dir/route.odb
write_def $out_dir/route.def
