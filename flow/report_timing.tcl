# ----------------------------------------------------------------------------
# report_timing.tcl : setup and hold of a saved stage in one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(FLOW_STAGE)
set mode  $::env(FLOW_MODE)

read_db $out_dir/$stage.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report $out_dir/${stage}_timing_$mode.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]
puts [format "timing %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
          $stage $mode $setup_wns $setup_tns $hold_wns $hold_tns]

set handle [open $out_dir/${stage}_timing_$mode.txt w]
puts $handle [format "%s %s %.1f %.1f %.1f %.1f" $stage $mode $setup_wns $setup_tns $hold_wns $hold_tns]
close $handle
