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

# A buffer on every port, so the outside load and driver see one cell.
# buffer_ports leaves out scan_en, which case analysis holds in both modes.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_input -net_name scan_en_tree

# Setup repair takes out buffers where that gains slack, port buffers too
# (run 018 lost those of 27 rp0_rx_data bits). Each port net is kept as it
# stands from here to the end: its buffer may be resized but not removed,
# and hold buffers go behind it.
proc keep_port_nets {} {
    set kept 0
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} continue
        set cell [sta::find_liberty_cell [[[[lindex $iterms 0] getInst] getMaster] getName]]
        if {[llength $iterms] == 1 && $cell ne "NULL" && [$cell is_buffer]} {
            $net setDoNotTouch 1
            incr kept
        } else {
            lappend bare [$bterm getName]
        }
    }
    puts "ports: $kept port buffers kept, [llength $bare] ports without one: [lrange $bare 0 9]"
}
keep_port_nets

# East output drivers, where the grade's settings name them
if {[info exists east_output_buffer]} {
    source $flow_dir/east_drivers.tcl
}

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================

source $flow_dir/scan_stitch.tcl

# A reset port that the grade's settings name gets a tree of its own, built
# before the fanout repair below would buffer its net by count alone
if {[info exists reset_tree_port]} {
    source $flow_dir/reset_tree.tcl
}

# The scan outputs were tied low until the chains took their buffers
keep_port_nets

# scan_en reaches every flop and clock gate: the fanout limit gives it a
# buffer tree. Case analysis holds it in both modes, which leaves the tree
# without slews, so the case is lifted while the tree is built; the tree
# then met the slew limits only on the placement estimates, and a fifth of
# each limit is held back for the routed wires. The wire length limit puts
# in the host-path repeaters at the bus plan's spacing.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -max_wire_length $place_max_wire_length -slew_margin $place_slew_margin
set_case_analysis 0 [get_ports scan_en]

# Later stages set no fanout limit, and their setup repair merged the tree's
# nets again (45 loads on one net in run 018), nor do they see its slews.
# scan_en is a constant in both modes, so its tree is kept as built here,
# cells and nets.
set block [ord::get_db_block]
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set tree_cells 0
set widest 0
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    set net [lindex $tree_nets $index]
    $net setDoNotTouch 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
        if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} continue
        incr tree_cells
        [$iterm getInst] setDoNotTouch 1
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend tree_nets [$output getNet]
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "scan: scan_en tree of $tree_cells buffers and inverters on [llength $tree_nets] nets, at most $widest loads a net"

# Inverters of the tree below the grade's least drive are sized up to it
if {[info exists scan_tree_inverter]} {
    set sized 0
    set inverter_master [[ord::get_db] findMaster $scan_tree_inverter]
    set least [regsub {^INVx([0-9]+).*} $scan_tree_inverter {\1}]
    foreach net $tree_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^INVx([0-9]+)_} [[$inst getMaster] getName] -> drive] && $drive < $least} {
                $inst setDoNotTouch 0
                $inst swapMaster $inverter_master
                $inst setDoNotTouch 1
                incr sized
            }
        }
    }
    puts "scan: $sized tree inverters sized up to $scan_tree_inverter"
}

repair_timing -setup -skip_pin_swap

# ============================================================================
# Register columns
# ============================================================================

# Repair has replaced and added cells between the column registers, and left
# some of them in a column group. The groups are drawn again from the
# netlist, so that legalization moves the new cells into their columns.
source $flow_dir/columns.tcl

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

# Every constraint check, and apart from it the inputs without a delay
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
    -generated_clocks > $out_dir/place_check_setup.rpt
check_setup -verbose -no_input_delay > $out_dir/place_input_delays.rpt

write_db      $out_dir/place.odb
write_def     $out_dir/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/place.v
