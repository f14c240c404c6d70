# ----------------------------------------------------------------------------
# eco4_supplies.tcl : supply pins of new cells, as in release 2.2
# ----------------------------------------------------------------------------

# A session that reads a DEF has no global connection rules, so every supply
# pin is joined to VDD or VSS by its kind. Each is a special connection and
# the supplies are wildcard nets, so the DEF writes them as release 2.2's
# final DEF does, ( * VDD ) and ( * VSS ).
proc eco4_supplies {} {
    set block [ord::get_db_block]
    set supply [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [dict get $supply $kind]
            }
            $iterm setSpecial
        }
    }
    foreach net [dict values $supply] {
        $net setWildConnected
    }
}
