# ----------------------------------------------------------------------------
# scenes.tcl : FF views and both modes at both corners
# ----------------------------------------------------------------------------

# setup.tcl has read the SS views. From the clock tree on, hold is repaired
# at FF as well, and scan shift is timed beside the functional mode.
set corner_libraries [dict create slow {} fast {}]
foreach {corner process} {slow SS fast FF} {
    foreach vt {R L SL} {
        foreach name [list INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                          SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
                          AO_${vt}VT_${process}_nldm_211120.lib.gz \
                          OA_${vt}VT_${process}_nldm_211120.lib.gz \
                          SEQ_${vt}VT_${process}_nldm_220123.lib] {
            set file $platform/lib/NLDM/asap7sc7p5t_$name
            if {$corner eq "fast"} {
                read_liberty $file
            }
            dict lappend corner_libraries $corner $file
        }
    }
    # The register files have one typical view, derated in the SDC
    dict lappend corner_libraries $corner $platform/lib/NLDM/fakeregfile_128x64.lib \
        $platform/lib/NLDM/fakeregfile_64x64.lib
}

proc read_modes {} {
    read_sdc -mode func  $::env(FLOW_SDC)
    read_sdc -mode shift $::env(FLOW_SDC_SHIFT)
    foreach mode {func shift} {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libraries $corner]
        }
    }
    if {[info exists ::hold_ideal_edges] && $::hold_ideal_edges} {
        read_ideal_modes
    }
}

# Each mode again with an ideal edge at clk and pclk: the constraints with
# the clock ports left out of the driving cell, which leaves them a
# transition of 0. Repair then holds both ends of the range of edges.
proc read_ideal_modes {} {
    foreach {mode variable} {func FLOW_SDC shift FLOW_SDC_SHIFT} {
        set source [open $::env($variable) r]
        set lines [split [read $source] \n]
        close $source
        set ideal_sdc $::out_dir/orillia_dbc_${mode}_ideal.sdc
        set changed 0
        set target [open $ideal_sdc w]
        foreach line $lines {
            if {[regexp {^\s*set_driving_cell\s.*\[all_inputs\]\s*$} $line]} {
                set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
                incr changed
            }
            puts $target $line
        }
        close $target
        if {$changed != 1} {
            error "scenes: $changed driving cell lines on all inputs in the $mode constraints, expected 1"
        }
        read_sdc -mode ${mode}_ideal $ideal_sdc
        foreach corner {slow fast} {
            define_scene ${mode}_ideal_$corner -mode ${mode}_ideal -liberty [dict get $::corner_libraries $corner]
        }
    }
}

# Worst setup and hold of each scene, one line each, for the run table
proc report_scenes {stage} {
    set scenes {func_slow func_fast shift_slow shift_fast}
    if {[info exists ::hold_ideal_edges] && $::hold_ideal_edges} {
        lappend scenes func_ideal_slow func_ideal_fast shift_ideal_slow shift_ideal_fast
    }
    foreach scene $scenes {
        set setup [worst_slack -max -scene $scene]
        set hold  [worst_slack -min -scene $scene]
        puts [format "slack %s %s: setup %.1f ps, hold %.1f ps" $stage $scene $setup $hold]
    }
    puts [format "slack %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage \
              [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}
