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
}

# Worst setup and hold of each scene, one line each, for the run table
proc report_scenes {stage} {
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set setup [worst_slack -max -scene $scene]
        set hold  [worst_slack -min -scene $scene]
        puts [format "slack %s %s: setup %.1f ps, hold %.1f ps" $stage $scene $setup $hold]
    }
    puts [format "slack %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage \
              [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}
