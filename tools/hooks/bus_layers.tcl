# ----------------------------------------------------------------------------
# bus_layers.tcl : laypnr layer ranges for the host-path bus nets
# ----------------------------------------------------------------------------

# flow/bus_nets.tcl has chosen the nets; set_net_routing holds the global
# and detailed router to each range, and nets behind new buffers inherit it
dict for {layers nets} $::bus_nets {
    set_net_routing -layers $layers $nets
}
