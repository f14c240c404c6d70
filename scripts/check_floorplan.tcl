# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
# Usage: CHECK_DEF=FILE CHECK_STAGE=floorplan|place openroad -exit scripts/check_floorplan.tcl

set def_file $::env(CHECK_DEF)
set stage    $::env(CHECK_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Targets
# ============================================================================

set utilization_start  53.0
set utilization_window {52.5 53.5}
set utilization_placed {52.0 60.0}
set edge_distance      14.0
set band_height        30.0
set halo               {1.08 0.27}
set scan_en_fanout     32
set spare_prefix       spare_
set clk_chains         7
set pclk_chains        1
set chain_spread       0.10
set top_signal_layer   M7
set columns {
    west   {0.0   12.0}  {u_req.west_ u_req.hc_req_credit u_cpl.hc_cpl_ u_cpl.credit_west}
    centre {-12.5 12.5}  {u_req.merge_ u_req.debug_credits u_req.debug_history u_req.insert_allowed
                          u_req.credit_centre u_cpl.divert_ u_cpl.dbg_cpl_ u_cpl.credit_centre}
    east   {-12.0 0.0}   {u_req.fab_req_ u_req.credit_east u_req.debug_credit_in u_cpl.east_
                          u_cpl.fab_cpl_credit u_cpl.fab_cpl_dbg_credit}
}
set flow_scripts       [glob [file join [file dirname [info script]] .. flow *.tcl]]

# ============================================================================
# Design
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def_file

# The cells' functions, so that chains and trees are followed through every
# buffer and inverter, whatever repair chose
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_llx core_lly core_urx core_ury

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_WELLTAP" && [$master getType] ne "CORE_SPACER"} {
        lappend cells $inst
    }
}

# ============================================================================
# Utilization
# ============================================================================

# Standard cells, flops counted at their scan twin before the swap, and
# macros over the core
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
        set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area   [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set window [expr {$stage eq "floorplan" ? $utilization_window : $utilization_placed}]
puts [format "utilization: %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
          $utilization $cell_area $macro_area $core_area]
if {$utilization < [lindex $window 0] || $utilization > [lindex $window 1]} {
    fail [format "utilization %.2f%% outside %s" $utilization $window]
}

# ============================================================================
# Outline
# ============================================================================

set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
if {abs($die_width - 2.0 * $die_height) > 0.01} {
    fail [format "outline %.2f x %.2f um is not 2:1 with the long side east-west" $die_width $die_height]
}

# ============================================================================
# Macros
# ============================================================================

set north {}
set south {}
set band_low  $core_lly
set band_high $core_ury
foreach inst $macros {
    set name  [$inst getName]
    set box   [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] llx lly urx ury
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed"
    }

    # Upright, pins facing the channel of its own side
    if {![regexp {^(u_rxbuf|u_txbuf|u_trbc)\.u_ram(\d+)\.u_macro$} $name -> unit index]} {
        fail "macro $name belongs to no known memory"
        continue
    }
    set orient [$inst getOrient]
    set expected [expr {$index % 2 == 0 ? "R0" : "MY"}]
    if {$orient ne $expected} {
        fail "macro $name is $orient, expected $expected (back-to-back pair)"
    }

    # Flush with the core edge or at least 14 um from it
    foreach {label distance} [list west [expr {$llx - $core_llx}] east [expr {$core_urx - $urx}] \
                                   south [expr {$lly - $core_lly}] north [expr {$core_ury - $ury}]] {
        if {$distance < -0.001 || ($distance > 0.05 && $distance < $edge_distance)} {
            fail [format "macro %s is %.2f um from the %s core edge" $name $distance $label]
        }
    }

    # Row by unit: RX south, TX and TRB cache north
    if {$unit eq "u_rxbuf"} {
        lappend south $inst
        set band_low [expr {max($band_low, $ury)}]
        if {$lly - $core_lly > 0.05} {
            fail "RX macro $name is not on the south edge"
        }
    } else {
        lappend north $inst
        set band_high [expr {min($band_high, $lly)}]
        if {$core_ury - $ury > 0.05} {
            fail "macro $name is not on the north edge"
        }
    }
}
# Inside the core, clear of each other
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < [$inst getName]} continue
        set next [$other getBBox]
        if {[$box xMax] > [$next xMin] && [$next xMax] > [$box xMin] && [$box yMax] > [$next yMin] && [$next yMax] > [$box yMin]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
}
if {[llength $macros] != 20 || [llength $north] != 12 || [llength $south] != 8} {
    fail "expected 20 macros, 12 north and 8 south; found [llength $macros], [llength $north] and [llength $south]"
}

# Back-to-back pairs abut
foreach inst $macros {
    regexp {^(.*)\.u_ram(\d+)\.u_macro$} [$inst getName] -> unit index
    if {$index % 2 != 0} continue
    set partner [$block findInst "$unit.u_ram[expr {$index + 1}].u_macro"]
    if {$partner eq "NULL"} {
        fail "macro [$inst getName] has no partner"
    } elseif {[[$inst getBBox] xMax] != [[$partner getBBox] xMin] || [[$inst getBBox] yMin] != [[$partner getBBox] yMin]} {
        fail "macros [$inst getName] and [$partner getName] do not stand back to back"
    }
}

# TRB cache pairs nearest the centre of the north row
set centre [expr {($core_llx + $core_urx) / 2.0}]
set trb_far 0.0
set tx_near 1e9
foreach inst $north {
    set box [$inst getBBox]
    set offset [expr {abs(([um [$box xMin]] + [um [$box xMax]]) / 2.0 - $centre)}]
    if {[string match u_trbc.* [$inst getName]]} {
        set trb_far [expr {max($trb_far, $offset)}]
    } else {
        set tx_near [expr {min($tx_near, $offset)}]
    }
}
if {$trb_far > $tx_near} {
    fail "a TX macro stands nearer the centre than the TRB cache"
}

# Host band free of macros
puts [format "host band: %.2f to %.2f um" $band_low $band_high]
if {$band_high - $band_low < $band_height} {
    fail [format "host band of %.2f um is under %.1f um" [expr {$band_high - $band_low}] $band_height]
}

# ============================================================================
# Keep-outs
# ============================================================================

lassign $halo halo_x halo_y
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set llx [expr {[$box xMin] - [ord::microns_to_dbu $halo_x] + 1}]
    set lly [expr {[$box yMin] - [ord::microns_to_dbu $halo_y] + 1}]
    set urx [expr {[$box xMax] + [ord::microns_to_dbu $halo_x] - 1}]
    set ury [expr {[$box yMax] + [ord::microns_to_dbu $halo_y] - 1}]
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $llx && [$cell xMin] < $urx && [$cell yMax] > $lly && [$cell yMin] < $ury} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [$inst getName] lies in the halo of [$macro getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in macro halos"
}

# ============================================================================
# Host-path register columns
# ============================================================================

set anchors [dict create west $core_llx centre [expr {($core_llx + $core_urx) / 2.0}] east $core_urx]
set placed_registers 0
foreach {column window patterns} $columns {
    lassign $window low high
    set low  [expr {[dict get $anchors $column] + $low}]
    set high [expr {[dict get $anchors $column] + $high}]
    set count 0
    set outside 0
    foreach inst $cells {
        if {![string match *DF* [[$inst getMaster] getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        set member 0
        foreach pattern $patterns {
            if {[string match "${pattern}*" $name]} {
                set member 1
                break
            }
        }
        if {!$member} continue
        incr count
        if {![$inst isPlaced]} continue
        incr placed_registers
        set box [$inst getBBox]
        if {[um [$box xMin]] < $low - 0.001 || [um [$box xMax]] > $high + 0.001 ||
            [um [$box yMin]] < $band_low - 0.001 || [um [$box yMax]] > $band_high + 0.001} {
            incr outside
            if {$outside <= 3} {
                fail "register $name lies outside the $column column"
            }
        }
    }
    if {$count == 0} {
        fail "no register of the $column column found"
    }
    if {$outside > 3} {
        fail "[expr {$outside - 3}] more registers lie outside the $column column"
    }
    puts "column $column: $count registers, $outside outside"
}

# ============================================================================
# Pins
# ============================================================================

proc port_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] <= [$die xMin]} { return west }
        if {[$box xMax] >= [$die xMax]} { return east }
        if {[$box yMin] <= [$die yMin]} { return south }
        if {[$box yMax] >= [$die yMax]} { return north }
    }
    return none
}

set port_x [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match hc_* $name]} {
        set expected west
    } elseif {[string match fab_* $name]} {
        set expected east
    } elseif {[regexp {^rp(\d)_} $name -> port]} {
        set expected south
        set box [[lindex [$bterm getBPins] 0] getBBox]
        dict lappend port_x $port [um [$box xMin]]
    } else {
        set expected north
    }
    set edge [port_edge $bterm]
    if {$edge ne $expected} {
        fail "port $name is on the $edge edge, expected $expected"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
                fail "port $name has a pin on [$layer getName]"
            }
        }
    }
}
for {set port 0} {$port < 3} {incr port} {
    set next [expr {$port + 1}]
    if {[tcl::mathfunc::max {*}[dict get $port_x $port]] >= [tcl::mathfunc::min {*}[dict get $port_x $next]]} {
        fail "root port $port pins are not west of root port $next"
    }
}

# ============================================================================
# Routing layers
# ============================================================================

set signal_layers ""
foreach script $flow_scripts {
    set handle [open $script]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
            set signal_layers [list $low $high]
        }
    }
    close $handle
}
if {$signal_layers eq ""} {
    fail "no flow script sets the signal routing layers"
} elseif {[[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
    fail "signals are routed up to [lindex $signal_layers 1], above $top_signal_layer"
}
set top_signal_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                set shape [$box getWireShapeType]
                if {($shape eq "FOLLOWPIN" && $layer ni {M1 M2}) || ($shape eq "STRIPE" && $layer ni {M7 M8 M9})} {
                    fail "supply $shape of [$net getName] on $layer"
                    break
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # Every shape of the wire, to its end: a via's upper layer counts too
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                              $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]} {
            set layer [$decoder getLayer]
        } else {
            continue
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_level} {
            fail "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}

# ============================================================================
# Scan
# ============================================================================

proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# buffer, inverter or other, from the cell's Liberty function
proc cell_function {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::functions $master]} {
        set cell [sta::find_liberty_cell $master]
        if {$cell eq "NULL"} {
            set function other
        } elseif {[$cell is_buffer]} {
            set function buffer
        } elseif {[$cell is_inverter]} {
            set function inverter
        } else {
            set function other
        }
        dict set ::functions $master $function
    }
    return [dict get $::functions $master]
}
set functions [dict create]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The loads of a net through buffers and inverters, with the inversions on
# the way, and the largest fanout of any net of the tree
proc loads_through_buffers {net} {
    set loads {}
    set widest 0
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            switch [cell_function $inst] {
                buffer {
                    lappend nets [list [output_net $inst] $inverted]
                }
                inverter {
                    lappend nets [list [output_net $inst] [expr {!$inverted}]]
                }
                default {
                    lappend loads [list $iterm $inverted]
                }
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    return [list $loads $widest]
}

# The ports that a net reaches through buffers and inverters
proc ports_through_buffers {net} {
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [cell_function [$iterm getInst]] in {buffer inverter}} {
                lappend nets [output_net [$iterm getInst]]
            }
        }
    }
    return $ports
}

# A spare cell is unused while every input is on a tie cell and its output
# is open. A spare flop in any other state is a functional flop, held to
# every rule below. A spare gate in use drives a load from at least one
# signal, with each other input on a signal or a tie cell.
proc tied {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    set ties 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {![regexp {^TIE(LO|HI)x} [[[$iterm getInst] getMaster] getName]]} {
                return 0
            }
            incr ties
        }
    }
    return [expr {$ties > 0}]
}

proc connected {net} {
    return [expr {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])}]
}

# The pins that keep a spare cell from being unused
proc spare_uses {inst} {
    set uses {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                lappend uses "$pin open"
            } elseif {![tied $net]} {
                lappend uses "$pin on [$net getName]"
            }
        } elseif {[$iterm isOutputSignal] && [connected $net]} {
            lappend uses "$pin on [$net getName]"
        }
    }
    return $uses
}

set flops {}
set spares {}
set used_flops [dict create]
set unused_gates 0
set used_gates 0
foreach inst $cells {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set spare  [string match ${spare_prefix}* $name]
    if {$spare && ![regexp "^${spare_prefix}\\d\\d_\\d_\[a-z0-9\]+\$" $name]} {
        fail "spare cell $name names no group"
    }
    if {[string match DFF* $master]} {
        fail "flop $name is $master, not a scan flop"
    } elseif {[string match SDFHx1_* $master]} {
        set uses [expr {$spare ? [spare_uses $inst] : {}}]
        if {$spare && ![llength $uses]} {
            lappend spares $inst
        } else {
            lappend flops $inst
            if {$spare} {
                dict set used_flops $name [join $uses ", "]
            }
        }
    } elseif {$spare && ![regexp {^TIE(LO|HI)x} $master]} {
        set uses [spare_uses $inst]
        if {![llength $uses]} {
            incr unused_gates
            continue
        }
        set output 0
        set inputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [connected [$iterm getNet]]
            } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![tied [$iterm getNet]]} {
                incr inputs
            }
        }
        if {!$output || !$inputs || [lsearch -glob $uses "* open"] >= 0} {
            fail "spare gate $name is neither unused nor in use ([join $uses {, }])"
        } else {
            incr used_gates
        }
    }
}
puts "scan flops: [llength $flops]"
if {[llength $spares] || [dict size $used_flops]} {
    puts "spare flops: [llength $spares] unused, counted apart, and [dict size $used_flops] in use"
}
if {$unused_gates || $used_gates} {
    puts "spare gates: $unused_gates unused and $used_gates in use, counted as logic"
}

# scan_en on a buffer tree to every test enable
lassign [loads_through_buffers [[$block findBTerm scan_en] getNet]] loads widest
set enabled 0
set enabled_flops [dict create]
foreach load $loads {
    lassign $load iterm inverted
    if {[[$iterm getMTerm] getName] eq "SE"} {
        if {$inverted} {
            fail "scan_en reaches [[$iterm getInst] getName] inverted"
        }
        incr enabled
        dict set enabled_flops [[$iterm getInst] getName] 1
    }
}
puts "scan_en: $enabled test enables, at most $widest loads a net"
set unenabled 0
foreach inst $flops {
    if {![dict exists $enabled_flops [$inst getName]]} {
        incr unenabled
        if {$unenabled <= 5} {
            fail "scan_en does not reach the test enable of [$inst getName]"
        }
    }
}
if {$unenabled > 5} {
    fail "scan_en does not reach the test enables of [expr {$unenabled - 5}] more flops"
}
if {$stage eq "place" && $widest > $scan_en_fanout} {
    fail "scan_en drives $widest loads from one net, over $scan_en_fanout"
}

if {$stage eq "place"} {
    set on_chain [dict create]
    set lengths [dict create clk {} pclk {}]
    for {set chain 0} {$chain < $clk_chains + $pclk_chains} {incr chain} {
        set domain [expr {$chain < $clk_chains ? "clk" : "pclk"}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while {1} {
            set next ""
            lassign [loads_through_buffers $net] loads
            foreach load $loads {
                set iterm [lindex $load 0]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} break
            if {[dict exists $on_chain [$next getName]]} {
                fail "flop [$next getName] is on chain $chain and chain [dict get $on_chain [$next getName]]"
                break
            }
            dict set on_chain [$next getName] $chain
            set clock [clock_port [[$next findITerm CLK] getNet]]
            if {$clock ne $domain} {
                fail "chain $chain on $domain holds [$next getName] clocked by $clock"
            }
            set last $next
            set net [[$next findITerm QN] getNet]
            incr length
        }
        set reaches_port [expr {"scan_out\[$chain\]" in [ports_through_buffers $net]}]
        if {!$reaches_port} {
            fail "chain $chain does not end at scan_out\[$chain\]"
        }
        if {$last ne "" && [string first stage1_q [$last getName]] >= 0} {
            fail "chain $chain ends on synchronizer first stage [$last getName]"
        }
        puts "chain $chain ($domain): $length flops"
        dict lappend lengths $domain $length
    }
    set chained 0
    foreach inst $flops {
        if {[dict exists $on_chain [$inst getName]]} {
            incr chained
        }
    }
    dict for {name uses} $used_flops {
        if {[dict exists $on_chain $name]} {
            puts "spare flop $name in use on chain [dict get $on_chain $name] ($uses)"
        } else {
            fail "spare flop $name is neither unused nor on a chain ($uses)"
        }
    }
    if {$chained != [llength $flops]} {
        fail "[expr {[llength $flops] - $chained}] scan flops are on no chain"
    }
    set clk_lengths [dict get $lengths clk]
    set longest  [tcl::mathfunc::max {*}$clk_lengths]
    set shortest [tcl::mathfunc::min {*}$clk_lengths]
    if {$longest > (1.0 + $chain_spread) * $shortest} {
        fail "clk chains range from $shortest to $longest flops"
    }

    # A synchronizer's first stage feeds its second stage only, through the
    # reset gate in front of its data pin and repair buffers at most
    foreach inst $flops {
        if {![regexp {^(.*)stage1_q} [$inst getName] -> prefix]} continue
        set nets [list [[$inst findITerm QN] getNet]]
        for {set level 0} {[llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                if {[llength [$net getBTerms]]} {
                    fail "synchronizer first stage [$inst getName] reaches a port"
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    if {[string match "${prefix}stage2_q*" [$load getName]]} continue
                    if {[string match SDF* [[$load getMaster] getName]] || [[$load getMaster] isBlock] || $level == 6} {
                        fail "synchronizer first stage [$inst getName] also feeds [$load getName]"
                        continue
                    }
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal]} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "CHECK FAIL: $failures problem(s) in $def_file"
    exit 1
}
puts "CHECK PASS: $def_file"
