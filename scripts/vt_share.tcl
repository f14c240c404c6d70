# ----------------------------------------------------------------------------
# vt_share.tcl : cell count by threshold flavour, SLVT limit
# ----------------------------------------------------------------------------
# Usage: SHARE_DEF=FILE openroad -exit scripts/vt_share.tcl

set slvt_limit 35.0

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(SHARE_DEF)

# Logic cells only: taps, fill and macros have no flavour to choose
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        puts "vt_share: [$master getName] has no flavour suffix"
        exit 1
    }
    dict incr counts $vt
    incr total
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $total \
          [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
if {$share > $slvt_limit} {
    puts [format "VT FAIL: SLVT %.1f%% of cells, over %.0f%%" $share $slvt_limit]
    exit 1
}
puts "VT PASS"
