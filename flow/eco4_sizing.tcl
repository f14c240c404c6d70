# ----------------------------------------------------------------------------
# eco4_sizing.tcl : stronger cells for the change's own slow paths
# ----------------------------------------------------------------------------

# The next drive strength of a cell, none where the family has no stronger
# one. Gates go to x2 at most, since a stronger gate loads the start's weak
# leaf cells that drive it.
proc eco4_stronger {master} {
    if {![regexp {^(.*)x(\d+)(f?)(_ASAP7_75t_(?:R|L|SL))$} $master - stem drive tail suffix]} {
        return {}
    }
    if {![regexp {^(INV|BUF)} $stem] && $drive >= 2} {
        return {}
    }
    set found {}
    foreach step {1 2 3 4 6 8} {
        set name ${stem}x[expr {$drive + $step}]$tail$suffix
        foreach candidate [list $name ${stem}x[expr {$drive + $step}]f$suffix] {
            set cell [[ord::get_db] findMaster $candidate]
            if {$cell ne "NULL"} {
                lappend found $candidate
                break
            }
        }
        if {[llength $found]} break
    }
    return $found
}

# Each of the change's own cells (a dict of names) on a path of a slow scene
# with less than margin ps of slack takes the SLVT cell of its footprint,
# and where it has that already, the next drive strength. Returns the cells
# whose size changed, since their pins moved.
proc eco4_strengthen {own margin passes} {
    set db [ord::get_db]
    set resized [dict create]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set changed 0
        set seen [dict create]
        foreach scene {func_slow func_ideal_slow shift_slow shift_ideal_slow} {
            foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max $margin \
                              -group_path_count 10000 -endpoint_path_count 1] {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[$pin is_top_level_port]} continue
                    set inst [sta::sta_to_db_inst [$pin instance]]
                    set name [$inst getName]
                    if {![dict exists $own $name] || [dict exists $seen $name]} continue
                    dict set seen $name 1
                    set master [[$inst getMaster] getName]
                    if {[string match SDF* $master] || [string match DFF* $master]} continue
                    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master - stem] && [$db findMaster ${stem}SL] ne "NULL"} {
                        $inst swapMaster [$db findMaster ${stem}SL]
                        incr changed
                        continue
                    }
                    set stronger [eco4_stronger $master]
                    if {[llength $stronger]} {
                        $inst swapMaster [$db findMaster [lindex $stronger 0]]
                        dict set resized $name 1
                        incr changed
                    }
                }
            }
        }
        puts "eco4 sizing: pass [expr {$pass + 1}], $changed cells made faster"
        if {!$changed} break
    }
    return [dict keys $resized]
}
