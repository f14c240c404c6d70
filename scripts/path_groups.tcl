# ----------------------------------------------------------------------------
# path_groups.tcl : worst slack of named path groups
# ----------------------------------------------------------------------------
# Usage: GROUP_DEF=FILE GROUP_SPEF=FILE GROUP_SDC=FILE GROUP_CORNER=SS|FF
#        GROUP_MODE=NAME [GROUP_NEW_REGISTERS=PATTERN] openroad -exit scripts/path_groups.tcl
#
# One corner and one mode a session, setup at SS and hold at FF. A group is
# the paths from the pins that its first pattern matches to the pins that
# its second matches; an empty pattern takes every start or end.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(GROUP_CORNER)
set mode     $::env(GROUP_MODE)

# ============================================================================
# Groups
# ============================================================================

# Release 2.3's new registers, unless GROUP_NEW_REGISTERS names those of
# another release
set new_registers {^u_ring\.u_in\.(walk_mode|overflow_armed|resume_pointer|resume_cycle|last_pointer|overflow_dropped|walk_seen|walk_last|walker_load)|^u_ring\.u_in_walker\.trb_cycle}
if {[info exists ::env(GROUP_NEW_REGISTERS)] && $::env(GROUP_NEW_REGISTERS) ne ""} {
    set new_registers $::env(GROUP_NEW_REGISTERS)
}
set groups [list \
    "merge stage"             {/CLK$}                             {^u_req\.merge_valid[^/]*/D$} \
    "merge select"            {^u_req\.insert_allowed[^/]*/CLK$}  {^u_req\.merge_[^/]*/D$} \
    "insert_allowed"          {/CLK$}                             {^u_req\.insert_allowed[^/]*/D$} \
    "TRB cache read"          {^u_trbc\.[^/]*u_macro/}            {} \
    "IN unit, new registers"  {}                                  "($new_registers)\[^/\]*/D\$" \
    "IN unit, from new ones"  "($new_registers)\[^/\]*/CLK\$"     {} \
    "IN unit"                 {}                                  {^u_ring\.u_in\.[^/]*/D$} \
    "IN ring walker"          {}                                  {^u_ring\.u_in_walker\.[^/]*/D$} \
    "port mux"                {}                                  {^u_mux\.[^./]*/D$} \
    "control endpoint"        {}                                  {^u_mux\.u_control\.[^/]*/D$} \
    "transmit queue"          {}                                  {^u_mux\.u_transmit\.[^/]*/D$} \
]

# ============================================================================
# Design at the corner
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Standard cells first, since the first file sets ps and fF
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_def $::env(GROUP_DEF)
read_spef $::env(GROUP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)

# ============================================================================
# Worst slack of each group
# ============================================================================

set pin_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend pin_names [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
}

proc matching_pins {pattern} {
    set found {}
    foreach name [lsearch -all -inline -regexp $::pin_names $pattern] {
        lappend found [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    return $found
}

set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
puts [format "group %s %s %-24s %s %8.1f ps" $corner $mode "all" $check [worst_slack -$delay]]
foreach {name from to} $groups {
    # A group whose pins the layout lacks, such as new registers in an
    # older release, is printed as absent
    set options {}
    foreach {option pattern} [list -from $from -to $to] {
        if {$pattern eq ""} continue
        set pins [matching_pins $pattern]
        if {![llength $pins]} {
            break
        }
        lappend options $option $pins
    }
    if {($from ne "" && "-from" ni $options) || ($to ne "" && "-to" ni $options)} {
        puts [format "group %s %s %-24s %s %8s" $corner $mode $name $check "absent"]
        continue
    }
    set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts [format "group %s %s %-24s %s %8s" $corner $mode $name $check "none"]
        continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    puts [format "group %s %s %-24s %s %8.1f ps  %s -> %s" $corner $mode $name $check [get_property $worst slack] \
              [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
