# ----------------------------------------------------------------------------
# delay_trim.tcl : delay cells stepped down on paths that miss setup
# ----------------------------------------------------------------------------

# Hold repair in the early stages pads some inputs with delay cells on the
# router's estimates. Where such a path now misses setup at SS while its
# hold at FF has room, each delay cell on it is stepped down one size at a
# time, and a step is taken back if the endpoint's hold at any fast scene
# falls below the margin.
set db [ord::get_db]

proc endpoint_hold {pin} {
    set worst 1e9
    foreach scene $::delay_trim_fast_scenes {
        foreach path [find_timing_paths -path_delay min -scenes $scene -to $pin -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc endpoint_setup {pin} {
    set worst 1e9
    foreach scene $::delay_trim_slow_scenes {
        foreach path [find_timing_paths -path_delay max -scenes $scene -to $pin -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

set steps 0
set ends 0
foreach scene $delay_trim_slow_scenes {
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $delay_trim_setup_aim] {
        set end [get_property $path endpoint]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -of_objects $pin]
            if {[regexp {^HB([2-4])xp67_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name]]} {
                lappend cells [get_full_name $cell]
            }
        }
        incr ends
        foreach name [lsort -unique $cells] {
            set inst [[ord::get_db_block] findInst $name]
            while {[endpoint_setup $end] < $delay_trim_setup_aim} {
                if {![regexp {^HB([2-4])xp67_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} break
                set before [$inst getMaster]
                $inst swapMaster [$db findMaster HB[expr {$size - 1}]xp67_ASAP7_75t_$flavour]
                if {[endpoint_hold $end] < $delay_trim_hold_margin} {
                    $inst swapMaster $before
                    break
                }
                incr steps
            }
        }
    }
}
puts "delay: $ends endpoints under $delay_trim_setup_aim ps of setup, $steps delay cell steps down"
