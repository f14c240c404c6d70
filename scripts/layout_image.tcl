# ----------------------------------------------------------------------------
# layout_image.tcl : small picture of a placed or routed layout
# ----------------------------------------------------------------------------
# Usage: IMAGE_DEF=FILE IMAGE_PNG=FILE QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(IMAGE_DEF)

# Cells, macros and pins only: the supply mesh and the filler cells would
# cover them
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {{Instances/Physical/Fill cell} false}
save_image -resolution 0.25 {*}$options $::env(IMAGE_PNG)
