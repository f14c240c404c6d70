# ----------------------------------------------------------------------------
# spare_cells.tcl : spare-cell groups for later metal-only fixes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# ============================================================================
# Groups
# ============================================================================

# Every cell and net of a group carries the prefix and the group's grid
# column and row, such as spare_04_3_nand2
set spare_prefix spare_
set spare_mix {
    inv0  INVx2_ASAP7_75t_R
    inv1  INVx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    flop  SDFHx1_ASAP7_75t_R
}
set spare_tie  TIELOx1_ASAP7_75t_R
set spare_rows 7
set spare_halo {1.08 0.27}

foreach {kind master} [concat $spare_mix [list tie $spare_tie]] {
    if {[$db findMaster $master] eq "NULL"} {
        error "spare cells: no master $master"
    }
}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        error "spare cells: the block already holds [$inst getName]"
    }
}

# ============================================================================
# Grid
# ============================================================================

# Columns at half the pitch of the north macro pairs, starting in the middle
# of the west end channel, so every channel between macro pairs holds one
# column of groups. Rows at equal pitch over the core height.
set macros {}
set north_pairs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [$inst getBBox]
    if {[[$inst getBBox] yMax] >= [$core yMax] - 1000 && [$inst getOrient] eq "R0"} {
        lappend north_pairs [[$inst getBBox] xMin]
    }
}
set north_pairs [lsort -integer $north_pairs]
if {[llength $north_pairs] < 2} {
    error "spare cells: found [llength $north_pairs] macro pairs in the north row"
}
set pitch_x  [expr {([lindex $north_pairs 1] - [lindex $north_pairs 0]) / 2.0}]
set origin_x [expr {([$core xMin] + [lindex $north_pairs 0]) / 2.0}]
set pitch_y  [expr {([$core yMax] - [$core yMin]) / double($spare_rows)}]
set columns  [expr {int(([$core xMax] - $origin_x) / $pitch_x) + 1}]
set units    [$block getDbUnitsPerMicron]
puts [format "spare cells: grid of %d x %d, pitch %.3f x %.3f um" $columns $spare_rows \
          [expr {$pitch_x / $units}] [expr {$pitch_y / $units}]]

# Places no group may take: the macro halos and the register columns
lassign [lmap value $spare_halo {ord::microns_to_dbu $value}] halo_x halo_y
set keepouts {}
foreach box $macros {
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                           [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc inside {x y box} {
    lassign $box x_low y_low x_high y_high
    return [expr {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high}]
}

proc inside_any {x y boxes} {
    foreach box $boxes {
        if {[inside $x $y $box]} {
            return 1
        }
    }
    return 0
}

# A grid point over a macro has no group. One in a halo or a register column
# moves out across the nearest edge, west on a tie.
set macro_boxes [lmap box $macros {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set targets {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
        set x [expr {round($origin_x + $column * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        if {[inside_any $x $y $macro_boxes]} continue
        foreach box $keepouts {
            if {![inside $x $y $box]} continue
            lassign $box x_low y_low x_high y_high
            set best ""
            foreach exit [list [list [expr {$x_low - 1}] $y] [list [expr {$x_high + 1}] $y] \
                               [list $x [expr {$y_low - 1}]] [list $x [expr {$y_high + 1}]]] {
                lassign $exit exit_x exit_y
                if {[inside_any $exit_x $exit_y $keepouts] || ![inside $exit_x $exit_y $core_box]} continue
                set cost [expr {abs($exit_x - $x) + abs($exit_y - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $exit_x $exit_y]
                }
            }
            if {$best eq ""} {
                error "spare cells: grid point $column,$row has no way out of a keep-out"
            }
            lassign $best cost x y
        }
        lappend targets [format "%02d_%d" $column $row] $x $y
    }
}

# ============================================================================
# Free sites
# ============================================================================

# Each row's occupied spans, from every placed cell and keep-out. The ECO
# must have removed the fillers, or no site would be free.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    dict lappend rows $row_y [list $row_x $row_end [$row getOrient]]
}

set occupied [dict create]
proc occupy {row_y x_low x_high} {
    dict lappend ::occupied $row_y [list $x_low $x_high]
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set row_y [expr {[$box yMin] - ([$box yMin] - [$core yMin]) % $row_height}]} \
        {$row_y < [$box yMax]} {incr row_y $row_height} {
        occupy $row_y [$box xMin] [$box xMax]
    }
}
foreach box $keepouts {
    lassign $box x_low y_low x_high y_high
    dict for {row_y segments} $rows {
        if {$row_y + $row_height > $y_low && $row_y < $y_high} {
            occupy $row_y $x_low $x_high
        }
    }
}

# The free spot in one row nearest to a point, for a cell of the given width
proc nearest_spot {row_y width x} {
    set spans [lsort -integer -index 0 [dict get $::occupied $row_y]]
    set best ""
    foreach segment [dict get $::rows $row_y] {
        lassign $segment row_x row_end
        set low $row_x
        foreach span [concat $spans [list [list $row_end $row_end]]] {
            lassign $span span_low span_high
            set high [expr {min($span_low, $row_end)}]
            if {$high - $low >= $width} {
                set spot [expr {$x - $width / 2}]
                set spot [expr {$row_x + (($spot - $row_x) / $::site_width) * $::site_width}]
                set spot [expr {max($spot, $row_x + (($low - $row_x + $::site_width - 1) / $::site_width) * $::site_width)}]
                set spot [expr {min($spot, $row_x + (($high - $width - $row_x) / $::site_width) * $::site_width)}]
                if {$spot >= $low && $spot + $width <= $high} {
                    set cost [expr {abs($spot + $width / 2 - $x)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $spot [lindex $segment 2]]
                    }
                }
            }
            set low [expr {max($low, $span_high)}]
            if {$low >= $row_end} break
        }
    }
    return $best
}

# ============================================================================
# Placement and ties
# ============================================================================

# Every input, the flop's CLK, SE, SI and D included, is held low by the
# group's own tie cell, and every output stays open. The flops join no scan
# chain and no clock tree, so the checks count them apart by the prefix.
# Cells and tie nets are marked do-not-touch once connected, so that a later
# repair neither buffers a tie net of 21 loads nor removes a cell that drives
# nothing. A fix that uses a spare in this database clears the mark first.
set reach [expr {10 * $row_height}]
set total 0
foreach {group x y} $targets {
    set placed {}
    set net [odb::dbNet_create $block ${spare_prefix}${group}_low]
    $net setSigType SIGNAL
    foreach {kind master} [concat [list tie $spare_tie] $spare_mix] {
        set cell [$db findMaster $master]
        set width [$cell getWidth]

        # Nearest free spot over the rows within reach of the point
        set best ""
        set y_start [expr {$y - ($y - [$core yMin]) % $row_height}]
        for {set step 0} {$step * $row_height <= $reach} {incr step} {
            foreach row_y [lsort -unique [list [expr {$y_start - $step * $row_height}] [expr {$y_start + $step * $row_height}]]] {
                if {![dict exists $rows $row_y] || ![dict exists $occupied $row_y]} continue
                set spot [nearest_spot $row_y $width $x]
                if {$spot eq ""} continue
                set cost [expr {[lindex $spot 0] + abs($row_y + $row_height / 2 - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost [lindex $spot 1] $row_y [lindex $spot 2]]
                }
            }
        }
        if {$best eq ""} {
            error "spare cells: no free site for $kind of group $group"
        }
        lassign $best cost spot_x spot_y orient

        set inst [odb::dbInst_create $block $cell ${spare_prefix}${group}_$kind]
        $inst setOrient $orient
        $inst setLocation $spot_x $spot_y
        $inst setPlacementStatus PLACED
        occupy $spot_y $spot_x [expr {$spot_x + $width}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
                $iterm connect $net
            }
        }
        lappend placed $kind
        incr total
    }
    foreach kind $placed {
        [$block findInst ${spare_prefix}${group}_$kind] setDoNotTouch 1
    }
    $net setDoNotTouch 1

    set boxes [lmap kind $placed {[$block findInst ${spare_prefix}${group}_$kind] getBBox}]
    set x_low  [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y_low  [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    puts [format "spare group %s: %d cells at (%.2f, %.2f) to (%.2f, %.2f) um, point (%.2f, %.2f) um" \
              $group [llength $placed] \
              [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low] \
              [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $y_high] \
              [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "spare cells: [expr {[llength $targets] / 3}] groups, $total cells"
