# ----------------------------------------------------------------------------
# scan_stitch.tcl : chains by location, seven on clk and one on pclk
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Flops by clock
# ============================================================================

# The clock of a flop is the port found back through buffers and clock gates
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

set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFHx1_* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', neither clk nor pclk"
    }
    dict lappend flops $clock $inst
}

# ============================================================================
# Order
# ============================================================================

# A synchronizer's first stage is always followed by its own second stage,
# so it feeds nothing else and never ends a chain. The pair moves as one link.
proc links_of {insts} {
    set second_stages [dict create]
    foreach inst $insts {
        if {[regexp {^(.*)stage2_q} [$inst getName] -> prefix]} {
            dict set second_stages $prefix $inst
        }
    }
    set first_stages [dict create]
    foreach inst $insts {
        if {[regexp {^(.*)stage1_q} [$inst getName] -> prefix]} {
            if {![dict exists $second_stages $prefix]} {
                error "synchronizer first stage [$inst getName] has no second stage"
            }
            dict set first_stages $prefix $inst
        }
    }
    set links {}
    foreach inst $insts {
        set name [$inst getName]
        if {[regexp {^(.*)stage1_q} $name -> prefix]} {
            lappend links [list $inst [dict get $second_stages $prefix]]
        } elseif {[regexp {^(.*)stage2_q} $name -> prefix] && [dict exists $first_stages $prefix]} {
            continue
        } else {
            lappend links [list $inst]
        }
    }
    return $links
}

proc link_x {link} { lindex [[lindex $link 0] getLocation] 0 }
proc link_y {link} { lindex [[lindex $link 0] getLocation] 1 }

# Split a domain into vertical strips of equal count. Each strip runs down its
# west half and back up its east half, so chains start and end near the north
# edge where the scan ports are.
proc chains_of {links count} {
    set links  [lsort -command {apply {{a b} { expr {[link_x $a] - [link_x $b]} }}} $links]
    set total  [llength $links]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $links [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set middle [expr {[llength $strip] / 2}]
        set down [lsort -command {apply {{a b} { expr {[link_y $b] - [link_y $a]} }}} [lrange $strip 0 [expr {$middle - 1}]]]
        set up   [lsort -command {apply {{a b} { expr {[link_y $a] - [link_y $b]} }}} [lrange $strip $middle end]]
        lappend chains [concat {*}[concat $down $up]]
    }
    return $chains
}

set chains [concat [chains_of [links_of [dict get $flops clk]] 7] [chains_of [links_of [dict get $flops pclk]] 1]]

# ============================================================================
# Stitching
# ============================================================================

# SDFHx1 has only QN, so every link inverts; the patterns allow for it
proc scan_out_driver {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set index 0
foreach chain $chains {
    # scan_in had no load when the ports were buffered, so it gets its
    # buffer here, beside the first flop
    set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set cell [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$index"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$cell findITerm A] connect $port_net
    [$cell findITerm Y] connect $previous
    lassign [[lindex $chain 0] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out is tied low in the netlist: its buffer, or a new one in place
    # of the tie cell, now takes the last QN
    set driver [scan_out_driver "scan_out\[$index\]"]
    if {$driver eq ""} {
        error "scan_out\[$index\] has no driver"
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
        set port_net [$driver getNet]
        $driver disconnect
        set cell [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
        [$cell findITerm Y] connect $port_net
        lassign [[lindex $chain end] getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    set buffer_input [$cell findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }

    puts [format "scan: chain %d, %d flops, first %s, last %s" $index [llength $chain] \
              [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
