# ----------------------------------------------------------------------------
# eco2.tcl : release 2.1 functional ECO on release 2.0's routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]
set db    [ord::get_db]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes start

# ============================================================================
# Start state
# ============================================================================

# Connections and places of every net and cell, to count what the ECO
# touches and to route again only those nets
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]"
    }
    return [lsort $pins]
}

# Wires of every net whose connections or pin places changed are destroyed,
# so that the detailed router draws them again from the new guides
proc destroy_wires {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

proc changed_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set name [$net getName]
        if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_signature $net]} {
            lappend names $name
        }
    }
    return $names
}

set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set start_nets [$net getName] [net_signature $net]
    }
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ============================================================================
# Edit list
# ============================================================================

# The netlist of the start, with places, for the edit script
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

# The change between release 2.0's synthesis and the patched RTL's, as
# edits on this database
set liberty_files {}
foreach vt {R L SL} {
    foreach group [list INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                       AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
                       SEQ_${vt}VT_SS_nldm_220123.lib] {
        lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
lappend liberty_files $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib

# New cells stand beside the logic they join. The spacing counter and its
# logic take the merge stage's region in the centre column, and the core copy
# of the field stands beside the core copy of PORTSEL.
set unit_groups    {u_req centre_request}
set register_sides {u_core_regs.gap_q u_core_regs.portsel_q}

set place_options {}
foreach {unit group_name} $unit_groups {
    if {[$block findGroup $group_name] eq "NULL"} {
        error "eco2: the start has no group $group_name"
    }
    set box [lindex [[[$block findGroup $group_name] getRegion] getBoundaries] 0]
    lappend place_options --group "$unit=$group_name:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
}
foreach {register partner} $register_sides {
    lappend place_options --beside $register=$partner
}

set edits_file $out_dir/eco2_edits.txt
exec python3 [file join [file dirname $flow_dir] scripts eco_edits.py] \
    --old $::env(ECO2_START_NETLIST) --new $::env(ECO2_NETLIST) --start $cells_file \
    --liberty {*}$liberty_files --edits $edits_file --report $out_dir/eco2_edits.rpt \
    --threads $flow_threads {*}$place_options >@ stdout 2>@ stderr

# ============================================================================
# Edits
# ============================================================================

# Filler cells come out for the new cells and go back in the finish stage.
# Every start cell is locked, so that legalization moves only what the ECO
# adds.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Nets routed again keep the bus plan's layers
source $flow_dir/bus_nets.tcl
source $::env(FLOW_HOOKS)/bus_layers.tcl

global_route -start_incremental

set added_kinds [dict create]
set source [open $edits_file r]
foreach line [split [read $source] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        cell {
            lassign $fields - name master x y kind group_name
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$group_name ne "-"} {
                [$block findGroup $group_name] addInst $inst
            }
            dict set added_kinds $name $kind
        }
        pin {
            lassign $fields - name pin net_name
            set iterm [[$block findInst $name] findITerm $pin]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "eco2: no net $net_name for $name/$pin"
            }
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }

            # Port nets are kept from repair, not from new loads
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm connect $net
            $net setDoNotTouch $kept
        }
    }
}
close $source
global_connect

detailed_placement
check_placement -verbose

# ============================================================================
# Spare cells
# ============================================================================

# The groups take free sites once the ECO's cells are legal, and stay where
# they are through the repair below
set spare_count 0
if {[file exists $flow_dir/spare_cells.tcl]} {
    source $flow_dir/spare_cells.tcl
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && ![dict exists $added_kinds [$inst getName]]} {
            dict set added_kinds [$inst getName] spare
            $inst setPlacementStatus LOCKED
            incr spare_count
        }
    }
    global_connect
}
puts "eco2: $spare_count spare cells"

destroy_wires [changed_nets]
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes edits
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end

# ============================================================================
# Timing repair
# ============================================================================

global_route -start_incremental

# Repair sizes and buffers only what the ECO adds, since every start cell
# is locked
repair_design
repair_timing -setup -setup_margin 5

# A new cell on a path with under 40 ps of setup slack takes the SLVT cell
# of its footprint. Synthesis gives the reset gates LVT, and the grade's
# repair swapped most of the start's own to SLVT, so a new register's reset
# path would otherwise be the block's worst.
set vt_swaps 0
foreach path [find_timing_paths -path_delay max -scenes func_slow -slack_max 40 -group_path_count 1000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        if {![dict exists $added_kinds $name] || [dict get $added_kinds $name] ne "logic"} continue
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] - stem]} continue
        $inst swapMaster [$db findMaster ${stem}SL]
        incr vt_swaps
    }
}
puts "eco2: $vt_swaps new cells swapped to SLVT"

hold_cells_free
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
hold_cells_barred

foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![dict exists $added_kinds [$inst getName]]} {
        dict set added_kinds [$inst getName] repair
    }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
dict for {name kind} $added_kinds {
    if {$kind eq "spare"} {
        [$block findInst $name] setPlacementStatus PLACED
    }
}

set rerouted [changed_nets]
destroy_wires $rerouted
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes placed
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end

# ============================================================================
# Routing
# ============================================================================

if {[info exists ::env(ECO2_STAGE)] && $::env(ECO2_STAGE) eq "global"} {
    puts "eco2: stopped after global routing"
    write_db $out_dir/eco2_global.odb
    exit
}

# A pin left without an access point (DRT-1231) can stop the router on a
# net the ECO did not touch. Those nets lose their wires too, and the router
# runs again.
set route_options [list -output_drc $out_dir/eco2_drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1]
if {[catch {detailed_route {*}$route_options} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set stuck {}
    foreach word [regexp -all -inline {\S+} $message] {
        set word [string trim $word {.,:;()'"}]
        set inst [$block findInst [lindex [split $word /] 0]]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend stuck [$net getName]
            }
        }
    }
    if {![llength $stuck]} {
        error "eco2: DRT-1231 names no cell of the block: $message"
    }
    puts "eco2: DRT-1231, wires of [llength [lsort -unique $stuck]] more nets destroyed"
    destroy_wires [lsort -unique $stuck]
    lappend rerouted {*}[lsort -unique $stuck]
    global_route -start_incremental
    global_route -end_incremental
    detailed_route {*}$route_options
}
global_connect

# ============================================================================
# Figures
# ============================================================================

set kinds [dict create logic 0 flop 0 tie 0 tree 0 scan 0 repair 0 spare 0]
dict for {name kind} $added_kinds {
    if {[$block findInst $name] ne "NULL"} {
        dict incr kinds $kind
    }
}
set moved {}
set removed {}
set resized {}
dict for {name start} $start_cells {
    lassign $start master location
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![string match FILLER* $master]} {
            lappend removed $name
        }
        continue
    }
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized "$name $master [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation]} {
        lappend moved $name
    }
}
puts "eco2: cells added [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
puts "eco2: start cells moved [llength $moved], removed [llength $removed], resized [llength $resized]"
foreach line $resized {
    puts "eco2: resized $line"
}
puts "eco2: nets rerouted [llength [lsort -unique $rerouted]]"

# New registers against the places they were given
foreach {unit group_name} $unit_groups {
    set box [lindex [[[$block findGroup $group_name] getRegion] getBoundaries] 0]
    puts [format "eco2: %s region x %.3f to %.3f um, y %.3f to %.3f um" $group_name \
              [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
              [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    set inside 0
    set members 0
    dict for {name kind} $added_kinds {
        set inst [$block findInst $name]
        if {$kind ni {logic flop tree} || ![string match "$unit.*" $name] && [$inst getGroup] eq "NULL"} continue
        incr members
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
            [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
            incr inside
        }
    }
    puts "eco2: $unit cells inside $group_name $inside of $members"
}
dict for {name kind} $added_kinds {
    if {$kind ne "flop"} continue
    set inst [$block findInst $name]
    set cell [$inst getBBox]
    set x [ord::dbu_to_microns [$cell xMin]]
    set y [ord::dbu_to_microns [$cell yMin]]
    set place "in no group"
    if {[$inst getGroup] ne "NULL"} {
        set box [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
        set outside [expr {max([$box xMin] - [$cell xMin], [$cell xMax] - [$box xMax], 0) +
                           max([$box yMin] - [$cell yMin], [$cell yMax] - [$box yMax], 0)}]
        set place [format "%.3f um outside %s" [ord::dbu_to_microns $outside] [[$inst getGroup] getName]]
    }
    set plain [string map {\\ {}} $name]
    foreach {register partner} $register_sides {
        if {[string first "$register\[" $plain] != 0} continue
        set bit [lindex [split [string range $plain [string length $register] end] \$] 0]
        foreach other [dict keys $start_cells] {
            if {[string first "$partner$bit" [string map {\\ {}} $other]] == 0} {
                lassign [[$block findInst $other] getLocation] partner_x partner_y
                set place [format "%.3f um from %s" \
                               [ord::dbu_to_microns [expr {abs($partner_x - [$cell xMin]) + abs($partner_y - [$cell yMin])}]] \
                               [string map {\\ {}} $other]]
            }
        }
    }
    puts [format "eco2: register %s at %.3f %.3f um, %s" $plain $x $y $place]
}

# Every cell the ECO added, by kind, for the layout picture
set listing [open $out_dir/eco2_cells.txt w]
dict for {name kind} $added_kinds {
    if {[$block findInst $name] ne "NULL"} {
        puts $listing "$kind\t$name"
    }
}
close $listing

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes eco2
foreach scene {func_fast func_ideal_fast shift_fast shift_ideal_fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
}
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

write_db  $out_dir/eco2.odb
write_def $out_dir/eco2.def
