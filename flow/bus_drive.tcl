# ----------------------------------------------------------------------------
# bus_drive.tcl : bus net drivers sized for their routed length
# ----------------------------------------------------------------------------

# Timing repair sizes a bus net's driver for delay alone, and left INVx2
# cells on up to 155 um of wire, beyond the bus plan's longest unrepeated
# length (run 035). Each driver over its length is swapped for the least
# stronger cell of its family and threshold flavour whose length covers the
# routed wire with a share to spare for the new route (bus_drive_spare).
source $flow_dir/bus_lengths.tcl

set stronger [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(.+?x)p?\d+(p\d+)?f?(_ASAP7_75t_\w+)$} [$master getName] -> family - flavour]} {
            dict lappend stronger "$family$flavour" $master
        }
    }
}

proc bus_pins {master} {
    return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

set resized 0
set unresolved 0
dict for {layers nets} $bus_nets {
    set layer [expr {$layers eq "M4-M5" ? "M4" : "data"}]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        set master [$driver getMaster]
        set drive [bus_drive [$master getName]]
        if {$drive eq ""} continue
        set need [expr {$bus_drive_spare * [bus_wire_length $net]}]
        if {$need <= [bus_unrepeated_limit $drive $layer]} continue

        regexp {^(.+?x)p?\d+(p\d+)?f?(_ASAP7_75t_\w+)$} [$master getName] -> family - flavour
        set best ""
        set best_drive 0.0
        if {[dict exists $stronger "$family$flavour"]} {
            foreach candidate [dict get $stronger "$family$flavour"] {
                set candidate_drive [bus_drive [$candidate getName]]
                if {$candidate_drive <= $drive || [bus_pins $candidate] ne [bus_pins $master]} continue
                if {[$candidate getWidth] > 4 * [$master getWidth]} continue
                if {[bus_unrepeated_limit $candidate_drive $layer] < $need} continue
                if {$best eq "" || $candidate_drive < $best_drive} {
                    set best $candidate
                    set best_drive $candidate_drive
                }
            }
        }
        if {$best eq ""} {
            puts [format "bus: no stronger cell for %s (%s) on %.1f um" [$driver getName] [$master getName] \
                      [expr {$need / 1.1}]]
            incr unresolved
            continue
        }
        $driver swapMaster $best
        incr resized
    }
}
puts "bus: $resized drivers resized for their wire, $unresolved without a stronger cell"
