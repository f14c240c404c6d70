# ----------------------------------------------------------------------------
# spoil_buses.tcl : a host-path register moved out of its column
# ----------------------------------------------------------------------------
# Usage: SPOIL_IN=GOOD.def SPOIL_OUT=BAD.def [SPOIL_KIND=move|weak] openroad -exit scripts/spoil_buses.tcl
#
# move (the default): the bus report must name the moved register as outside
# the centre column.
# weak: the inverter that drives the longest net behind the register
# u_req.merge_data[5], towards the east column, becomes an INVxp33, whose
# longest unrepeated length is 21 um; the bus report must name that net.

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
} else {
    error "SPOIL_KIND is move or weak, not $kind"
}

write_def $::env(SPOIL_OUT)
