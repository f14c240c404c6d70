# ----------------------------------------------------------------------------
# eco4_edits.tcl : release 2.3 edit list on release 2.2's database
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

# The change retires what it no longer needs, and leaves the spare cells
# and their tie nets to later metal-only fixes. A new register takes the
# nearest clock leaf that drives fewer sinks than the limit below. In
# release 2.2 half of the 414 clk leaves drive 26 sinks or more and nine in
# ten drive 28 or fewer, so each leaf gains a few sinks at most.
set clock_leaf_fanout 32

# A change of an enable shared by hundreds of registers would rebuild every
# one of their multiplexers. The edit script first looks for a net inside
# the changed cones whose loads can all take one net of the new synthesis,
# proves every endpoint behind it, and rebuilds only the rest whole. New
# pins on a start repeater tree, whose repeaters were sized for the old
# loads alone, take a new repeater fed from the tree's root instead. Every
# new reset gate takes its reset from a new buffer on the shallowest net of
# the reset tree within reach, not from the tree's weak leaf inverters.
exec python3 [file join [file dirname $flow_dir] scripts eco_edits.py] \
    --old $::env(ECO4_START_NETLIST) --new $::env(ECO4_NETLIST) --start $cells_file \
    --liberty {*}$liberty_files --edits $out_dir/eco4_edits.txt --report $out_dir/eco4_edits.rpt \
    --threads $flow_threads --prefix eco4_ --remove --keep-spares --clock-fanout $clock_leaf_fanout --rectify \
    --tree-roots --tree-pins 0 >@ stdout 2>@ stderr
