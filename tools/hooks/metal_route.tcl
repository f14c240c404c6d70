# ----------------------------------------------------------------------------
# metal_route.tcl : laypnr detailed route that adds no cell
# ----------------------------------------------------------------------------

# laypnr's detailed_route also cures antenna violations, with a diode or a
# repeater where it sees fit. On a metal-only change metal bridges alone
# may do it, so the route gets -bridge_antennas beside the flow's options.
detailed_route {*}$::route_options -bridge_antennas
