# ----------------------------------------------------------------------------
# bus_nets.tcl : host-path bus nets and their planned layers
# ----------------------------------------------------------------------------

# Each bus starts at its input pins and at the outputs of its registers in
# the three columns. Its nets run from there through buffers and inverters
# up to the next register, logic gate or output pin, and back from each
# register's data pin through buffers and inverters to the gate that drives
# it, which can stand far from the register (a reset gate beside the
# register before it).
set bus_plan {
    M5-M6 {
        ports     {hc_req_data fab_cpl_data}
        registers {u_req.west_data u_req.merge_data u_req.fab_req_data
                   u_cpl.east_data u_cpl.dbg_cpl_data u_cpl.hc_cpl_data}
    }
    M4-M5 {
        ports     {hc_req_valid hc_req_write hc_req_addr hc_req_len hc_req_tag hc_cpl_credit
                   fab_req_credit fab_req_dbg_credit fab_cpl_valid fab_cpl_tag fab_cpl_last fab_cpl_status}
        registers {u_req.west_valid u_req.west_write u_req.west_addr u_req.west_len u_req.west_tag
                   u_req.merge_valid u_req.merge_write u_req.merge_addr u_req.merge_len u_req.merge_tag
                   u_req.fab_req_valid u_req.fab_req_write u_req.fab_req_addr u_req.fab_req_len
                   u_req.fab_req_tag u_req.credit_east u_req.credit_centre u_req.hc_req_credit
                   u_req.debug_credit_in
                   u_cpl.east_host_valid u_cpl.east_tag u_cpl.east_last u_cpl.east_status
                   u_cpl.divert_host_valid u_cpl.divert_tag u_cpl.dbg_cpl_last u_cpl.dbg_cpl_status
                   u_cpl.hc_cpl_valid u_cpl.hc_cpl_tag u_cpl.hc_cpl_last u_cpl.hc_cpl_status
                   u_cpl.credit_west u_cpl.credit_centre u_cpl.fab_cpl_credit u_cpl.fab_cpl_dbg_credit}
    }
}

# A register matches a name when its own name, without the escapes and the
# suffix that synthesis adds, is that name or that name with a bit index
proc bus_register {name names} {
    set name [string map {\\ {}} $name]
    regexp {^([^$]+)} $name -> name
    regsub {\[\d+\]$} $name {} name
    return [expr {$name in $names}]
}

proc buffer_or_inverter {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

set block [ord::get_db_block]
set bus_nets [dict create]
dict for {layers plan} $bus_plan {
    set starts {}
    set ends {}
    foreach bterm [$block getBTerms] {
        regsub {\[\d+\]$} [$bterm getName] {} port
        if {$port in [dict get $plan ports] && [$bterm getNet] ne "NULL"} {
            lappend starts [$bterm getNet]
        }
    }
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {![bus_register [$inst getName] [dict get $plan registers]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend starts [$iterm getNet]
            }
        }
        set data [$inst findITerm D]
        if {[$data getNet] ne "NULL"} {
            lappend ends [$data getNet]
        }
    }

    set nets {}
    set seen [dict create]
    while {[llength $starts]} {
        set net [lindex $starts end]
        set starts [lrange $starts 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![buffer_or_inverter [$iterm getInst]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend starts [$output getNet]
                }
            }
        }
    }
    while {[llength $ends]} {
        set net [lindex $ends end]
        set ends [lrange $ends 0 end-1]
        if {![dict exists $seen [$net getName]]} {
            dict set seen [$net getName] 1
            lappend nets [$net getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] || ![buffer_or_inverter [$iterm getInst]]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend ends [$input getNet]
                }
            }
        }
    }
    dict set bus_nets $layers $nets
    puts "buses: [llength $nets] nets on $layers"
}
