# ----------------------------------------------------------------------------
# cts.tcl : clock trees, timing and hold repair, legalization
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl

read_db $out_dir/place.odb
read_modes
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# The platform's clock wire estimate is that of thin lower metal. The tree is
# routed mostly on M5, at about a third of that resistance.
set_wire_rc -clock -layer M5

# ============================================================================
# Register-file clock gates
# ============================================================================

# Each register-file clock pin (25 fF) is driven by the ICGx1 of its wrapper,
# which gave the pin a slew near 290 ps at SS. The same gate at four times the
# drive, with the same pins and function, keeps it near 25 ps.
set db    [ord::get_db]
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
    incr gates
}
puts "clock: $gates register-file clock gates at ICGx4"

# ============================================================================
# Trees
# ============================================================================

# Both clocks come in at the north edge. Each register-file clock pin stays
# behind its clock gate, which the builder balances as a gate of the register
# tree, so no separate macro tree is built. LVT buffers keep the insertion delay
# short without counting against the SLVT share. The slew aim meets the 60 ps
# clock-pin limit at SS, so it holds at the typical corner by a margin, and
# the skew bound keeps the port registers near the mean arrival.
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L \
    -max_sink_slew 60 \
    -max_skew 40

# ============================================================================
# Timing and hold repair with propagated clocks
# ============================================================================

# The constraints count the port budgets from the mean clock arrival, which
# exists only now
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

report_scenes cts_built
repair_timing -setup -setup_margin 10
hold_cells_free
repair_timing -hold -hold_margin 8 {*}$hold_repair_options
hold_cells_barred

# Repair cells join the host-path columns, where the settings ask for it
if {[info exists columns_after_repair] && $columns_after_repair} {
    source $flow_dir/columns.tcl
}

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_scenes cts
report_clock_skew
report_design_area

write_db  $out_dir/cts.odb
write_def $out_dir/cts.def
