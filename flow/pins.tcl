# ----------------------------------------------------------------------------
# pins.tcl : ports by edge, in the order of the data flow
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# The host band lies between the two macro rows
set band_low  0.0
set band_high 1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low  [ord::dbu_to_microns [$box yMin]]
    set high [ord::dbu_to_microns [$box yMax]]
    if {$low < 1.0 + [ord::dbu_to_microns [[$block getCoreArea] yMin]]} {
        set band_low [expr {max($band_low, $high)}]
    } else {
        set band_high [expr {min($band_high, $low)}]
    }
}
set band_middle [expr {($band_low + $band_high) / 2.0}]
puts [format "pins: host band from %.2f to %.2f um" $band_low $band_high]

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc span {edge low high} {
    return [format "%s:%.2f-%.2f" $edge $low $high]
}

# ============================================================================
# West, host controller
# ============================================================================

# Requests in the upper half of the band and completions in the lower, as on
# the east edge, so both channels cross the block in straight lines
set_io_pin_constraint -region [span left $band_middle $band_high] \
    -pin_names [ports_matching {hc_req_* }]
set_io_pin_constraint -region [span left $band_low $band_middle] \
    -pin_names [ports_matching {hc_cpl_*}]

# ============================================================================
# East, fabric router
# ============================================================================

set_io_pin_constraint -region [span right $band_middle $band_high] \
    -pin_names [ports_matching {fab_req_*}]
set_io_pin_constraint -region [span right $band_low $band_middle] \
    -pin_names [ports_matching {fab_cpl_*}]

# ============================================================================
# South, root ports 0 to 3 from west to east
# ============================================================================

set quarter [expr {$die_width / 4.0}]
for {set port 0} {$port < 4} {incr port} {
    set_io_pin_constraint -region [span bottom [expr {$port * $quarter + 2.0}] [expr {($port + 1) * $quarter - 2.0}]] \
        -pin_names [ports_matching [list rp${port}_*]]
}

# ============================================================================
# North, APB, interrupt, scan, clocks and resets from west to east
# ============================================================================

set_io_pin_constraint -region [span top [expr {0.05 * $die_width}] [expr {0.30 * $die_width}]] \
    -pin_names [ports_matching {apb_* irq}]
set_io_pin_constraint -region [span top [expr {0.32 * $die_width}] [expr {0.44 * $die_width}]] \
    -pin_names [ports_matching {scan_*}]
set_io_pin_constraint -region [span top [expr {0.46 * $die_width}] [expr {0.50 * $die_width}]] \
    -pin_names {clk pclk}
set_io_pin_constraint -region [span top [expr {0.50 * $die_width}] [expr {0.54 * $die_width}]] \
    -pin_names {rst_n presetn}

# A grade that drops into a released floorplan takes every signal pin, its
# layer and its shape from that release's abstract. place_pins would follow
# the grade's own netlist and move them.
if {[info exists pins_from_abstract]} {
    set handle [open $pins_from_abstract]
    set text [read $handle]
    close $handle
    set tech [ord::get_db_tech]
    set placed 0
    set name ""
    set layer ""
    foreach line [split $text \n] {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set layer ""
        } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        } elseif {$name ne "" && $layer ne "" && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> x1 y1 x2 y2]} {
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
                foreach bpin [$bterm getBPins] {
                    odb::dbBPin_destroy $bpin
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$tech findLayer $layer] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
                    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
                $bpin setPlacementStatus PLACED
                incr placed
            }
            set name ""
        }
    }
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$placed != $signals} {
        error "pins: $placed of $signals signal pins found in $pins_from_abstract"
    }
    puts "pins: $placed pins placed as in $pins_from_abstract"
} else {
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0
}
