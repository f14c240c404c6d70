# ----------------------------------------------------------------------------
# layout_image.tcl : small picture of a placed or routed layout
# ----------------------------------------------------------------------------
# Usage: IMAGE_DEF=FILE IMAGE_PNG=FILE QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl
#        with IMAGE_HIGHLIGHT=FILE, openroad -gui -exit
#        IMAGE_RESOLUTION=UM sets the microns a pixel, 0.25 unless given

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

# Highlighted objects: one line each, the highlight group (0 to 7), the
# name, and "net" for a net's wiring or "mark" for a cell that also gets a
# ring, or "site" and the colour, x and y in microns of a place that a
# removed cell left, drawn as a cross. Only the GUI highlights, and the
# other standard cells are hidden because a highlighted cell is about one
# pixel wide.
set area_option {}
if {[info exists ::env(IMAGE_HIGHLIGHT)] && $::env(IMAGE_HIGHLIGHT) ne ""} {
    if {![gui::enabled]} {
        error "layout_image: IMAGE_HIGHLIGHT needs openroad -gui"
    }
    set listing [open $::env(IMAGE_HIGHLIGHT) r]
    set count 0
    set nets 0
    set marks {}
    set sites 0
    foreach line [split [read $listing] \n] {
        if {[string trim $line] eq ""} continue
        lassign [split $line \t] group name kind colour x y
        switch -- $kind {
            ""      { set type Inst }
            mark    { set type Inst; lappend marks $name }
            net     { set type Net }
            site    {
                add_label -position [list $x $y] -anchor center -color $colour -size 10 x
                incr sites
                continue
            }
            default { error "layout_image: unknown kind $kind of $name" }
        }
        if {[select -type $type -name $name -highlight $group] < 1} {
            error "layout_image: no [expr {$type eq "Net" ? "net" : "instance"}] $name"
        }
        if {$type eq "Net"} {
            incr nets
        } else {
            incr count
        }
    }
    close $listing
    puts "layout_image: $count cells highlighted"
    if {$nets > 0} {
        puts "layout_image: $nets nets highlighted"
    }

    # A single cell is one or two pixels wide, so a marked cell also gets a
    # ring, which stays visible when the picture is halved
    set block [ord::get_db_block]
    foreach name $marks {
        set box [[$block findInst $name] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        add_label -position [list $x $y] -anchor center -color magenta -size 16 o
    }
    if {[llength $marks] > 0} {
        puts "layout_image: [llength $marks] cells ringed"
    }
    if {$sites > 0} {
        puts "layout_image: $sites sites of removed cells crossed"
    }

    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::fit
    set die [[ord::get_db_block] getDieArea]
    set area_option [list -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        ord::dbu_to_microns $value
    }]]
}
set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)] && $::env(IMAGE_RESOLUTION) ne ""} {
    set resolution $::env(IMAGE_RESOLUTION)
}
save_image {*}$area_option -resolution $resolution {*}$options $::env(IMAGE_PNG)
