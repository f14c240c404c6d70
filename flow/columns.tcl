# ----------------------------------------------------------------------------
# columns.tcl : host-path register columns of the bus plan
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

# The host band lies between the two macro rows
set band_low  [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin] || [$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } else {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}

# The middle of the band, on a row edge
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set band_middle [expr {[$core yMin] + round((($band_low + $band_high) / 2.0 - [$core yMin]) / $row_height) * $row_height}]

# The edge columns are 12 um wide, the centre column 25 um
set columns {
    west   {0.0   12.0}  {u_req.west_ u_req.hc_req_credit u_cpl.hc_cpl_ u_cpl.credit_west}
    centre {-12.5 12.5}  {u_req.merge_ u_req.debug_credits u_req.debug_history u_req.insert_allowed
                          u_req.credit_centre u_cpl.divert_ u_cpl.dbg_cpl_ u_cpl.credit_centre}
    east   {-12.0 0.0}   {u_req.fab_req_ u_req.credit_east u_req.debug_credit_in u_cpl.east_
                          u_cpl.fab_cpl_credit u_cpl.fab_cpl_dbg_credit}
}

set anchors [dict create \
    west   [$core xMin] \
    centre [expr {([$core xMin] + [$core xMax]) / 2}] \
    east   [$core xMax]]

# ============================================================================
# Registers
# ============================================================================

proc column_channel {name} {
    return [expr {[string match {u_req.*} [string map {\\ {}} $name]] ? "request" : "completion"}]
}

set group_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach {column window patterns} $columns {
        foreach pattern $patterns {
            if {[string match "${pattern}*" $name]} {
                dict set group_of [$inst getName] ${column}_[column_channel $name]
            }
        }
    }
}
set registers [dict keys $group_of]
set is_register [dict map {name group} $group_of {expr 1}]

# ============================================================================
# Logic between the registers
# ============================================================================

# The merge and divert logic, the reset gates and the inverters behind each
# register's QN lie on paths from one column register to another. Left
# free, three merge gates that also drove debug logic were pulled to the
# band's south edge, and their bit ran 171.6 um where 128.2 were allowed
# (run 025).
proc column_storage {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|TAPCELL)} [$master getName]]}]
}

proc column_repeater {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc column_driver {inst} {
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach driver [[$input getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                return [[$driver getInst] getName]
            }
        }
    }
    return ""
}

proc column_loads {inst} {
    set loads {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getBTerms]]} {
            lappend loads ""
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [[$load getInst] getName]
            }
        }
    }
    return $loads
}

# Cells that a column register reaches forward
set ahead [dict create]
set queue {}
foreach name $registers {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}
set seen [dict create]
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [column_storage $inst] || [dict exists $ahead [$inst getName]]} continue
        dict set ahead [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# Of those, the cells that reach a column register's data pin, with the
# groups of the registers they feed
set feeds [dict create]
foreach name $registers {
    set group [dict get $group_of $name]
    set data [[$block findInst $name] findITerm D]
    if {[$data getNet] eq "NULL"} continue
    set queue [list [$data getNet]]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [$inst getName]
            if {![$iterm isOutputSignal] || ![dict exists $ahead $cell]} continue
            if {[dict exists $feeds $cell] && $group in [dict get $feeds $cell]} continue
            dict lappend feeds $cell $group
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
}

# A gate joins the group of the registers that it feeds, and an inverter or
# buffer right behind a register the group of that register, so that no
# register's QN drives the wire between two columns. A gate that feeds two
# groups joins the group of the register in front of it, if any.
set repeaters {}
dict for {cell groups} $feeds {
    set inst [$block findInst $cell]
    set driver [column_driver $inst]
    set source [expr {[dict exists $is_register $driver] ? [dict get $group_of $driver] : ""}]
    if {[column_repeater $inst]} {
        if {$source ne ""} {
            dict set group_of $cell $source
        } else {
            lappend repeaters $cell
        }
    } elseif {[llength $groups] == 1} {
        dict set group_of $cell [lindex $groups 0]
    } elseif {$source ne ""} {
        dict set group_of $cell $source
    }
}

# Any other inverter or buffer joins a group when all its loads are in it
# and so is its driver, or repair has put it within reach of the column.
# The placer keeps it out of the column otherwise, at the column's edge,
# and the bit runs out to the edge and back. Repeaters out on the wire
# between the columns stay free.
set reach [ord::microns_to_dbu 5.0]
set joined 1
while {$joined} {
    set joined 0
    foreach cell $repeaters {
        if {[dict exists $group_of $cell]} continue
        set inst [$block findInst $cell]
        set groups [lsort -unique [lmap load [column_loads $inst] {
            expr {[dict exists $group_of $load] ? [dict get $group_of $load] : "none"}
        }]]
        if {[llength $groups] != 1 || $groups eq "none"} continue
        set driver [column_driver $inst]
        set near 0
        if {[$inst isPlaced]} {
            set bound [lindex [[$block findRegion $groups] getBoundaries] 0]
            lassign [list [$bound xMin] [$bound yMin] [$bound xMax] [$bound yMax]] x_low y_low x_high y_high
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set near [expr {max($x_low - $x, $x - $x_high, 0) + max($y_low - $y, $y - $y_high, 0) <= $reach}]
        }
        if {$near || ([dict exists $group_of $driver] && [dict get $group_of $driver] eq $groups)} {
            dict set group_of $cell $groups
            set joined 1
        }
    }
}

# ============================================================================
# Regions
# ============================================================================

# Each column is split at the band's middle like the pins, so the request
# channel takes the upper half and the completion channel the lower. The
# placer keeps every other cell out of a region.
set halves [dict create \
    request    [list $band_middle $band_high] \
    completion [list $band_low $band_middle]]

foreach {column window patterns} $columns {
    lassign $window low high
    set anchor [dict get $anchors $column]
    foreach channel [dict keys $halves] {
        if {[$block findRegion ${column}_${channel}] ne "NULL"} continue
        lassign [dict get $halves $channel] bottom top
        set x_low  [expr {$anchor + [ord::microns_to_dbu $low]}]
        set x_high [expr {$anchor + [ord::microns_to_dbu $high]}]
        set region [odb::dbRegion_create $block ${column}_${channel}]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $x_low $bottom $x_high $top
        odb::dbGroup_create $region ${column}_${channel}
    }
}

# ============================================================================
# Members
# ============================================================================

# Run again after repair, the script also frees the cells that repair left
# in a group and that no longer belong there
set members [dict create]
dict for {name group} $group_of {
    dict lappend members $group $name
}

foreach {column window patterns} $columns {
    set count_registers 0
    set count_logic 0
    set count_freed 0
    foreach channel [dict keys $halves] {
        set group [$block findGroup ${column}_${channel}]
        set wanted [dict create]
        if {[dict exists $members ${column}_${channel}]} {
            foreach name [dict get $members ${column}_${channel}] {
                dict set wanted $name 1
            }
        }
        foreach inst [$group getInsts] {
            if {![dict exists $wanted [$inst getName]]} {
                $group removeInst $inst
                incr count_freed
            }
        }
        foreach name [dict keys $wanted] {
            set inst [$block findInst $name]
            if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] ne [$group getName]} {
                [$inst getGroup] removeInst $inst
            }
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
            }
            if {[dict exists $is_register $name]} {
                incr count_registers
            } else {
                incr count_logic
            }
        }
    }
    if {$count_registers == 0} {
        error "no register found for the $column column"
    }
    puts "columns: $column, $count_registers registers, $count_logic cells of their logic, $count_freed freed"
}
