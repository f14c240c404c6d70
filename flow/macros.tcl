# ----------------------------------------------------------------------------
# macros.tcl : register-file rows either side of the host band
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# ============================================================================
# Pairs
# ============================================================================

# Each pair is two halves of one word: bank b of a packet buffer (u_ram2b and
# u_ram2b+1) or one ring of the TRB cache. They stand back to back, so each
# macro's pin edge faces a channel.
set pairs [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeregfile_* $master]} continue
    if {![regexp {^(u_rxbuf|u_txbuf|u_trbc)\.u_ram(\d+)\.u_macro$} [$inst getName] -> unit index]} {
        error "macro [$inst getName] ($master) belongs to no known memory"
    }
    dict set pairs $unit [expr {$index / 2}] [expr {$index % 2}] $inst
}

proc pair_list {pairs unit} {
    set result {}
    foreach pair [lsort -integer [dict keys [dict get $pairs $unit]]] {
        lappend result [list [dict get $pairs $unit $pair 0] [dict get $pairs $unit $pair 1]]
    }
    return $result
}
set tx_pairs  [pair_list $pairs u_txbuf]
set rx_pairs  [pair_list $pairs u_rxbuf]
set trb_pairs [pair_list $pairs u_trbc]

# North row west to east: TX banks, the TRB cache at the centre, TX banks
set half [expr {[llength $tx_pairs] / 2}]
set north_row [concat [lrange $tx_pairs 0 [expr {$half - 1}]] $trb_pairs [lrange $tx_pairs $half end]]
set south_row $rx_pairs

# ============================================================================
# Channels
# ============================================================================

# The north row spreads evenly with a channel on both sides of every pair.
# The end channels must stay 14 um wide for their rows to take taps; if the
# core is too narrow for that, the inner channels give way.
set macro_width [ord::dbu_to_microns [[[lindex $north_row 0 0] getMaster] getWidth]]
set pair_width  [expr {2.0 * $macro_width}]
set free_width  [expr {$core_urx - $core_llx - [llength $north_row] * $pair_width}]
set end_channel [expr {$free_width / ([llength $north_row] + 1)}]
set channel     $end_channel
if {$end_channel < 14.0} {
    set end_channel 14.0
    set channel [expr {($free_width - 2.0 * $end_channel) / ([llength $north_row] - 1)}]
}
if {$channel < 10.0} {
    error [format "macro channels of %.2f um leave no room for pin access and hold buffers" $channel]
}
puts [format "macros: %d north pairs, %d south pairs, channels %.2f um, end channels %.2f um" \
          [llength $north_row] [llength $south_row] $channel $end_channel]

# Macro pins are on M4: place each macro's origin on the M4 track pitch
set m4_pitch 0.048
proc snap {value pitch direction} {
    set steps [expr {$value / $pitch}]
    if {$direction eq "down"} {
        return [expr {floor($steps + 1e-6) * $pitch}]
    }
    return [expr {ceil($steps - 1e-6) * $pitch}]
}

# Each signal pin is a 24 nm square on the macro's edge, 24 nm from the end
# of a supply bar. Where an M5 track runs within 8 nm of the pin centres, the
# router drops vias onto the pins, and their M4 patches reach the bars; in the
# first full route that gave some 300 violations on each such edge. Each pair
# origin is therefore set so that the pin centres lie 16 nm from the nearest
# M5 track in one half and midway between tracks in the other (the pair is
# 8.36 um wide), the two cases that routed clean.
set m5_pitch  0.048
proc pin_clear_x {x} {
    set phase 0.032
    set steps [expr {floor(($x - $phase) / $::m5_pitch + 1e-6)}]
    return [expr {$steps * $::m5_pitch + $phase}]
}

proc place_pair {pair x y_of} {
    lassign $pair low_half high_half
    set width [ord::dbu_to_microns [[$low_half getMaster] getWidth]]
    place_macro -macro_name [$low_half getName] -location [list $x [{*}$y_of $low_half]] \
        -orientation R0 -exact
    place_macro -macro_name [$high_half getName] -location [list [expr {$x + $width}] [{*}$y_of $high_half]] \
        -orientation MY -exact
    $low_half  setPlacementStatus FIRM
    $high_half setPlacementStatus FIRM
}

proc north_y {inst} {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    return [snap [expr {$::core_ury - $height}] $::m4_pitch down]
}

proc south_y {inst} {
    return [snap $::core_lly $::m4_pitch up]
}

# ============================================================================
# Placement
# ============================================================================

# North row, flush with the north edge
set x [expr {$core_llx + $end_channel}]
foreach pair $north_row {
    place_pair $pair [pin_clear_x $x] north_y
    set x [expr {$x + $pair_width + $channel}]
}

# South row, flush with the south edge and centred under the DMA
set south_span [expr {[llength $south_row] * $pair_width + ([llength $south_row] - 1) * $channel}]
set x [expr {($core_llx + $core_urx - $south_span) / 2.0}]
foreach pair $south_row {
    place_pair $pair [pin_clear_x $x] south_y
    set x [expr {$x + $pair_width + $channel}]
}
