# ----------------------------------------------------------------------------
# grid.tcl : M1/M2 rails, M9 straps, stacks to rails and macros
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================

define_pdn_grid -name core -voltage_domains Core -pins M9

# Rails on every row boundary
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# One M9 strap of each net every 5.4 um. At that pitch every 8.36 um macro
# has at least one strap of each net across it.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# M8 runs parallel to the rails, and the grid generator neither passes a
# stack through an M8 strap nor lands one beside a strap of the other net:
# every rail under an M8 strap was cut off. M8 therefore carries no strap.

add_pdn_connect -grid core -layers {M1 M2}

# Stacks from M9 to the rails. Two columns of cuts keep each stack narrow, so
# the vertical routing layers lose little under the straps; the wider cut
# pitch keeps the V6 cuts apart.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# The register files' supplies are horizontal M4 bars: the M9 straps above
# reach them by stacks. These carry a macro's whole current, so they take
# eight columns of cuts; with two, the TRB cache macros dropped 2.7% in a
# static estimate against under 0.1% for the standard cells.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
    }
}
define_pdn_grid -name macros -voltage_domains Core -macro -cells $macro_masters \
    -halo {1.08 0.27 1.08 0.27}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 8 -cut_pitch 0.114

pdngen
