# ----------------------------------------------------------------------------
# final_spef.tcl : parasitics of the routed design for the reports
# ----------------------------------------------------------------------------
# Usage: SPEF_DEF=FILE SPEF_OUT=FILE openroad -exit scripts/final_spef.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(SPEF_DEF)

# The kit has one set of extraction rules, so one file serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
