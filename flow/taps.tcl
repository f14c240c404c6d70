# ----------------------------------------------------------------------------
# taps.tcl : well taps in every row, channels included
# ----------------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_R

# Rows stop 1.08 um from a macro's sides and one row from its top and bottom
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 1.08 -halo_width_y 0.27

# Short rows in the macro channels can come out of tapcell bare. Every row
# piece without a tap gets one at its middle.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set tapped [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set covered 0
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set covered 1
                break
            }
        }
    }
    if {$covered} continue
    set site  [[$row getSite] getWidth]
    set sites [expr {([$box xMax] - [$box xMin]) / $site}]
    set x [expr {[$box xMin] + ($sites / 2) * $site}]
    set tap [odb::dbInst_create $block $master "TAP_channel_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr added
}
puts "taps: $added added in rows that tapcell left bare"
