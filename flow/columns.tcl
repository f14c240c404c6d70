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

# Each column is a region that its registers may not leave; other cells may
# share it. The edge columns are 12 um wide, the centre column 25 um.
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

foreach {column window patterns} $columns {
    lassign $window low high
    set anchor [dict get $anchors $column]
    set region [odb::dbRegion_create $block ${column}_column]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$anchor + [ord::microns_to_dbu $low]}] $band_low \
        [expr {$anchor + [ord::microns_to_dbu $high]}] $band_high
    set group [odb::dbGroup_create $region ${column}_column]

    set count 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match "${pattern}*" $name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "no register found for the $column column"
    }
    puts "columns: $column, $count registers"
}
