# ----------------------------------------------------------------------------
# east_drivers.tcl : east output drivers of the grade's bus plan
# ----------------------------------------------------------------------------

# At 833 ps an east output keeps 303 ps inside the block, and release 1.1's
# INVx1 behind the register's QN with a BUFx3 port buffer took up to 328 ps
# over its segment. Each east output gets the port buffer and inverter
# drive of the grade's bus plan; repair may size them up from there.
set block [ord::get_db_block]
set db    [ord::get_db]
set buffer_master   [$db findMaster $east_output_buffer]
set inverter_master [$db findMaster $east_output_inverter]
set inverter_drive  [regsub {^INVx([0-9]+).*} $east_output_inverter {\1}]

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set buffers   0
set inverters 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set name [$bterm getName]
    if {![regexp {^(fab_req_|fab_cpl_credit|fab_cpl_dbg_credit)} $name]} continue
    set buffer [output_driver [$bterm getNet]]
    set cell [expr {$buffer eq "" ? "NULL" : [sta::find_liberty_cell [[$buffer getMaster] getName]]}]
    if {$cell eq "NULL" || ![$cell is_buffer]} {
        error "east drivers: $name has no port buffer"
    }
    $buffer swapMaster $buffer_master
    incr buffers
    set input [$buffer findITerm A]
    set inverter [output_driver [$input getNet]]
    if {$inverter eq ""} continue
    set master [[$inverter getMaster] getName]
    if {[regexp {^INVx([0-9]+)_} $master -> drive] && $drive < $inverter_drive} {
        $inverter swapMaster $inverter_master
        incr inverters
    }
}
puts "east: $buffers output port buffers at $east_output_buffer, $inverters inverters at $east_output_inverter"
