# Router commands that the layout scripts call by a neutral name

# Layer range of single nets, which the global and detailed router and the repairs keep,
# and which nets behind new buffers take over.
proc keep_nets_on_layers {nets bottom top} {
    set_net_routing -layers $bottom-$top $nets
}
