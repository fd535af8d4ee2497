# Router commands that the layout scripts call by a neutral name

# Layer range of single nets, which the global and detailed router and the repairs keep,
# and which nets behind new buffers take over.
proc keep_nets_on_layers {nets bottom top} {
    set_net_routing -layers $bottom-$top $nets
}

# Drops the layer ranges of keep_nets_on_layers, so that the detailed router leaves the
# existing wires of those nets where they are.
proc release_net_layers {nets} {
    set_net_routing -reset $nets
}
