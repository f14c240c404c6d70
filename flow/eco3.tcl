# ----------------------------------------------------------------------------
# eco3.tcl : release 2.2 metal-only ECO on release 2.1's database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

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

set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set start_nets [$net getName] [net_signature $net]
    }
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ============================================================================
# Mapping onto spare cells
# ============================================================================

# The netlist of the start, with places, for the mapping script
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

set liberty_files {}
foreach vt {R L SL} {
    foreach group [list INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                       AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
                       SEQ_${vt}VT_SS_nldm_220123.lib] {
        lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
lappend liberty_files $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib

# Each new register stands beside the start register whose write rule it
# shares, and takes its data bit in place of the partner's bit 0. The merge
# select and insert_allowed keep their cones free of new loads.
set register_sides {
    u_regs.pause_q      u_regs.gap_q[0]      2
    u_core_regs.pause_q u_core_regs.gap_q[0] 2
}
set protected_registers {u_req.insert_allowed}

set map_options {}
foreach {register partner bit} $register_sides {
    lappend map_options --beside $register=$partner:$bit
}
foreach register $protected_registers {
    lappend map_options --protect $register
}

set edits_file $out_dir/eco3_edits.txt
exec python3 [file join [file dirname $flow_dir] scripts eco3_map.py] \
    --old $::env(ECO3_START_NETLIST) --new $::env(ECO3_NETLIST) --start $cells_file \
    --liberty {*}$liberty_files --edits $edits_file --report $out_dir/eco3_map.rpt \
    --threads $flow_threads --dbu [$block getDbUnitsPerMicron] {*}$map_options >@ stdout 2>@ stderr

# ============================================================================
# Connections
# ============================================================================

source $flow_dir/bus_nets.tcl
source $::env(FLOW_HOOKS)/bus_layers.tcl

global_route -start_incremental
estimate_parasitics -global_routing
report_scenes start

# A used spare is a functional cell from here on, so it loses the
# do-not-touch mark that kept repair away from it. Each pin leaves its old
# net, a spare input its group's tie net.
set used_spares {}
set source [open $edits_file r]
foreach line [split [read $source] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        net {
            set net [odb::dbNet_create $block [lindex $fields 1]]
            $net setSigType SIGNAL
        }
        spare {
            set inst [$block findInst [lindex $fields 1]]
            $inst setDoNotTouch 0
            lappend used_spares $inst
        }
        pin {
            lassign $fields - name pin net_name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco3: no cell $name"
            }
            set iterm [$inst findITerm $pin]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "eco3: no net $net_name for $name/$pin"
            }
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {[$iterm getNet] ne "NULL"} {
                set old [$iterm getNet]
                set old_kept [$old isDoNotTouch]
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch $old_kept
            }
            set net_kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm connect $net
            $net setDoNotTouch $net_kept
            $inst setDoNotTouch $kept
        }
    }
}
close $source

set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_signature $net]} {
        lappend rerouted $name
    }
}
set rerouted [lsort $rerouted]

# The touched nets are routed again in a session of their own, which knows
# no bus plan
dict for {layers nets} $bus_nets {
    foreach name $rerouted {
        if {$name in $nets} {
            error "eco3: bus net $name would leave the layers $layers"
        }
    }
}
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco3: [llength $used_spares] spare cells used, [llength $rerouted] nets touched"

# Timing of the new and changed endpoints on the router's estimate: the data
# pins of the used spare flops and of the start registers that the mapping
# reconnected upstream
set endpoints {}
foreach inst $used_spares {
    if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R"} {
        lappend endpoints [$inst getName]/D
    }
}
set report [open $out_dir/eco3_map.rpt r]
foreach line [split [read $report] \n] {
    if {[regexp {^  changed reg:(\S+)$} $line -> name]} {
        lappend endpoints [string map {[ \\[ ] \\]} $name]/D
    }
}
close $report
set listing [open $out_dir/eco3_endpoints.txt w]
puts $listing [join $endpoints \n]
close $listing

estimate_parasitics -global_routing
report_scenes global
foreach scene {func_slow func_fast func_ideal_fast shift_slow shift_fast shift_ideal_fast} {
    set kind [expr {[string match *slow $scene] ? "max" : "min"}]
    foreach endpoint $endpoints {
        set path [find_timing_paths -path_delay $kind -scenes $scene -to [get_pins $endpoint]]
        puts [format "eco3 global %s %s: %.1f ps" $scene $endpoint [get_property [lindex $path 0] slack]]
    }
}
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end

# ============================================================================
# Figures
# ============================================================================

set moved {}
set removed {}
set resized {}
set added {}
dict for {name start} $start_cells {
    lassign $start master location orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
        continue
    }
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added [$inst getName]
    }
}
set kinds [dict create]
foreach inst $used_spares {
    dict incr kinds [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {}]
}
puts "eco3: spare cells used [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
puts "eco3: cells added [llength $added], removed [llength $removed], moved [llength $moved], resized [llength $resized]"
puts "eco3: nets rerouted [llength $rerouted]"
set listing [open $out_dir/eco3_nets.txt w]
puts $listing [join $rerouted \n]
close $listing

# The touched nets leave without wires, to be routed around every other
# net's wiring
write_def $out_dir/eco3_patched.def
