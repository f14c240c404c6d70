# ----------------------------------------------------------------------------
# read_views.tcl : block views read back and timed in a top
# ----------------------------------------------------------------------------
# Usage: VIEWS_LEF=FILE VIEWS_LIB=FILE VIEWS_CORNER=ss|ff VIEWS_MODE=func|shift
#        VIEWS_OUT=DIR openroad -exit -no_init scripts/read_views.tcl

package require json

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
# Top: a register on each side of a host-path and an APB port
# ============================================================================

# The west request valid enters from a register through the specification's
# input driver, and the east request valid leaves into a register; the APB
# select and read data bit 0 likewise
set top $out_dir/top.v
set handle [open $top w]
puts $handle "module views_top (clk, pclk, host_d, apb_d, host_q, apb_q);
  input  clk, pclk, host_d, apb_d;
  output host_q, apb_q;
  wire   host_launched, host_in, host_out, apb_launched, apb_in, apb_out;
  DFFHQNx1_ASAP7_75t_R host_launch  (.CLK(clk),  .D(host_d),   .QN(host_launched));
  BUFx2_ASAP7_75t_R    host_drive   (.A(host_launched), .Y(host_in));
  DFFHQNx1_ASAP7_75t_R host_capture (.CLK(clk),  .D(host_out), .QN(host_q));
  DFFHQNx1_ASAP7_75t_R apb_launch   (.CLK(pclk), .D(apb_d),    .QN(apb_launched));
  BUFx2_ASAP7_75t_R    apb_drive    (.A(apb_launched), .Y(apb_in));
  DFFHQNx1_ASAP7_75t_R apb_capture  (.CLK(pclk), .D(apb_out),  .QN(apb_q));
  orillia_dbc u_block (.clk(clk), .pclk(pclk),
                       .hc_req_valid(host_in), .fab_req_valid(host_out),
                       .apb_psel(apb_in), .apb_prdata({31'b0, apb_out}));
endmodule"
close $handle
read_verilog $top
link_design views_top

# ============================================================================
# Clocks and budgets
# ============================================================================

# Ideal clocks: the top's registers and the block's own are clocked at one
# edge, as the budgets count from the mean clock arrival at the registers
set periods [dict create func {clk 1000 pclk 10000} shift {clk 10000 pclk 10000}]
foreach clock {clk pclk} {
    create_clock -name $clock -period [dict get $periods $mode $clock] [get_ports $clock]
}
set setup_uncertainty 30
set hold_uncertainty  8
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# The specification's budgets, late and early, in ps, and its output loads.
# An input is measured at the input of its driver, an output at the pin with
# its load on the net.
#   port            clock  direction  outside        load  func       shift
set budgets {
    hc_req_valid    clk    in         host_drive/A   -     {350 0}    {3000 0}
    fab_req_valid   clk    out        host_out       10    {500 0}    {3000 0}
    apb_psel        pclk   in         apb_drive/A    -     {5000 0}   {3000 0}
    apb_prdata[0]   pclk   out        apb_out        6     {5000 0}   {3000 0}
}
foreach {port clock direction outside load func shift} $budgets {
    if {$direction eq "out"} {
        set_load $load [get_nets $outside]
    }
}

# ============================================================================
# Port timing
# ============================================================================

# One path through the block pin, as a dictionary of the JSON report
proc port_path {pin side} {
    set file $::out_dir/path.json
    report_checks -path_delay $side -through [get_pins $pin] -format json > $file
    set handle [open $file r]
    set report [json::json2dict [read $handle]]
    close $handle
    set paths [dict get $report checks]
    if {![llength $paths]} {
        return {}
    }
    return [lindex $paths 0]
}

proc pin_arrival {path pin} {
    foreach point [dict get $path source_path] {
        if {[dict get $point pin] eq $pin} {
            return [expr {[dict get $point arrival] * 1e12}]
        }
    }
    error "$pin is not on the path"
}

set rows {}
foreach {port clock direction outside load func shift} $budgets {
    lassign [expr {$mode eq "func" ? $func : $shift}] late early
    set period [dict get $periods $mode $clock]
    set pin u_block/$port
    set late_path  [port_path $pin max]
    set early_path [port_path $pin min]
    if {$late_path eq {} || $early_path eq {}} {
        fail "$port has no timed path in $label"
        continue
    }

    # Inputs: the outside gets the time up to the required time less the
    # driver's delay, as the block's own driving cell counts inside it.
    # Outputs: the outside gets what the block leaves of the period.
    if {$direction eq "in"} {
        set setup_time [expr {[dict get $late_path required_time] * 1e12 \
                              - [pin_arrival $late_path $pin] + [pin_arrival $late_path $outside]}]
        set hold_time  [expr {[dict get $early_path required_time] * 1e12 \
                              - [pin_arrival $early_path $pin] + [pin_arrival $early_path $outside]}]
        set setup_margin [expr {$setup_time - $late}]
        set hold_margin  [expr {$early - $hold_time}]
    } else {
        set setup_time [pin_arrival $late_path $pin]
        set hold_time  [pin_arrival $early_path $pin]
        set setup_margin [expr {$period - $setup_uncertainty - $setup_time - $late}]
        set hold_margin  [expr {$hold_time - $hold_uncertainty - $early}]
    }
    set verdict pass
    if {$setup_margin < 0 || $hold_margin < 0} {
        set verdict FAIL
        fail "$port misses its budget in $label"
    }
    lappend rows [format "%-4s %-6s %-14s %-4s %6d %9.1f %9.1f %9.1f %9.1f  %s" \
                      [string tolower $corner] $mode $port $direction $late \
                      $setup_time $setup_margin $hold_time $hold_margin $verdict]
}

puts [format "%-4s %-6s %-14s %-4s %6s %9s %9s %9s %9s  %s" Corner Mode Port Dir Budget \
          "Late" "Margin" "Early" "Margin" Verdict]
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
