# ----------------------------------------------------------------------------
# bus_lengths.tcl : longest unrepeated bus wire by driver and layer
# ----------------------------------------------------------------------------

# Longest unrepeated length, in um, of a net by the drive of the cell that
# drives it (the figure in the cell's name, xp33 being 0.33), on the control
# layer M4 and on the data layers M5 and M6: the length at which the far
# end's slew reaches 256 ps at SS, 80% of the kit's 320 ps limit (bus plan,
# section 5, from scripts/unrepeated_length.py). Each entry gives the least
# drive of its class.
set unrepeated_max {
    0.0  {M4 19  data 21}
    0.5  {M4 47  data 52}
    1.0  {M4 70  data 77}
    2.0  {M4 119 data 129}
    3.0  {M4 149 data 162}
    4.0  {M4 164 data 178}
    6.0  {M4 185 data 200}
}

# Plan of the 1.2 GHz grade when BUS_GRADE is 1g2. Between the columns and
# at the west pins the table above holds at 833 ps. At the east pins only
# 303 ps of the period stay inside the block, so a net there is held to the
# length whose delay fits what the register, the inverter and the port
# buffer leave (bus plan, section 7, from scripts/unrepeated_length.py).
set bus_grade [expr {[info exists ::env(BUS_GRADE)] ? $::env(BUS_GRADE) : ""}]
if {$bus_grade ni {"" 1g2}} {
    error "BUS_GRADE is empty or 1g2, not $bus_grade"
}
set unrepeated_east_max {
    0.0  {M4 16  data 17}
    0.5  {M4 30  data 33}
    1.0  {M4 41  data 45}
    2.0  {M4 73  data 80}
    3.0  {M4 92  data 100}
    4.0  {M4 112 data 121}
    6.0  {M4 127 data 138}
}

# Drive of a cell from its master's name (BUFx4f is 4, NAND2xp33 is 0.33)
proc bus_drive {master_name} {
    if {![regexp {x(p?)(\d+)(p(\d+))?f?_ASAP7} $master_name -> fraction whole - tenths]} {
        return ""
    }
    if {$fraction eq "p"} {
        return "0.$whole"
    }
    return [expr {$tenths eq "" ? double($whole) : double("$whole.$tenths")}]
}

# A net of an east pin segment names its place as east; the grade's table
# applies to it only when BUS_GRADE is 1g2
proc bus_unrepeated_limit {drive layer {place ""}} {
    global unrepeated_max unrepeated_east_max bus_grade
    set table [expr {$place eq "east" && $bus_grade eq "1g2" ? $unrepeated_east_max : $unrepeated_max}]
    set key [expr {$layer eq "M4" ? "M4" : "data"}]
    set limit 0.0
    foreach {least lengths} $table {
        if {$drive + 1e-6 >= $least} {
            set limit [dict get $lengths $key]
        }
    }
    return $limit
}

# Routed length of a net, in um, from its wire encoding
proc bus_wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total  0
    set point  ""
    set points [dict create]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_PATH} {
            set point ""
        } elseif {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set point [dict get $points [$decoder getJunctionValue]]
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set next [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            dict set points [$decoder getJunctionId] $next
            if {$point ne ""} {
                incr total [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
            }
            set point $next
        } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            dict set points [$decoder getJunctionId] $point
        }
    }
    return [ord::dbu_to_microns $total]
}
