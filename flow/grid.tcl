# ----------------------------------------------------------------------------
# grid.tcl : M1/M2 rails, M7 risers, M8/M9 mesh, macro stacks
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

# M8 runs parallel to the rails, and the grid generator builds no stack through
# an M8 strap, so a rail under one would stay unconnected. The rails therefore
# rise to upright M7 straps, whose stacks pass only the empty M3 to M6, and the
# M7 straps join the M8 and M9 mesh where they cross M8. The M7 width is one of
# the layer's wide-wire widths, and the pitch leaves at least one strap of each
# net across every 8.36 um macro.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2 -snap_to_grid

# The mesh: M8 across, M9 upright, 1.6 um straps of each net every 5.4 um
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}

# Stacks from the rails to M7. Two columns of cuts keep each stack narrow, so
# the routing layers between lose little; the cut pitch keeps the V6 cuts
# apart, as the kit's spacing rule asks.
add_pdn_connect -grid core -layers {M2 M7} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# The register files' supplies are horizontal M4 bars every 0.768 um for each
# net. The M7 straps that cross a macro reach every bar by stacks, which pass
# only M5 and M6. These stacks carry a macro's whole current, so they take
# eight columns of cuts.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
    }
}
define_pdn_grid -name macros -voltage_domains Core -macro -cells $macro_masters \
    -halo {1.08 0.27 1.08 0.27}
add_pdn_connect -grid macros -layers {M4 M7} -max_columns 8 -cut_pitch 0.114

pdngen
