# ----------------------------------------------------------------------------
# spoil_buses.tcl : a host-path register moved out of its column
# ----------------------------------------------------------------------------
# Usage: SPOIL_IN=GOOD.def SPOIL_OUT=BAD.def [SPOIL_KIND=move|weak|east] openroad -exit scripts/spoil_buses.tcl
#
# move (the default): the bus report must name the moved register as outside
# the centre column.
# weak: the inverter that drives the longest net behind the register
# u_req.merge_data[5], towards the east column, becomes an INVxp33, whose
# longest unrepeated length is 21 um; the bus report must name that net.
# east (with BUS_GRADE=1g2): on the east pins of the request data, the
# longest net that a weaker inverter or buffer still covers at 1.0 GHz but
# not in the 1.2 GHz grade gets that cell as its driver; the grade's bus
# report must name that net, and the release's must not.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(SPOIL_IN)

# One merge register taken 40 um west of the centre column, in its own row
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
    if {[string first {u_req.merge_data[5]$} [string map {\\ {}} [$inst getName]]] == 0} {
        set moved $inst
    }
}
if {$moved eq ""} {
    error "no register u_req.merge_data\[5\] in $::env(SPOIL_IN)"
}
set kind [expr {[info exists ::env(SPOIL_KIND)] ? $::env(SPOIL_KIND) : "move"}]
if {$kind eq "move"} {
    lassign [$moved getLocation] x y
    $moved setLocation [expr {$x - [ord::microns_to_dbu 40.0]}] $y
    puts "spoiled: [$moved getName] moved 40 um west"
} elseif {$kind eq "weak"} {
    # Follow the register's output through buffers and inverters, and take
    # the inverter whose net spans the most
    set net [[$moved findITerm QN] getNet]
    set chosen ""
    set widest 0
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set next [$out getNet]
                    set box [[$out getNet] getTermBBox]
                    set span [expr {[$box dx] + [$box dy]}]
                    if {[string match INV* [[$inst getMaster] getName]] && $span > $widest} {
                        set chosen $inst
                        set widest $span
                    }
                }
            }
            break
        }
        set net $next
    }
    set weak [[ord::get_db] findMaster INVxp33_ASAP7_75t_R]
    if {$chosen eq "" || $weak eq "NULL" || $widest < [ord::microns_to_dbu 30.0]} {
        error "no inverter with a net over 30 um behind [$moved getName]"
    }
    set net_name [[[$chosen findITerm Y] getNet] getName]
    $chosen swapMaster $weak
    puts [format "spoiled: %s drives %s, %.1f um across, as an INVxp33" [$chosen getName] $net_name \
              [ord::dbu_to_microns $widest]]
} elseif {$kind eq "east"} {
    source [file join [file dirname [file normalize [info script]]] .. flow bus_lengths.tcl]
    if {$bus_grade ne "1g2"} {
        error "SPOIL_KIND east needs BUS_GRADE=1g2"
    }

    # Inverters and buffers behind each request data register of the east
    # column, up to the output pin. In release 1.1 the inverter stands
    # beside the port buffer, whose pin net is the long one.
    set weaker {
        INV {INVx1_ASAP7_75t_R INVxp67_ASAP7_75t_R INVxp33_ASAP7_75t_R}
        BUF {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
    }
    set chosen ""
    set chosen_length 0.0
    foreach inst [$block getInsts] {
        if {![regexp {^u_req\.fab_req_data\[\d+\]\$} [string map {\\ {}} [$inst getName]]]} continue
        set net [[$inst findITerm QN] getNet]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} continue
                set next [[$cell findITerm Y] getNet]
                if {$next eq "NULL"} break
                set length [bus_wire_length $next]
                set drive [bus_drive [[$cell getMaster] getName]]
                set family [expr {[string match INV* [[$cell getMaster] getName]] ? "INV" : "BUF"}]
                foreach name [dict get $weaker $family] {
                    set weak_drive [bus_drive $name]
                    if {$weak_drive >= $drive || $length <= [bus_unrepeated_limit $weak_drive data east] ||
                        $length > [bus_unrepeated_limit $weak_drive data]} continue
                    if {$length > $chosen_length} {
                        set chosen [list $cell $name $next]
                        set chosen_length $length
                    }
                    break
                }
                break
            }
            set net $next
        }
    }
    if {$chosen eq ""} {
        error "no net on the east pins of the request data between the two lengths of a weaker driver"
    }
    lassign $chosen cell name net
    set drive [bus_drive $name]
    $cell swapMaster [[ord::get_db] findMaster $name]
    puts [format "spoiled: %s drives %s, %.1f um routed, as an %s (%d um in the grade, %d um at 1.0 GHz)" \
              [$cell getName] [$net getName] $chosen_length [lindex [split $name _] 0] \
              [bus_unrepeated_limit $drive data east] [bus_unrepeated_limit $drive data]]
} else {
    error "SPOIL_KIND is move, weak or east, not $kind"
}

write_def $::env(SPOIL_OUT)
