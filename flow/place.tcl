# ----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, legalization
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Signals on M2 to M7; M1 carries cell pins only, M8 and M9 the grid
set_routing_layers -signal M2-M7 -clock M2-M7

# ============================================================================
# Global placement
# ============================================================================

# A buffer on every port, so the outside load and driver see one cell
buffer_ports

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================

source $flow_dir/scan_stitch.tcl

# scan_en reaches every flop and clock gate: the fanout limit gives it a
# buffer tree, though case analysis holds it in functional mode. The wire
# length limit puts in the host-path repeaters at the bus plan's spacing.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design -case_ports -max_wire_length 50
repair_timing -setup -skip_pin_swap

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
check_placement -verbose

# Repair buffers need their supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_design_area
report_wns
report_tns

# Every constraint check, and apart from it the inputs without a delay: only
# presetn may be among them, since it is bounded from its pin instead
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
    -generated_clocks > $out_dir/place_check_setup.rpt
check_setup -verbose -no_input_delay > $out_dir/place_input_delays.rpt

write_db      $out_dir/place.odb
write_def     $out_dir/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/place.v
