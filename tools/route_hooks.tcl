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

# Gives the slack of the routed design over the margins for smaller and slower cells, routes
# the nets that changed and extracts them again, in one round that is undone if it fails.
proc recover_routed_area {setup_margin hold_margin} {
    if {[info exists ::env(POWER_TEST)]} { set_power_test {*}$::env(POWER_TEST) }
    repair_routed_timing -recover -rounds 1 -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
}

# Takes up a detailed route that ended with violations left. Under a limit on its wall time the
# router goes on making new starts while they gain, where it would otherwise stop after its set rounds.
proc continue_detailed_route {seconds report} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_time_limit $seconds -output_drc $report -verbose 1
}

# Repairs hold on the routed design against its extracted parasitics, routes the nets that
# changed and extracts them again, in rounds that are undone if they fail.
proc repair_routed_hold {hold_margin} {
    repair_routed_timing -rounds 1 -skip_design -hold_margin $hold_margin \
        -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
}
