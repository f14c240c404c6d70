# ----------------------------------------------------------------------------
# ir_estimate.tcl : static drop estimate of a placed or routed design
# ----------------------------------------------------------------------------
# Usage: IR_DEF=FILE IR_OUT=DIR [IR_BUMP_PITCH=um] openroad -exit scripts/ir_estimate.tcl
#
# Typical corner, every net at an activity of 0.2, and 3 mW on top of each
# register file's own power, as the specification asks for IR analysis.
# Without IR_BUMP_PITCH the nets are fed at every M9 strap pin.

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  $::env(IR_OUT)
file mkdir $out_dir
set_thread_count 8

foreach vt {R L SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(IR_DEF)

create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_power_activity -global -activity 0.2
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance; these are the kit's
# extraction values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_layer_rc -via V7 -resistance 8.2e-3
set_layer_rc -via V8 -resistance 6.3e-3

# ============================================================================
# Register-file power
# ============================================================================

set extra_watts 3.0e-3
foreach inst [get_cells -hier *u_macro] {
    set own [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$own + $extra_watts}]
}

# ============================================================================
# Drop
# ============================================================================

set source_options {}
if {[info exists ::env(IR_BUMP_PITCH)]} {
    set pitch $::env(IR_BUMP_PITCH)
    set_pdnsim_source_settings -bump_dx $pitch -bump_dy $pitch -bump_size 16
    set source_options [list -source_type BUMPS]
}
report_power
foreach net {VDD VSS} {
    analyze_power_grid -net $net {*}$source_options -voltage_file $out_dir/$net.voltage.csv \
        -error_file $out_dir/$net.errors.rpt
}
