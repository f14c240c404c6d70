# ----------------------------------------------------------------------------
# spoil_floorplan.tcl : a deliberately bad layout for the floorplan check
# ----------------------------------------------------------------------------
# Usage: SPOIL_IN=GOOD.def SPOIL_OUT=BAD.def openroad -exit scripts/spoil_floorplan.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(SPOIL_IN)
set block [ord::get_db_block]

# One TX macro turned and dropped into the host band
set macro [$block findInst u_txbuf.u_ram0.u_macro]
set core  [$block getCoreArea]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation [$core xMin] [expr {([$core yMin] + [$core yMax]) / 2}]
$macro setPlacementStatus FIRM

# One host request pin moved to the north edge
set die  [$block getDieArea]
set bpin [lindex [[$block findBTerm hc_req_valid] getBPins] 0]
set box  [$bpin getBBox]
set width  [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set layer  [[lindex [$bpin getBoxes] 0] getTechLayer]
foreach pin_box [$bpin getBoxes] {
    odb::dbBox_destroy $pin_box
}
set x [expr {([$die xMin] + [$die xMax]) / 3}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]

# One flop taken off its chain
foreach inst [$block getInsts] {
    if {[string match SDFHx1_* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

# One signal net routed up a via from M7 onto M8, past the top signal layer
set tech [[ord::get_db] getTech]
set net [$block findNet {hc_req_data[0]}]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 4000}]
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint [expr {$x + 4000}] [expr {$y + 4000}]
$encoder end
puts "spoiled: [$net getName] routed on M7 and M8"

write_def $::env(SPOIL_OUT)
