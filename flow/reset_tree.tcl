# ----------------------------------------------------------------------------
# reset_tree.tcl : buffer tree of the core reset by load position
# ----------------------------------------------------------------------------

# The loads of the port buffer's net are split in halves across their wider
# span until each group is small enough for one buffer, and the buffers of
# each level are grouped the same way up to the port buffer. Every buffer
# stands at the centre of its loads, so no branch doubles back; the
# legalization that follows moves it to a free site.
set block [ord::get_db_block]
set reset_bterm [$block findBTerm $reset_tree_port]
set reset_net ""
foreach iterm [[$reset_bterm getNet] getITerms] {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set reset_net [$output getNet]
        }
    }
}
if {$reset_net eq ""} {
    error "reset tree: $reset_tree_port has no port buffer"
}

# Synthesis and placement buffered the net by count alone. Their buffers and
# inverters are taken out, every load beyond them hangs on the port buffer's
# net again, and loads that saw the reset inverted share one inverter.
set removed {}
set positive {}
set negative {}
set pending [list [list $reset_net 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend pending [list [$pin getNet] [expr {$inverted ^ [$cell is_inverter]}]]
                }
            }
            lappend removed $inst
        } elseif {$inverted} {
            lappend negative $iterm
        } else {
            lappend positive $iterm
        }
    }
}
foreach inst $removed {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        $pin disconnect
        if {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                $load disconnect
            }
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
foreach iterm $positive {
    $iterm disconnect
    $iterm connect $reset_net
}
if {[llength $negative]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $reset_tree_inverter_cell] reset_tree_invert]
    set inverted_net [odb::dbNet_create $block reset_tree_invert_net]
    set sum_x 0
    set sum_y 0
    foreach iterm $negative {
        $iterm disconnect
        $iterm connect $inverted_net
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    $inverter setLocation [expr {$sum_x / [llength $negative]}] [expr {$sum_y / [llength $negative]}]
    $inverter setPlacementStatus PLACED
    foreach pin [$inverter getITerms] {
        if {[$pin isOutputSignal]} {
            $pin connect $inverted_net
        } elseif {[$pin isInputSignal]} {
            $pin connect $reset_net
        }
    }
}
puts "reset: [llength $removed] buffers and inverters removed, [llength $positive] loads, [llength $negative] inverted"

proc load_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $iterm $x $y]
}

proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

# ============================================================================
# Levels
# ============================================================================

set loads {}
foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [load_point $iterm]
    }
}
set load_count [llength $loads]

set db [ord::get_db]
set level 0
set buffers 0
while {[llength $loads] > $reset_tree_top_fanout} {
    set limit  [expr {$level == 0 ? $reset_tree_leaf_fanout : $reset_tree_branch_fanout}]
    set master [$db findMaster [expr {$level == 0 ? $reset_tree_leaf_cell : $reset_tree_branch_cell}]]
    set inputs {}
    set index 0
    foreach group [split_groups $loads $limit] {
        set name reset_tree_${level}_$index
        set net [odb::dbNet_create $block ${name}_net]
        set buffer [odb::dbInst_create $block $master $name]
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $group]
        set x [expr {$sum_x / $count - [[$buffer getMaster] getWidth] / 2}]
        set y [expr {$sum_y / $count - [[$buffer getMaster] getHeight] / 2}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach pin [$buffer getITerms] {
            if {[$pin isOutputSignal]} {
                $pin connect $net
            } elseif {[$pin isInputSignal]} {
                $pin connect $reset_net
                lappend inputs [list $pin [expr {$x + [[$buffer getMaster] getWidth] / 2}] \
                                    [expr {$y + [[$buffer getMaster] getHeight] / 2}]]
            }
        }
        incr index
        incr buffers
    }
    set loads $inputs
    incr level
}
puts "reset: $reset_tree_port tree of $buffers buffers in $level levels over $load_count loads, [llength $loads] at the port buffer"
