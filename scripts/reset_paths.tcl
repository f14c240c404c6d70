# ----------------------------------------------------------------------------
# reset_paths.tcl : timing of the reset ports at one corner and mode
# ----------------------------------------------------------------------------
# Usage: RESET_DEF=FILE RESET_SPEF=FILE RESET_SDC=FILE RESET_CORNER=SS|FF
#        RESET_MODE=NAME openroad -exit scripts/reset_paths.tcl
#
# Each reset port gets the worst setup and hold slack to the registers of its
# own clock, and its retimed copy the worst setup slack into the other
# clock's synchronizer, where the crossing bound applies. The worst setup
# path of each port is also given from the pin to the register, beside the
# time that its clock's period leaves for it.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(RESET_CORNER)
set mode     $::env(RESET_MODE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_def $::env(RESET_DEF)
read_spef $::env(RESET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)

# ============================================================================
# Ports and crossings
# ============================================================================

set failures 0

proc slack_row {label path_delay from to {inside ""}} {
    set paths [find_timing_paths -path_delay $path_delay -from $from -to $to -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "RESET FAIL: no timed path for $label"
        incr ::failures
        return
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set end   [get_full_name [get_property $path endpoint]]
    puts [format "reset %-5s %-2s %-34s %-5s %8.1f ps  %s" $::mode $::corner $label $path_delay $slack $end]
    if {$slack < 0} {
        incr ::failures
    }

    # The port's own point comes before its driving cell, so the time from
    # the pin counts the specified driver, as the port budget does
    if {$inside ne ""} {
        lassign $inside inside_label clock
        set points [get_property $path points]
        set delay  [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set period [get_property [get_clocks $clock] period]
        puts [format "reset %-5s %-2s %-34s %-5s %8.1f ps  of %.1f ps left at a %s period of %.0f ps" $::mode $::corner \
                  $inside_label $path_delay $delay [expr {$delay + $slack}] $clock $period]
    }
}

set clk_registers  [all_registers -clock clk -data_pins]
set pclk_registers [all_registers -clock pclk -data_pins]

slack_row "rst_n to clk registers"    max [get_ports rst_n]   $clk_registers  {"rst_n pin to its register" clk}
slack_row "presetn to pclk registers" max [get_ports presetn] $pclk_registers {"presetn pin to its register" pclk}
slack_row "rst_n to clk registers"    min [get_ports rst_n]   $clk_registers
slack_row "presetn to pclk registers" min [get_ports presetn] $pclk_registers

set rst_copy     [get_cells -hierarchical u_core_regs.rst_n_retimed*]
set presetn_copy [get_cells -hierarchical u_regs.presetn_retimed*]
set rst_sync     [get_pins -hierarchical u_regs.u_rst_sync.stage1_q*/D]
set presetn_sync [get_pins -hierarchical u_core_regs.u_presetn_sync.stage1_q*/D]
slack_row "rst_n_retimed to pclk synchronizer" max $rst_copy     $rst_sync
slack_row "presetn_retimed to clk synchronizer" max $presetn_copy $presetn_sync

if {$failures > 0} {
    puts "RESET FAIL: $failures rows"
    exit 1
}
puts "RESET PASS"
