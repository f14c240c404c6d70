# ----------------------------------------------------------------------------
# hold_edges.tcl : hold with the clock ports' driver and an ideal edge
# ----------------------------------------------------------------------------
# Usage: EDGE_DEF=FILE EDGE_SPEF=FILE EDGE_SDC=FILE EDGE_CORNER=SS|FF
#        EDGE_MODE=NAME EDGE_KIND=driver|ideal EDGE_PORTS=FILE EDGE_OUT=FILE
#        openroad -exit scripts/hold_edges.tcl
#
# A driver session writes the slew at every input to EDGE_PORTS, and the
# ideal session of the same corner and mode reads it back.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(EDGE_CORNER)
set mode     $::env(EDGE_MODE)
set kind     $::env(EDGE_KIND)
set failures 0

proc fail {message} {
    puts "HOLD FAIL: $message"
    incr ::failures
}

# A figure the timer could not give comes back as INF, -INF or text
proc number {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

if {$kind ni {driver ideal} || $corner ni {FF SS}} {
    fail "EDGE_KIND $kind and EDGE_CORNER $corner, where driver or ideal and FF or SS are timed"
    exit 1
}

# ============================================================================
# Constraints of the edge
# ============================================================================

# The ideal edge is the mode's own constraints with the clock ports left out
# of the driving cell, so that they keep a transition of 0
set sdc_file $::env(EDGE_SDC)
if {$kind eq "ideal"} {
    set handle [open $sdc_file]
    set lines [split [read $handle] "\n"]
    close $handle
    set changed 0
    set edited {}
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\s.*\[all_inputs\]\s*$} $line]} {
            set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
            incr changed
        }
        lappend edited $line
    }
    if {$changed != 1} {
        fail "$sdc_file has $changed driving cell lines on all inputs, where 1 was expected"
        exit 1
    }
    set sdc_file [file rootname [file rootname $::env(EDGE_OUT)]].sdc
    set handle [open $sdc_file w]
    puts $handle [join $edited "\n"]
    close $handle
}

# ============================================================================
# Design at the corner
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Standard cells first, since the first file sets ps and fF
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_def $::env(EDGE_DEF)
read_spef $::env(EDGE_SPEF)
set ::clock_tree_built 1

# Unlike the clock report, the shift mode keeps its case analysis on scan_en,
# since sign-off times hold with the constraints as they stand
read_sdc $sdc_file

# The timer passes no rising edge through a clock gate whose test enable is
# held at 1, which in shift leaves every register file without a clock. Those
# test enables alone are set to unknown, so that the timer keeps every arc
# of the gate and takes the worst of them, while scan_en stays at 1 at every
# flop. A gate whose functional enable is held stays as the constraints say.
set held_gates {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held_gates $pin
    }
}
if {[llength $held_gates]} {
    set_logic_dc $held_gates
}
puts "gates: [llength $held_gates] clock gates with the test enable held at 1, set to unknown"

# ============================================================================
# Input transitions
# ============================================================================

set clock_ports {clk pclk}
set slew_properties {slew_max_rise slew_max_fall slew_min_rise slew_min_fall}

proc port_slews {port} {
    return [lmap property $::slew_properties {get_property $port $property}]
}

proc largest_slew {name} {
    return [tcl::mathfunc::max {*}[port_slews [get_ports $name]]]
}

set inputs [all_inputs]
foreach name $clock_ports {
    if {[llength [get_ports -quiet $name]] != 1} {
        fail "no clock port $name"
        exit 1
    }
}

if {$kind eq "driver"} {
    set handle [open $::env(EDGE_PORTS) w]
    foreach port $inputs {
        puts $handle "[get_full_name $port] [port_slews $port]"
    }
    close $handle
    foreach name $clock_ports {
        set slews [port_slews [get_ports $name]]
        if {[tcl::mathfunc::min {*}$slews] <= 0.0} {
            fail "$corner $mode: transition at $name is $slews ps with the driving cell"
        }
    }
}

# Every other input must keep the slew that its driving cell gave it in the
# driver session, and the clock ports must have none
if {$kind eq "ideal"} {
    if {![file exists $::env(EDGE_PORTS)]} {
        fail "no input slews of the driver session in $::env(EDGE_PORTS)"
        exit 1
    }
    set driver_slews [dict create]
    set handle [open $::env(EDGE_PORTS)]
    foreach line [split [string trim [read $handle]] "\n"] {
        dict set driver_slews [lindex $line 0] [lrange $line 1 end]
    }
    close $handle

    set kept 0
    foreach port $inputs {
        set name [get_full_name $port]
        set slews [port_slews $port]
        if {![dict exists $driver_slews $name]} {
            fail "$corner $mode: input $name is not in the driver session"
            continue
        }
        if {$name in $clock_ports} {
            if {[tcl::mathfunc::max {*}[lmap slew $slews {expr {abs($slew)}}]] > 1e-6} {
                fail "$corner $mode: transition at $name is $slews ps, not 0"
            }
            continue
        }
        set differ 0
        foreach slew $slews driver [dict get $driver_slews $name] {
            if {![number $slew] || abs($slew - $driver) > 0.001} {
                set differ 1
            }
        }
        if {$differ} {
            fail "$corner $mode: transition at $name is $slews ps, [dict get $driver_slews $name] ps with its driver"
        } else {
            incr kept
        }
    }
    if {[llength $inputs] != [dict size $driver_slews]} {
        fail "$corner $mode: [llength $inputs] inputs, [dict size $driver_slews] in the driver session"
    }
    puts [format "edge: clk and pclk at transition %.1f and %.1f ps, %d other inputs as with their driver" \
              [largest_slew clk] [largest_slew pclk] $kept]
}

# ============================================================================
# Worst slack
# ============================================================================

# Worst path captured by one clock, or by any, at registers, ports and
# gates: hold with removal and gating checks, or setup with recovery
proc worst {check clock} {
    set delay [expr {$check eq "hold" ? "min" : "max"}]
    set capture [expr {$clock eq "" ? {} : [list -to [get_clocks $clock]]}]
    set ends [find_timing_paths -path_delay $delay {*}$capture -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return [list n/a "no path"]
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

set rows {}
proc rows {edge check} {
    set figures {}
    foreach clock $::clock_ports {
        lassign [worst $check $clock] slack endpoint
        if {![number $slack]} {
            fail "$::corner $::mode $edge: no $check slack at $clock ($slack, $endpoint)"
            set figure n/a
        } else {
            set figure [format %+.1f $slack]
            if {$check eq "hold" && $slack < 0.0} {
                fail "$::corner $::mode $edge: hold slack $figure ps at $endpoint"
            }
        }
        set row [format "%-6s %-6s %-10s %6.1f %6.1f  %-6s %-5s %8s  %s" $::corner $::mode $edge \
                     [largest_slew clk] [largest_slew pclk] $check $clock $figure $endpoint]
        puts "row: $row"
        lappend ::rows $row
        lappend figures $slack
    }

    # A path captured by neither clock would go unseen above
    set least 1e30
    foreach value $figures {
        if {[number $value]} {
            set least [expr {min($least, $value)}]
        }
    }
    lassign [worst $check ""] slack endpoint
    if {[number $slack] && $slack < $least - 0.001} {
        fail "$::corner $::mode $edge: $check slack [format %+.1f $slack] ps at $endpoint, captured by neither clock"
    }
}

# Hold at the fast corner, setup at the slow one
set edge  [expr {$kind eq "driver" ? "BUFx2" : "ideal"}]
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
report_checks -path_delay [expr {$check eq "hold" ? "min" : "max"}] -fields {slew cap} -digits 2
rows $edge $check

# ============================================================================
# Register files
# ============================================================================

# Every register-file clock pin must have an edge, and every input that is
# not tied off must be timed by the session's check
set clock_pins    0
set clocked       0
set timed         0
set tied          0
set untimed       {}
set macro_slack   1e30
set macro_pin     ""
set slack_of      [expr {$check eq "hold" ? "slack_min" : "slack_max"}]
foreach cell [get_cells -filter "ref_name =~ fakeregfile*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            incr clock_pins
            if {[number [get_property $pin arrival_max_rise]]} {
                incr clocked
            }
            continue
        }
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            incr tied
            continue
        }
        set slack [get_property $pin $slack_of]
        if {![number $slack]} {
            lappend untimed [get_full_name $pin]
            continue
        }
        incr timed
        if {$slack < $macro_slack} {
            set macro_slack $slack
            set macro_pin   [get_full_name $pin]
        }
    }
}
if {$clock_pins == 0} {
    fail "$corner $mode $edge: no register-file clock pin found"
}
if {$clocked < $clock_pins} {
    fail "$corner $mode $edge: [expr {$clock_pins - $clocked}] of $clock_pins register-file clock pins without a clock edge"
}
if {[llength $untimed]} {
    fail "$corner $mode $edge: [llength $untimed] register-file inputs without a $check check, [lindex $untimed 0] first"
}
set worst_text "none timed"
if {[number $macro_slack]} {
    set worst_text [format "worst %+.1f ps at %s" $macro_slack $macro_pin]
}
puts [format "register files: %s %s %s: %d of %d clock pins with an edge, %d inputs timed for %s (%d tied off), %s" \
          $corner $mode $edge $clocked $clock_pins $timed $check $tied $worst_text]

# ============================================================================
# Edges between the two ends
# ============================================================================

# Ramps at a fraction of the driver's transition at each clock port, rise,
# fall, early and late apart. The reference pins of the port budgets stay
# those chosen for the ideal edge.
#
# On the release 1.0 layout at FF the worst clk hold is +10.1 ps at every
# edge, on a register pair whose shared tree the pessimism removal cancels.
# The worst pclk hold is an input port timed from its reference register's
# early arrival, which gets no such removal, so it falls steadily as the edge
# slows: +20.0 ps ideal, +19.3 ps at the driver's ramp, +18.0 ps with the
# driver. No edge between the two ends was worse than both.
if {$kind eq "ideal" && $check eq "hold"} {
    foreach fraction {0.25 0.5 0.75 1.0} {
        foreach name $clock_ports {
            foreach property $slew_properties driver [dict get $driver_slews $name] {
                lassign [split $property _] - side edge_name
                set_input_transition -$edge_name -$side [expr {$fraction * $driver}] [get_ports $name]
            }
        }
        rows "ramp-$fraction" hold
    }
}

set handle [open $::env(EDGE_OUT) w]
puts $handle [join $rows "\n"]
close $handle

if {$failures} {
    puts "HOLD FAIL: $failures problem(s) at $corner, mode $mode, $edge edge"
    exit 1
}
puts "HOLD PASS: $corner, mode $mode, $edge edge"
