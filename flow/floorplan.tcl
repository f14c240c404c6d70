# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, taps, grid and scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

read_verilog $::env(FLOW_NETLIST)
link_design orillia_dbc
read_sdc $::env(FLOW_SDC)

# ============================================================================
# Outline
# ============================================================================

# Standard cells with every flop at its scan twin's area, plus the macros
set block [ord::get_db_block]
set db    [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
        set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# 2:1 with the long side east-west. The outline was fixed at RTL freeze from
# the frozen netlist at the starting utilization (201 row pairs of 0.54 um);
# the sum above now only reports the utilization that this netlist gives.
set core_height 108.54
set core_width  [expr {2.0 * $core_height}]

# Margins keep the die at 2:1 too, and the core origin on the M4 track grid
set margin_y 2.16
set margin_x [expr {2.0 * $margin_y}]
set die_width  [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
          $cell_area $macro_area $core_width $core_height $die_width $die_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Macros, pins, taps and grid
# ============================================================================

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/taps.tcl
source $flow_dir/grid.tcl
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Scan flops
# ============================================================================

source $flow_dir/scan_swap.tcl

# ============================================================================
# Host-path register columns
# ============================================================================

source $flow_dir/columns.tcl

# ============================================================================
# Results
# ============================================================================

write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
