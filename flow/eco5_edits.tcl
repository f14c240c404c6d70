# ----------------------------------------------------------------------------
# eco5_edits.tcl : release 2.4 edit list on release 2.3's database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# ============================================================================
# Netlist of the start
# ============================================================================

# Every cell with its place and pins, every signal net and port, for the
# edit script
set cells_file $out_dir/start_cells.txt
set dump [open $cells_file w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    lassign [$inst getLocation] x y
    puts $dump "cell\t[$inst getName]\t[$master getName]\t$x\t$y\t[$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        puts $dump "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        puts $dump "net\t[$net getName]\t[$net getSigType]"
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    puts $dump "port\t[$bterm getName]\t[$net getName]\t[$bterm getIoType]"
}
close $dump

# ============================================================================
# Edit list
# ============================================================================

set liberty_files {}
foreach vt {R L SL} {
    foreach group [list INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                       AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
                       SEQ_${vt}VT_SS_nldm_220123.lib] {
        lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
lappend liberty_files $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib

# The old netlist is release 2.3's final one, so the changed endpoints are
# found against the logic that the layout holds. Release 2.2 made its two
# PAUSE registers from spare flops, which keep their spare names there; the
# edit script takes them as the registers that synthesis names.
set register_options {}
foreach pair {spare_00_5_flop=u_regs.pause_q spare_01_4_flop=u_core_regs.pause_q} {
    lappend register_options --register $pair
}

# As in release 2.3, a new register takes the nearest clk or pclk leaf that
# drives fewer sinks than the limit below, a changed enable shared by many
# registers is mended at the shared net, new pins on a start repeater tree
# take a new repeater fed from the tree's root, and every new reset gate
# takes its reset from a new buffer on the shallowest net of the reset tree
# within reach.
set clock_leaf_fanout 32

exec python3 [file join [file dirname $flow_dir] scripts eco_edits.py] \
    --old $::env(ECO5_START_NETLIST) --new $::env(ECO5_NETLIST) --start $cells_file \
    --liberty {*}$liberty_files --edits $out_dir/eco5_edits.txt --report $out_dir/eco5_edits.rpt \
    --threads $flow_threads --prefix eco5_ --remove --keep-spares --clock-fanout $clock_leaf_fanout --rectify \
    --tree-roots --tree-pins 0 {*}$register_options >@ stdout 2>@ stderr
