# ----------------------------------------------------------------------------
# read_views.tcl : block views read back and timed in a top
# ----------------------------------------------------------------------------
# Usage: VIEWS_LEF=FILE VIEWS_LIB=FILE VIEWS_CORNER=ss|ff VIEWS_MODE=func|shift
#        VIEWS_BLOCK=FILE VIEWS_OUT=DIR [VIEWS_CLK_PERIOD=PS]
#        openroad -exit -no_init scripts/read_views.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   [string toupper $::env(VIEWS_CORNER)]
set mode     $::env(VIEWS_MODE)
set out_dir  $::env(VIEWS_OUT)
set label    "[string tolower $corner] $mode"
file mkdir $out_dir

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

# ============================================================================
# Views
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(VIEWS_LEF)

read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $::env(VIEWS_LIB)

set master [[ord::get_db] findMaster orillia_dbc]
if {$master eq "NULL"} {
    puts "FAIL: the LEF holds no macro orillia_dbc"
    exit 1
}
set model [sta::find_liberty_cell orillia_dbc]
if {$model eq "NULL"} {
    puts "FAIL: the Liberty holds no cell orillia_dbc"
    exit 1
}
set library [get_name [$model liberty_library]]
puts [format "views %s: LEF macro %s %.2f x %.2f um, Liberty %s" $label [$master getName] \
          [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $library]

# ============================================================================
# Pins of the LEF against ports of the Liberty
# ============================================================================

set lef_pins [dict create]
set layers   [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set lef_pins $name [string tolower [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict set layers $name [[$box getTechLayer] getName] 1
        }
    }
}

set lib_pins [dict create]
set ports [$model liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            set member [$members next]
            dict set lib_pins [get_name $member] [sta::liberty_port_direction $member]
        }
        $members finish
    } else {
        dict set lib_pins [get_name $port] [sta::liberty_port_direction $port]
    }
}
$ports finish

foreach name [lsort [dict keys $lib_pins]] {
    if {![dict exists $lef_pins $name]} {
        fail "pin $name is in the Liberty but not in the LEF"
    } elseif {$name ni {VDD VSS} && [dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
        fail "pin $name is [dict get $lib_pins $name] in the Liberty and [dict get $lef_pins $name] in the LEF"
    }
}
foreach name [lsort [dict keys $lef_pins]] {
    if {![dict exists $lib_pins $name]} {
        fail "pin $name is in the LEF but not in the Liberty"
    }
}

# Supplies on the mesh, signals below it
foreach name {VDD VSS} {
    foreach layer {M8 M9} {
        if {![dict exists $layers $name $layer]} {
            fail "supply pin $name has no shape on $layer"
        }
    }
}
set signal_layers [dict create]
dict for {name used} $layers {
    if {$name in {VDD VSS}} continue
    foreach layer [dict keys $used] {
        if {$layer ni {M4 M5 M6 M7}} {
            fail "signal pin $name lies on $layer"
        }
        dict incr signal_layers $layer
    }
}

# Obstructions over the whole outline on M1 to M7
set blocked [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 &&
        [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        dict set blocked $layer 1
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $blocked $layer]} {
        fail "no obstruction over the outline on $layer"
    }
}
foreach layer {M8 M9} {
    if {[dict exists $blocked $layer]} {
        fail "$layer is obstructed, which hides the supply pins"
    }
}

puts [format "pins %s: %d in the LEF, %d in the Liberty, signal pins by layer %s" $label \
          [dict size $lef_pins] [dict size $lib_pins] $signal_layers]
if {[llength $failures]} {
    puts "READ-VIEWS FAIL: $label"
    exit 1
}

# ============================================================================
# Top: the block between ports that carry its budgets
# ============================================================================

# The top's clock ports drive the block's clock pins, and the four timed pins
# reach top ports of the same names, as a chip that times the block through
# its model with propagated clocks
set top $out_dir/top.v
set handle [open $top w]
puts $handle "module views_top (clk, pclk, hc_req_valid, fab_req_valid, apb_psel, apb_prdata);
  input         clk, pclk, hc_req_valid, apb_psel;
  output        fab_req_valid;
  output \[31:0\] apb_prdata;
  orillia_dbc u_block (.clk(clk), .pclk(pclk),
                       .hc_req_valid(hc_req_valid), .fab_req_valid(fab_req_valid),
                       .apb_psel(apb_psel), .apb_prdata(apb_prdata));
endmodule"
close $handle
read_verilog $top
link_design views_top

# ============================================================================
# Block figures
# ============================================================================

# The block's own slack at each port and the early and late arrival of the
# register that its budgets count from, from the routed layout at this
# corner and mode
set references [dict create]
set block_slack [dict create]
if {![file readable $::env(VIEWS_BLOCK)]} {
    puts "FAIL: no block figures in $::env(VIEWS_BLOCK)"
    puts "READ-VIEWS FAIL: $label"
    exit 1
}
set handle [open $::env(VIEWS_BLOCK) r]
foreach line [split [read $handle] \n] {
    switch -regexp -matchvar match -- $line {
        {^reference (\S+) (\S+) (\S+) } {
            dict set references [lindex $match 1] [lrange $match 2 3]
        }
        {^port (\S+) (\S+) (\S+)$} {
            dict set block_slack [lindex $match 1] [lrange $match 2 3]
        }
        {^$} {
        }
        default {
            fail "unread line in the block figures: $line"
        }
    }
}
close $handle

# ============================================================================
# Clocks, drivers, loads and budgets
# ============================================================================

# clk runs at 1000 ps in func unless a speed grade names its own period
set clk_period 1000
if {[info exists ::env(VIEWS_CLK_PERIOD)]} {
    set clk_period $::env(VIEWS_CLK_PERIOD)
}
set periods [dict create func [list clk $clk_period pclk 10000] shift {clk 10000 pclk 10000}]
foreach clock {clk pclk} {
    create_clock -name $clock -period [dict get $periods $mode $clock] [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The block's own derates, which the model's clock-to-output arcs leave to
# the chip
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# The specification's budgets, late and early, in ps, and its output loads
#   port            clock  direction  load  func       shift
set budgets {
    hc_req_valid    clk    in         -     {350 0}    {3000 0}
    fab_req_valid   clk    out        10    {500 0}    {3000 0}
    apb_psel        pclk   in         -     {5000 0}   {3000 0}
    apb_prdata[0]   pclk   out        6     {5000 0}   {3000 0}
}

# A budget counts from the late arrival of the block's reference register
# for setup and from its early arrival for hold, as in the block's SDC. The
# model hides that register, so its arrivals are added to the delays.
foreach {port clock direction load func shift} $budgets {
    if {![dict exists $references $clock]} {
        fail "the block figures give no reference arrival of $clock"
        continue
    }
    lassign [dict get $references $clock] reference_early reference_late
    lassign [expr {$mode eq "func" ? $func : $shift}] late early
    if {$direction eq "in"} {
        set_input_delay  -clock $clock -max [expr {$late + $reference_late}]   [get_ports $port]
        set_input_delay  -clock $clock -min [expr {$early + $reference_early}] [get_ports $port]
    } else {
        set_load $load [get_ports $port]
        set_output_delay -clock $clock -max [expr {$late - $reference_late}]   [get_ports $port]
        set_output_delay -clock $clock -min [expr {$early - $reference_early}] [get_ports $port]
    }
}

# ============================================================================
# Margins against the block's own slack
# ============================================================================

# Setup is compared at SS and hold at FF, within the tolerance that the
# integration notes derive in section 7
set tolerance 2.0
set compared [expr {$corner eq "SS" ? "setup" : "hold"}]

proc port_slack {port side} {
    set path [lindex [find_timing_paths -through [get_ports $port] -path_delay $side] 0]
    if {$path eq ""} {
        return {}
    }
    return [get_property $path slack]
}

set rows {}
foreach {port clock direction load func shift} $budgets {
    lassign [expr {$mode eq "func" ? $func : $shift}] late early
    set setup_margin [port_slack $port max]
    set hold_margin  [port_slack $port min]
    if {$setup_margin eq {} || $hold_margin eq {}} {
        fail "$port has no timed path in $label"
        continue
    }
    set verdict pass
    if {$setup_margin < 0 || $hold_margin < 0} {
        set verdict FAIL
        fail "$port misses its budget in $label"
    }

    if {![dict exists $block_slack $port]} {
        fail "the block figures give no slack of $port"
        continue
    }
    set margin [expr {$compared eq "setup" ? $setup_margin : $hold_margin}]
    set block  [lindex [dict get $block_slack $port] [expr {$compared eq "setup" ? 0 : 1}]]
    set difference [expr {round(($margin - $block) * 10) / 10.0}]
    if {abs($difference) > $tolerance} {
        set verdict FAIL
        fail [format "%s %s at %s: %+.1f ps through the model, %+.1f ps in the block, %+.1f ps apart, tolerance %.1f ps" \
                  $port $compared $label $margin $block $difference $tolerance]
    }
    lappend rows [format "%-4s %-6s %-14s %-4s %6d %9.1f %9.1f  %-5s %9.1f %+9.1f %6.1f  %s" \
                      [string tolower $corner] $mode $port $direction $late \
                      $setup_margin $hold_margin $compared $block $difference $tolerance $verdict]
}

set header [format "%-4s %-6s %-14s %-4s %6s %9s %9s  %-5s %9s %9s %6s  %s" Corner Mode Port Dir Budget \
                Setup Hold Check Block Apart Limit Verdict]
puts $header
foreach row $rows {
    puts $row
}
set handle [open $out_dir/ports.txt w]
puts $handle [join $rows \n]
close $handle

if {[llength $failures]} {
    puts "READ-VIEWS FAIL: $label"
    exit 1
}
puts "READ-VIEWS PASS: $label"
