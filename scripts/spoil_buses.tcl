# ----------------------------------------------------------------------------
# spoil_buses.tcl : a host-path register moved out of its column
# ----------------------------------------------------------------------------
# Usage: SPOIL_IN=GOOD.def SPOIL_OUT=BAD.def openroad -exit scripts/spoil_buses.tcl
#
# The bus report must name the moved register as outside the centre column.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(SPOIL_IN)

# One merge register taken 40 um west of the centre column, in its own row
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
    if {[string first {u_req.merge_data[5]$} [string map {\\ {}} [$inst getName]]] == 0} {
        set moved $inst
    }
}
if {$moved eq ""} {
    error "no register u_req.merge_data\[5\] in $::env(SPOIL_IN)"
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x - [ord::microns_to_dbu 40.0]}] $y
puts "spoiled: [$moved getName] moved 40 um west"

write_def $::env(SPOIL_OUT)
