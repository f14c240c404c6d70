# ----------------------------------------------------------------------------
# bus_report.tcl : routed host-path buses against the bus plan
# ----------------------------------------------------------------------------
# Usage: BUS_DEF=FILE BUS_SPEF=FILE BUS_SDC=FILE [BUS_GRADE=1g2] openroad -exit scripts/bus_report.tcl

set platform $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Plan
# ============================================================================

# Each bit is followed from pin or register to register or pin. A path from
# cell to cell may run a quarter over its planned length: the distance
# between the column centres, or at the pins the column's width plus the
# band's height, since a channel's pins and its registers both spread over
# the band.
set column_width    12.0
set length_margin   1.25

# Between the columns at least half of a segment's wire lies on the bus's
# layer. At the pins, where the rise to the register's height runs on M5,
# three quarters lie on the bus's layer and M5 together; the rest is the
# climb from the cell pins.
set layer_share_min 0.5
set turn_layer      M5
set pin_share_min   0.75

# Repeaters are buffers and inverters out in the wire, outside both end
# columns; port and hold buffers (named input, output and hold by the flow)
# are counted apart. An input pin passes its port buffer and up to five hold
# buffers, an output pin the inverter behind the register's QN and its port
# buffer. Between the columns repair sets their count, and every net of a
# bit, from its driver to its loads, is held to the longest unrepeated length
# below.
set pin_holds_max   5

# Each net of a bit is held to the longest unrepeated length of its driver,
# from the table that the flow's ECO stage also sizes drivers by. An input
# pin's own net counts as driven by a BUFx2, the specification's port driver.
source [file join [file dirname [file normalize [info script]]] .. flow bus_lengths.tcl]
set port_driver_drive 2.0

# In the 1.2 GHz grade (BUS_GRADE=1g2) only 303 ps stay inside the block at
# the east pins, so their nets take the grade's lengths and an east input
# passes at most four hold buffers. The worst path into a segment's end can
# come from elsewhere (rst_n reaches every column register), so each bit's
# own path from its start to its end is timed too.
set east_holds_max  4
set column_windows {
    west   {0.0   12.0}
    centre {-12.5 12.5}
    east   {-12.0 0.0}
}

# Each bus: name, planned layer, and for each bit the chain of its stages,
# pins as port:NAME, registers as COLUMN:NAME (a name ending in * takes any
# bit of that register)
proc chain {stages width} {
    set chains {}
    for {set index 0} {$index < max(1, $width)} {incr index} {
        set chain {}
        foreach stage $stages {
            lassign [split $stage :] kind name
            set suffix [expr {$width == 0 || [string index $name end] eq "*" ? "" : "\[$index\]"}]
            lappend chain "$kind:$name$suffix"
        }
        lappend chains $chain
    }
    return $chains
}

set buses {}

set request_data [chain {port:hc_req_data west:u_req.west_data centre:u_req.merge_data east:u_req.fab_req_data
                         port:fab_req_data} 128]
lappend buses "Request data" M6 $request_data

set request_control {}
foreach {field width} {valid 0 write 0 addr 64 len 8 tag 8} {
    lappend request_control {*}[chain [list port:hc_req_$field west:u_req.west_$field centre:u_req.merge_$field \
                                           east:u_req.fab_req_$field port:fab_req_$field] $width]
}
lappend buses "Request control" M4 $request_control

set completion_data [chain {port:fab_cpl_data east:u_cpl.east_data centre:u_cpl.dbg_cpl_data west:u_cpl.hc_cpl_data
                            port:hc_cpl_data} 128]
lappend buses "Completion data" M6 $completion_data

set completion_control [chain {port:fab_cpl_valid east:u_cpl.east_host_valid centre:u_cpl.divert_host_valid
                               west:u_cpl.hc_cpl_valid port:hc_cpl_valid} 0]
lappend completion_control {*}[chain {port:fab_cpl_tag east:u_cpl.east_tag centre:u_cpl.divert_tag
                                      west:u_cpl.hc_cpl_tag port:hc_cpl_tag} 8]
lappend completion_control {*}[chain {port:fab_cpl_last east:u_cpl.east_last centre:u_cpl.dbg_cpl_last
                                      west:u_cpl.hc_cpl_last port:hc_cpl_last} 0]
lappend completion_control {*}[chain {port:fab_cpl_status east:u_cpl.east_status centre:u_cpl.dbg_cpl_status
                                      west:u_cpl.hc_cpl_status port:hc_cpl_status} 2]
lappend buses "Completion control" M4 $completion_control

lappend buses "Host request credit" M4 [chain {port:fab_req_credit east:u_req.credit_east centre:u_req.credit_centre
                                               west:u_req.hc_req_credit port:hc_req_credit} 0]
lappend buses "Host completion credit" M4 [chain {port:hc_cpl_credit west:u_cpl.credit_west
                                                  centre:u_cpl.credit_centre east:u_cpl.fab_cpl_credit
                                                  port:fab_cpl_credit} 0]
lappend buses "Debug request credit" M4 [chain {port:fab_req_dbg_credit east:u_req.debug_credit_in
                                                centre:u_req.debug_credits*} 0]
lappend buses "Debug completion credit" M4 [chain {east:u_cpl.fab_cpl_dbg_credit port:fab_cpl_dbg_credit} 0]

# ============================================================================
# Design
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Setup timing at SS in the functional mode, with extracted parasitics
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_def $::env(BUS_DEF)
read_spef $::env(BUS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUS_SDC)

set block [ord::get_db_block]
set failures 0

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc depart {message} {
    puts "DEPART: $message"
    incr ::failures
}

# Registers by name, without the escapes and the suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    regexp {^([^$]+)} $name -> name
    dict set registers $name $inst
}

# Columns and the host band between the macro rows
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_urx [um [$core xMax]]
set band_low  [um [$core yMin]]
set band_high [um [$core yMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[um [$box yMin]] < ([um [$core yMin]] + [um [$core yMax]]) / 2.0} {
        set band_low [expr {max($band_low, [um [$box yMax]])}]
    } else {
        set band_high [expr {min($band_high, [um [$box yMin]])}]
    }
}
set anchors [dict create west $core_llx centre [expr {($core_llx + $core_urx) / 2.0}] east $core_urx]
set column_centres [dict create]
foreach {column window} $column_windows {
    lassign $window low high
    dict set column_centres $column [expr {[dict get $anchors $column] + ($low + $high) / 2.0}]
}
puts [format "core %.2f to %.2f um, host band %.2f to %.2f um" $core_llx $core_urx $band_low $band_high]
if {$bus_grade eq "1g2"} {
    puts "plan of the 1.2 GHz grade: east pin lengths and hold buffers, own path slack"
}

# ============================================================================
# Wires
# ============================================================================

# Routed length of a net on each layer, in um, from its wire encoding
proc layer_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer  ""
    set point  ""
    set points [dict create]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_PATH} {
            set layer [[$decoder getLayer] getName]
            set point ""
        } elseif {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set point [dict get $points [$decoder getJunctionValue]]
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set next [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            dict set points [$decoder getJunctionId] $next
            if {$point ne ""} {
                set length [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
                set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
                dict set lengths $layer [expr {$before + [um $length]}]
            }
            set point $next
        } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [[$decoder getVia] getTechVia] : [$decoder getTechVia]}]
            if {$via ne "NULL" && $layer ne ""} {
                set bottom [[$via getBottomLayer] getName]
                set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
            }
            dict set points [$decoder getJunctionId] $point
        }
    }
    return $lengths
}

# ============================================================================
# Paths
# ============================================================================

proc is_storage {master} {
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master getName]]}]
}

proc buffer_kind {inst} {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        return logic
    }
    if {[regexp {^(input|output)\d+$} [$inst getName]]} {
        return port
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
        return hold
    }
    return repeater
}

# Shortest chain of cells from a register's output or an input pin to a
# register's D pin or an output pin, with the nets on it
proc find_path {from to} {
    global block registers
    lassign [split $from :] from_kind from_name
    lassign [split $to :] to_kind to_name

    set starts {}
    if {$from_kind eq "port"} {
        set bterm [$block findBTerm $from_name]
        if {$bterm eq "NULL"} {
            return [list error "no port $from_name"]
        }
        lappend starts [$bterm getNet]
    } else {
        if {![dict exists $registers $from_name]} {
            return [list error "no register $from_name"]
        }
        foreach iterm [[dict get $registers $from_name] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend starts [$iterm getNet]
            }
        }
    }

    set targets [dict create]
    if {$to_kind ne "port"} {
        if {[string index $to_name end] eq "*"} {
            set prefix [string range $to_name 0 end-1]
            dict for {name inst} $registers {
                if {[string first "$prefix\[" $name] == 0 || $name eq $prefix} {
                    dict set targets [$inst getName] 1
                }
            }
        } elseif {[dict exists $registers $to_name]} {
            dict set targets [[dict get $registers $to_name] getName] 1
        }
        if {[dict size $targets] == 0} {
            return [list error "no register $to_name"]
        }
    }

    set parents [dict create]
    set queue {}
    foreach net $starts {
        dict set parents [$net getName] {}
        lappend queue [list $net 0]
    }
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        set end ""
        if {$to_kind eq "port"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $to_name} {
                    set end $net
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {$end ne "" || ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$to_kind ne "port" && [dict exists $targets [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
                set end $net
                set target $inst
                continue
            }
            if {[is_storage [$inst getMaster]] || $depth >= 24} continue
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                set next [$out getNet]
                if {[dict exists $parents [$next getName]]} continue
                dict set parents [$next getName] [list $net $inst]
                lappend queue [list $next [expr {$depth + 1}]]
            }
        }
        if {$end ne ""} {
            set cells {}
            set nets [list $end]
            set step [dict get $parents [$end getName]]
            while {[llength $step]} {
                lassign $step previous inst
                set cells [linsert $cells 0 $inst]
                set nets  [linsert $nets 0 $previous]
                set step  [dict get $parents [$previous getName]]
            }
            set sink [expr {$to_kind eq "port" ? "" : $target}]
            return [list found $cells $nets $sink]
        }
    }
    return [list error "no path from $from_name to $to_name"]
}

# Worst setup slack of every path that ends at a register's D pin or at an
# output pin, in ps
proc end_slack {node inst} {
    lassign [split $node :] kind name
    if {$kind eq "port"} {
        set object [get_ports $name]
    } else {
        set cell [get_cells -quiet [$inst getName]]
        if {$cell eq ""} {
            set cell [get_cells -quiet [string map {\\ {}} [$inst getName]]]
        }
        set object [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    }
    if {[llength $object] != 1} {
        return n/a
    }
    return [get_property $object slack_max]
}

# Timing object of a segment's start or end: a port, a register's clock
# pins or its D pin
proc timing_node {node inst pin} {
    lassign [split $node :] kind name
    if {$kind eq "port"} {
        return [get_ports $name]
    }
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} {
        set cell [get_cells -quiet [string map {\\ {}} [$inst getName]]]
    }
    if {$cell eq ""} {
        return ""
    }
    return [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin"]
}

# Worst setup slack of the bit's own paths, from its start to its end, in ps.
# A search from a register's clock pin also meets the clk to pclk crossings,
# which the SDC bounds by set_max_delay, and warns once for each about the
# two periods.
if {$bus_grade eq "1g2"} {
    suppress_message STA 1010
}
proc own_slack {from to source sink} {
    set start [timing_node $from $source CLK]
    set end   [timing_node $to $sink D]
    if {[llength $start] != 1 || [llength $end] != 1} {
        return n/a
    }
    set paths [find_timing_paths -from $start -to $end -path_delay max]
    if {[llength $paths] == 0} {
        return n/a
    }
    return [get_property [lindex $paths 0] slack]
}

# Start of the worst setup path into a segment's end
proc end_start {node inst} {
    set end [timing_node $node $inst D]
    if {[llength $end] != 1} {
        return "?"
    }
    set paths [find_timing_paths -to $end -path_delay max]
    if {[llength $paths] == 0} {
        return "?"
    }
    return [string map {\\ {}} [get_property [get_property [lindex $paths 0] startpoint] full_name]]
}

proc point_of {node inst} {
    global block
    lassign [split $node :] kind name
    if {$kind eq "port"} {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    } else {
        set box [$inst getBBox]
    }
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc range {values {form %.1f}} {
    set low  [format $form [tcl::mathfunc::min {*}$values]]
    set high [format $form [tcl::mathfunc::max {*}$values]]
    return [expr {$low eq $high ? $low : "$low-$high"}]
}

proc in_column_window {column inst} {
    global anchors column_windows
    if {![dict exists $column_windows $column]} {
        return 0
    }
    lassign [dict get $column_windows $column] low high
    set anchor [dict get $anchors $column]
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    return [expr {$x >= $anchor + $low && $x <= $anchor + $high}]
}

proc in_column {column inst} {
    global anchors column_windows band_low band_high
    lassign [dict get $column_windows $column] low high
    set anchor [dict get $anchors $column]
    set box [$inst getBBox]
    return [expr {[um [$box xMin]] >= $anchor + $low - 0.001 && [um [$box xMax]] <= $anchor + $high + 0.001 &&
                  [um [$box yMin]] >= $band_low - 0.001 && [um [$box yMax]] <= $band_high + 0.001}]
}

# ============================================================================
# Segments
# ============================================================================

puts ""
if {$bus_grade eq "1g2"} {
    puts [format "%-24s %-12s %4s %7s %12s %12s %7s %12s %-22s %7s %9s %11s %5s %7s %7s %s" Bus Segment Bits Outside \
              "Distance" "Path" Plan "Wire" "Layers" "On plan" Repeaters "Unrepeated" Hold Slack Own Verdict]
} else {
    puts [format "%-24s %-12s %4s %7s %12s %12s %7s %12s %-22s %7s %9s %11s %5s %7s %s" Bus Segment Bits Outside "Distance" \
              "Path" Plan "Wire" "Layers" "On plan" Repeaters "Unrepeated" Hold Slack Verdict]
}

set wire_cache [dict create]
foreach {bus layer chains} $buses {
    set segment_count [expr {[llength [lindex $chains 0]] - 1}]
    for {set segment 0} {$segment < $segment_count} {incr segment} {
        set from_node [lindex [lindex $chains 0] $segment]
        set to_node   [lindex [lindex $chains 0] [expr {$segment + 1}]]
        set from_kind [lindex [split $from_node :] 0]
        set to_kind   [lindex [split $to_node :] 0]
        set label [expr {$from_kind eq "port" ? "pins" : $from_kind}]-[expr {$to_kind eq "port" ? "pins" : $to_kind}]

        # Planned length
        set at_pins [expr {$from_kind eq "port" || $to_kind eq "port"}]
        set place [expr {$bus_grade eq "1g2" && $at_pins && "east" in [list $from_kind $to_kind] ? "east" : ""}]
        set holds_max [expr {$place eq "east" ? $east_holds_max : $pin_holds_max}]
        if {$at_pins} {
            set planned [expr {$column_width + $band_high - $band_low}]
        } else {
            set planned [expr {abs([dict get $column_centres $to_kind] - [dict get $column_centres $from_kind])}]
        }

        set problems {}
        set outside 0
        set untraced 0
        set distances {}
        set paths {}
        set wires {}
        set repeater_counts {}
        set hold_counts {}
        set slacks {}
        set own_slacks {}
        set slack_start ""
        set off_repeaters 0
        set many_holds 0
        set long 0
        set unrepeated {}
        set over_unrepeated 0
        set unrepeated_examples {}
        set layer_totals [dict create]
        foreach chain $chains {
            set from [lindex $chain $segment]
            set to   [lindex $chain [expr {$segment + 1}]]
            set result [find_path $from $to]
            if {[lindex $result 0] ne "found"} {
                incr untraced
                if {$untraced <= 3} {
                    lappend problems [lindex $result 1]
                }
                continue
            }
            lassign $result -> cells nets sink
            set source [expr {$from_kind eq "port" ? "" : [dict get $registers [lindex [split $from :] 1]]}]

            # Setup slack at the end of the segment
            set slack [end_slack $to $sink]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                lappend problems "no setup slack at $to"
            } else {
                if {$bus_grade eq "1g2" && $slack < 0.0 &&
                    ([llength $slacks] == 0 || $slack < [tcl::mathfunc::min {*}$slacks])} {
                    set slack_start [end_start $to $sink]
                }
                lappend slacks $slack
            }
            if {$bus_grade eq "1g2"} {
                set own [own_slack $from $to $source $sink]
                if {![string is double -strict $own] || abs($own) > 1e20} {
                    lappend problems "no setup path from $from to $to"
                } else {
                    lappend own_slacks $own
                }
            }

            # Register columns
            foreach {kind inst node} [list $from_kind $source $from $to_kind $sink $to] {
                if {$kind ne "port" && ![in_column $kind $inst]} {
                    incr outside
                    if {$outside <= 3} {
                        lappend problems "[lindex [split $node :] 1] lies outside the $kind column"
                    }
                }
            }

            # Distance between the ends, length from cell to cell, routed wire
            set points [list [point_of $from $source]]
            foreach inst $cells {
                lappend points [point_of cell: $inst]
            }
            lappend points [point_of $to $sink]
            lassign [lindex $points 0] x0 y0
            lassign [lindex $points end] x1 y1
            lappend distances [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set path 0.0
            foreach here [lrange $points 0 end-1] there [lrange $points 1 end] {
                set path [expr {$path + abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
            }
            lappend paths $path
            if {$path > $length_margin * $planned} {
                incr long
            }
            set wire 0.0
            foreach net $nets {
                set name [$net getName]
                if {![dict exists $wire_cache $name]} {
                    dict set wire_cache $name [layer_lengths $net]
                }
                dict for {net_layer length} [dict get $wire_cache $name] {
                    set wire [expr {$wire + $length}]
                    set before [expr {[dict exists $layer_totals $net_layer] ? [dict get $layer_totals $net_layer] : 0.0}]
                    dict set layer_totals $net_layer [expr {$before + $length}]
                }
            }
            lappend wires $wire

            # Each net of the bit against the longest unrepeated length of
            # the cell that drives it
            set bit_longest 0.0
            set bit_over ""
            foreach net $nets driver [concat [list $source] $cells] {
                set length 0.0
                dict for {net_layer net_length} [dict get $wire_cache [$net getName]] {
                    set length [expr {$length + $net_length}]
                }
                set drive [expr {$driver eq "" ? $port_driver_drive : [bus_drive [[$driver getMaster] getName]]}]
                set driver_name [expr {$driver eq "" ? "the input pin" : [[$driver getMaster] getName]}]
                if {$drive eq ""} {
                    lappend problems "no drive figure in the name of $driver_name"
                    continue
                }
                set limit [bus_unrepeated_limit $drive $layer $place]
                set bit_longest [expr {max($bit_longest, $length)}]
                if {$length > $limit && $bit_over eq ""} {
                    set bit_over [format "%s: %.1f um from %s, over %d um" [$net getName] $length $driver_name $limit]
                }
            }
            lappend unrepeated $bit_longest
            if {$bit_over ne ""} {
                incr over_unrepeated
                if {$over_unrepeated <= 3} {
                    lappend unrepeated_examples $bit_over
                }
            }

            # Repeaters out in the wire, and hold buffers
            set repeaters 0
            set inverters 0
            set holds 0
            foreach inst $cells {
                switch [buffer_kind $inst] {
                    repeater {
                        if {![in_column_window $from_kind $inst] && ![in_column_window $to_kind $inst]} {
                            incr repeaters
                            if {[string match *INV* [[$inst getMaster] getName]]} {
                                incr inverters
                            }
                        }
                    }
                    hold {
                        incr holds
                    }
                }
            }
            lappend repeater_counts $repeaters
            lappend hold_counts $holds
            if {$from_kind eq "port" && $repeaters > 0} {
                incr off_repeaters
            }
            if {$to_kind eq "port" && $repeaters - min($inverters, 1) > 0} {
                incr off_repeaters
            }
            if {$from_kind eq "port" && $holds > $holds_max} {
                incr many_holds
            }
        }

        # Verdict of the segment
        set found [llength $wires]
        set total 0.0
        dict for {net_layer length} $layer_totals {
            set total [expr {$total + $length}]
        }
        set share [expr {$total > 0 && [dict exists $layer_totals $layer] ? [dict get $layer_totals $layer] / $total : 0.0}]
        set layer_text {}
        foreach {net_layer length} [lsort -stride 2 -index 1 -real -decreasing $layer_totals] {
            if {[llength $layer_text] == 3} break
            lappend layer_text [format "%s %.0f%%" $net_layer [expr {100.0 * $length / $total}]]
        }
        if {$untraced > 3} {
            lappend problems "[expr {$untraced - 3}] more bits not traced"
        }
        if {$outside > 3} {
            lappend problems "[expr {$outside - 3}] more registers outside their columns"
        }
        if {$long} {
            lappend problems [format "%d of %d bits run over %.1f um from cell to cell" $long $found \
                                  [expr {$length_margin * $planned}]]
        }
        set turns [expr {$total > 0 && [dict exists $layer_totals $turn_layer] ? [dict get $layer_totals $turn_layer] / $total : 0.0}]
        if {$found && !$at_pins && $share < $layer_share_min} {
            lappend problems [format "%.1f%% of the wire on %s" [expr {100.0 * $share}] $layer]
        }
        if {$found && $at_pins && $share + $turns < $pin_share_min} {
            lappend problems [format "%.1f%% of the wire on %s and %s" [expr {100.0 * ($share + $turns)}] $layer $turn_layer]
        }
        if {$over_unrepeated} {
            lappend problems "$over_unrepeated of $found bits have a net over the longest unrepeated length\
                              ([join $unrepeated_examples {; }])"
        }
        if {$off_repeaters} {
            lappend problems "$off_repeaters of $found bits have a repeater at the pins"
        }
        if {$many_holds} {
            lappend problems "$many_holds of $found bits have over $holds_max hold buffers"
        }
        if {[llength $slacks] && [tcl::mathfunc::min {*}$slacks] < 0.0} {
            if {$bus_grade eq "1g2"} {
                lappend problems [format "setup slack at the end down to %.1f ps at SS, on a path from %s" \
                                      [tcl::mathfunc::min {*}$slacks] $slack_start]
            } else {
                lappend problems [format "setup slack down to %.1f ps at SS" [tcl::mathfunc::min {*}$slacks]]
            }
        }
        if {[llength $own_slacks] && [tcl::mathfunc::min {*}$own_slacks] < 0.0} {
            lappend problems [format "setup slack of the bits' own paths down to %.1f ps at SS" \
                                  [tcl::mathfunc::min {*}$own_slacks]]
        }
        if {$found == 0} {
            lappend problems "no bit traced"
        }

        set verdict [expr {[llength $problems] ? "DEPARTS" : "as planned"}]
        if {$found} {
            set worst_slack [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "n/a"}]
            if {$bus_grade eq "1g2"} {
                set worst_own [expr {[llength $own_slacks] ? [format %.1f [tcl::mathfunc::min {*}$own_slacks]] : "n/a"}]
                puts [format "%-24s %-12s %4d %7d %12s %12s %7.1f %12s %-22s %6.0f%% %9s %11s %5s %7s %7s %s" $bus $label \
                          $found $outside [range $distances] [range $paths] $planned [range $wires] \
                          [join $layer_text ", "] [expr {100.0 * $share}] [range $repeater_counts %d] \
                          [range $unrepeated %.0f] [range $hold_counts %d] $worst_slack $worst_own $verdict]
            } else {
                puts [format "%-24s %-12s %4d %7d %12s %12s %7.1f %12s %-22s %6.0f%% %9s %11s %5s %7s %s" $bus $label $found \
                          $outside [range $distances] [range $paths] $planned [range $wires] [join $layer_text ", "] \
                          [expr {100.0 * $share}] [range $repeater_counts %d] [range $unrepeated %.0f] \
                          [range $hold_counts %d] $worst_slack $verdict]
            }
        } else {
            puts [format "%-24s %-12s %4d %s" $bus $label 0 $verdict]
        }
        foreach problem $problems {
            depart "$bus, $label: $problem"
        }
    }
}

puts ""
set plan_name [expr {$bus_grade eq "1g2" ? "the 1.2 GHz grade's bus plan" : "the bus plan"}]
if {$failures} {
    puts "BUS FAIL: $failures departure(s) from $plan_name in $::env(BUS_DEF)"
    exit 1
}
puts "BUS PASS: every host-path segment as planned in $::env(BUS_DEF)"
