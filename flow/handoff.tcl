# ----------------------------------------------------------------------------
# handoff.tcl : abstract, netlists, parasitics and constraints for integration
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/handoff_files.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(HANDOFF_DEF)
source $platform/setRC.tcl

set script   flow/handoff.tcl
set work_dir $out_dir/work
file mkdir $work_dir

# ============================================================================
# Parasitics and constraints by mode
# ============================================================================

# Both modes at both corners, with the parasitics in place before the
# constraints are read, so that each port budget is written against the
# register nearest the mean clock arrival of the routed tree at SS and FF
set_mode func
set_mode shift
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
    }
}

# The kit has one set of extraction rules, so one file serves SS and FF. A
# grade hands over the file that sign-off extracted (HANDOFF_SPEF), since
# models written from the router's own extraction read hold up to 2.2 ps
# above sign-off's.
if {[info exists ::env(HANDOFF_SPEF)]} {
    file copy -force $::env(HANDOFF_SPEF) $out_dir/orillia_dbc.spef
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/orillia_dbc.spef
}
replace_head $out_dir/orillia_dbc.spef {^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION) } \
    [join [list {*SPEF "ieee 1481-1999"} {*DESIGN "orillia_dbc"} {*DATE ""} {*VENDOR ""} \
               "*PROGRAM \"$script\"" {*VERSION ""} ""] \n]
read_spef $out_dir/orillia_dbc.spef

set ::clock_tree_built 1
read_sdc -mode func  $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SDC_SHIFT)
report_scenes handoff

# The block's own slack at the ports that the read-back of the views times.
# The router takes an output delay's reference register as a capture clock,
# early for setup and late for hold, where sign-off takes its late arrival
# for setup and early for hold, so outputs read 5 to 24 ps low here. A grade
# leaves these lines out (HANDOFF_PORTS=0) and times its ports as sign-off.
set port_scenes {func_slow func_fast shift_slow shift_fast}
if {[info exists ::env(HANDOFF_PORTS)] && !$::env(HANDOFF_PORTS)} {
    set port_scenes {}
}
foreach scene $port_scenes {
    foreach port {hc_req_valid fab_req_valid apb_psel apb_prdata[0]} {
        set slacks {}
        foreach side {max min} {
            with_output_to_variable text [list report_checks -scenes $scene -through [get_ports $port] \
                                              -path_delay $side -format end]
            if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
                set slack none
            }
            lappend slacks $slack
        }
        puts [format "port %s %s: setup slack %s ps, hold slack %s ps" $scene $port {*}$slacks]
    }
}

# Clock insertion at each corner, from the specification's clock driver:
# earliest and latest clock pin, register files included, and the mean over
# the registers that the port budgets count from
foreach scene {func_slow func_fast} {
    report_clock_latency -scenes $scene -digits 1
    foreach clock {clk pclk} {
        puts [format "insertion %s %s: mean %.1f ps" $scene $clock [mean_clock_arrival $clock $scene]]
    }
}

# Driving cells are written without their library, which is the SS one, so
# that the file reads at either corner
foreach mode {func shift} {
    set sdc $out_dir/orillia_dbc_$mode.sdc
    write_sdc -mode $mode -digits 4 $sdc
    set handle [open $sdc r]
    set text [read $handle]
    close $handle
    regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
    set handle [open $sdc w]
    puts -nonewline $handle $text
    close $handle
    replace_head $sdc {^#} [view_banner # "" orillia_dbc_$mode.sdc "constraints of mode $mode" $script]
}

# ============================================================================
# Netlists
# ============================================================================

set physical {TAPCELL_ASAP7_75t_R}
foreach vt {R L SL} {
    lappend physical FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical $out_dir/orillia_dbc.v
write_verilog $out_dir/orillia_dbc_physical.v
write_verilog -include_pwr_gnd $out_dir/orillia_dbc_pg.v

replace_head $out_dir/orillia_dbc.v {^//} \
    [view_banner // "" orillia_dbc.v "netlist without taps and fillers" $script]
replace_head $out_dir/orillia_dbc_physical.v {^//} \
    [view_banner // "" orillia_dbc_physical.v "netlist with every placed cell" $script]
replace_head $out_dir/orillia_dbc_pg.v {^//} \
    [view_banner // "" orillia_dbc_pg.v "netlist with every cell and supply" $script]

# ============================================================================
# LEF abstract
# ============================================================================

# The router's abstract gives the outline and every signal pin where it was
# placed. Its supply pins and obstructions are written again below, since it
# obstructs every layer in use, the implants, M8 and M9 included, and gives
# the supplies their M9 straps only.
write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef

set block [ord::get_db_block]
proc microns {value} {
    format %.3f [ord::dbu_to_microns $value]
}

# Supply pins: the M8 and M9 straps of the mesh
set supply_ports [dict create]
foreach name {VDD VSS} {
    set lines [list "    PORT"]
    foreach layer {M8 M9} {
        lappend lines "      LAYER $layer ;"
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
                if {[[$box getTechLayer] getName] ne $layer} continue
                lappend lines "        RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
            }
        }
    }
    lappend lines "    END"
    dict set supply_ports $name $lines
}

# Obstructions: M1 to M7 over the whole outline
set die [$block getDieArea]
set outline "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set obstructions [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend obstructions "    LAYER $layer ;" "      RECT $outline ;"
}
lappend obstructions "  END"

set source [open $work_dir/abstract.lef r]
set target [open $out_dir/orillia_dbc.lef w]
puts -nonewline $target [view_banner # "" orillia_dbc.lef "pin-position abstract" $script]
set state copy
while {[gets $source line] >= 0} {
    switch -regexp -matchvar match -- $line {
        {^#} {
        }
        {^  PIN (VDD|VSS)$} {
            set supply [lindex $match 1]
            puts $target $line
            set state supply
        }
        {^    PORT$} {
            if {$state eq "supply"} {
                puts $target [join [dict get $supply_ports $supply] \n]
                set state port
            } else {
                puts $target $line
            }
        }
        {^    END$} {
            if {$state eq "port"} {
                set state copy
            } else {
                puts $target $line
            }
        }
        {^  OBS$} {
            puts $target [join $obstructions \n]
            set state obstruction
        }
        {^  END$} {
            if {$state eq "obstruction"} {
                set state copy
            } else {
                puts $target $line
            }
        }
        default {
            if {$state ni {port obstruction}} {
                puts $target $line
            }
        }
    }
}
close $source
close $target

puts "handoff: [llength [$block getBTerms]] pins, outline $outline um"
