# ----------------------------------------------------------------------------
# clock_report.tcl : clock skew, insertion delay and tree slew
# ----------------------------------------------------------------------------
# Usage: CLOCK_DEF=FILE CLOCK_SPEF=FILE CLOCK_SDC=FILE CLOCK_CORNER=SS|TT|FF
#        CLOCK_MODE=NAME CLOCK_OUT=FILE openroad -exit scripts/clock_report.tcl
#
# One corner and one mode a session. Each clock gets one row in CLOCK_OUT:
# sinks, the least, mean and largest late arrival at them, the setup and hold
# skew that the timer reports without uncertainty, the clock-tree pins, the
# largest slew among them and the least margin to a pin's limit. The arrival
# at each sink goes to a file beside it, named .sinks.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CLOCK_CORNER)
set mode     $::env(CLOCK_MODE)
set sdc_file $::env(CLOCK_SDC)
set clocks   {clk pclk}
set failures 0

proc fail {message} {
    puts "CLOCK FAIL: $message"
    incr ::failures
}

# A figure the timer could not give comes back as INF, -INF or text
proc number {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc figure {value} {
    return [expr {[number $value] ? [format %.1f $value] : "n/a"}]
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

# Standard cells first, since the first file sets ps and fF. The register
# files have one typical view, which the SDC derates.
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib
foreach library $libraries {
    read_liberty $library
}

read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file

# The timer passes no edge through a clock gate whose test enable is held at
# 1, which leaves every register-file clock without an arrival in shift
# mode. The gates are open while shifting, so the hold on scan_en is lifted
# for this report alone.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# ============================================================================
# Slew limits
# ============================================================================

# The Liberty limit of a cell is the least of its library's default and its
# pins' own max_transition, in ps
set cell_limits [dict create]
foreach library $libraries {
    set handle [open $library rb]
    set text [read $handle]
    close $handle
    if {[string match *.gz $library]} {
        set text [zlib gunzip $text]
    }
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        fail "no time unit in $library"
        continue
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set default 1e30
    regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> default
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $starts [expr {2 * $index}]] from
        lassign [lindex $starts [expr {2 * $index + 1}]] name_from name_to
        set to [expr {$index + 1 < $count ? [lindex $starts [expr {2 * $index + 2}] 0] : [string length $text]}]
        set limit $default
        foreach {match value} [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)} [string range $text $from $to]] {
            set limit [expr {min($limit, $value)}]
        }
        dict set cell_limits [string range $text $name_from $name_to] [expr {$limit * $scale}]
    }
}

# A clock-path limit set in the mode's SDC binds as well
set sdc_limit ""
set handle [open $sdc_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string first -clock_path $line] >= 0} {
        foreach word [lrange $line 1 end] {
            if {[string is double -strict $word]} {
                set sdc_limit [expr {$sdc_limit eq "" ? $word : min($sdc_limit, $word)}]
                break
            }
        }
    }
}
close $handle
if {$sdc_limit eq ""} {
    puts "slew limit: $sdc_file sets no clock-path slew limit, so the Liberty limit applies"
} else {
    puts "slew limit: $sdc_file limits clock-path slew to $sdc_limit ps, beside the Liberty limit"
}

# ============================================================================
# Clock trees
# ============================================================================

# Every pin from the clock port through buffers, inverters and clock gates,
# and the clock pins at its ends
proc clock_tree {port} {
    set tree  {}
    set sinks {}
    set nets  [get_nets $port]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set through [expr {[regexp {^(BUF|HB|INV|CKINV)} $master] ||
                               ([string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK")}]
            if {$through} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend tree $pin $output
                lappend nets [get_nets -of_objects $output]
            } else {
                lappend sinks $pin
            }
        }
    }
    return [list $tree $sinks]
}

# ============================================================================
# Skew as the timer reports it
# ============================================================================

# report_clock_skew -clocks fails in this version, so every clock is reported
# and the text is read clock by clock. The uncertainty is taken back out.
proc skews {check} {
    sta::redirect_string_begin
    report_clock_skew -$check
    set text [sta::redirect_string_end]
    puts $text
    set result [dict create]
    set clock ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            set uncertainty 0.0
        } elseif {[regexp {^\s*(-?[0-9.]+) clock uncertainty} $line -> value]} {
            set uncertainty $value
        } elseif {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> skew] && $clock ne ""} {
            dict set result $clock [expr {$skew - $uncertainty}]
        }
    }
    return $result
}

set setup_skews [skews setup]
set hold_skews  [skews hold]

# ============================================================================
# Rows
# ============================================================================

set rows {}
set sink_clocks [dict create]
set latencies [open [file rootname [file rootname $::env(CLOCK_OUT)]].sinks w]
foreach clock $clocks {
    lassign [clock_tree $clock] tree sinks
    foreach pin $sinks {
        dict set sink_clocks [get_full_name $pin] $clock
    }

    set arrivals {}
    set unread 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        puts $latencies "$clock [get_full_name $pin] [figure $arrival]"
        if {[number $arrival]} {
            lappend arrivals $arrival
        } else {
            incr unread
            if {$unread <= 3} {
                fail "$corner $mode: no arrival of $clock at [get_full_name $pin]"
            }
        }
    }
    if {$unread > 3} {
        fail "$corner $mode: [expr {$unread - 3}] more $clock sinks without an arrival"
    }
    if {[llength $arrivals] == 0} {
        fail "$corner $mode: no sink of $clock has an arrival"
        continue
    }
    set least   [tcl::mathfunc::min {*}$arrivals]
    set largest [tcl::mathfunc::max {*}$arrivals]
    set mean    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    set setup_skew n/a
    set hold_skew  n/a
    if {[dict exists $setup_skews $clock]} {
        set setup_skew [dict get $setup_skews $clock]
    } else {
        fail "$corner $mode: no setup skew reported for $clock"
    }
    if {[dict exists $hold_skews $clock]} {
        set hold_skew [dict get $hold_skews $clock]
    } else {
        fail "$corner $mode: no hold skew reported for $clock"
    }

    # Slew at every tree pin and clock pin, the largest and the one nearest
    # its limit
    set largest_slew 0.0
    set largest_pin  ""
    set margin       1e30
    set margin_pin   ""
    set over 0
    foreach pin [concat $tree $sinks] {
        set slew [get_property $pin slew_max]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![number $slew]} {
            fail "$corner $mode: no slew at [get_full_name $pin]"
            continue
        }
        if {![dict exists $cell_limits $master]} {
            fail "$corner $mode: no Liberty slew limit for $master"
            continue
        }
        set limit [dict get $cell_limits $master]
        if {$sdc_limit ne ""} {
            set limit [expr {min($limit, $sdc_limit)}]
        }
        if {$slew > $limit} {
            incr over
            if {$over <= 5} {
                fail [format "%s %s: slew %.1f ps at %s, over %.1f ps" $corner $mode $slew [get_full_name $pin] $limit]
            }
        }
        if {$slew > $largest_slew} {
            set largest_slew $slew
            set largest_pin  [get_full_name $pin]
        }
        if {$limit - $slew < $margin} {
            set margin     [expr {$limit - $slew}]
            set margin_pin [get_full_name $pin]
        }
    }
    if {$over > 5} {
        fail "$corner $mode: [expr {$over - 5}] more clock pins over their slew limit"
    }

    set row [format "%-6s %-6s %-5s %6d %8s %8s %8s %8s %8s %8s %6d %8s %8s %5d" \
                 $corner $mode $clock [llength $sinks] [figure $least] [figure $mean] [figure $largest] \
                 [figure [expr {$largest - $least}]] [figure $setup_skew] [figure $hold_skew] [llength $tree] \
                 [figure $largest_slew] [figure $margin] $over]
    puts "row: $row"
    puts "largest slew of $clock at $largest_pin, least margin at $margin_pin"
    lappend rows $row
}

close $latencies

# ============================================================================
# Flops
# ============================================================================

# Every flop is a sink of a clock, spare flops in use included. Only an
# unused spare flop may have its CLK on a tie cell instead.
set flop_sinks 0
set tied_spares 0
set unclocked 0
set spare_sinks [dict create]
foreach cell [concat [get_cells -quiet -filter "ref_name =~ SDF*" *] [get_cells -quiet -filter "ref_name =~ DFF*" *]] {
    set name  [get_full_name $cell]
    set pin   [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set spare [string match spare_* $name]
    if {[dict exists $sink_clocks [get_full_name $pin]]} {
        incr flop_sinks
        if {$spare} {
            dict incr spare_sinks [dict get $sink_clocks [get_full_name $pin]]
        }
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set tie 0
    if {$net ne ""} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
                set tie 1
            }
        }
    }
    if {$spare && $tie} {
        incr tied_spares
        continue
    }
    incr unclocked
    if {$unclocked <= 5} {
        fail "$corner $mode: flop $name has its CLK on [expr {$net eq "" ? "no net" : [get_full_name $net]}], which no clock reaches"
    }
}
if {$unclocked > 5} {
    fail "$corner $mode: [expr {$unclocked - 5}] more flops that no clock reaches"
}
set in_use [join [lmap clock $clocks {expr {[dict exists $spare_sinks $clock] ? "$clock [dict get $spare_sinks $clock]" : "$clock 0"}}] ", "]
puts "flops: $flop_sinks sinks of a clock, spare flops in use among them: $in_use; $tied_spares unused spare flops with CLK tied"

set handle [open $::env(CLOCK_OUT) w]
puts $handle [join $rows "\n"]
close $handle

if {$failures} {
    puts "CLOCK FAIL: $failures problem(s) at $corner, mode $mode"
    exit 1
}
puts "CLOCK PASS: $corner, mode $mode"
