# Global route, repair on routed estimates, detailed route and fill

set corners {SS FF}
set clock_tree_built 1
source flow/common.tcl
load_stage 4_cts

set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The reserve for detailed routing shrinks with height, since pin access crowds the lower
# layers and M6 and M7 carry long straight wires.
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}

# Global route
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed estimates
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
read_shift_mode
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Final global route
# The repaired placement is routed afresh, and the stage stops if more gcell edges than the
# set limit overflow the reserve for detailed routing. The pin corners of the map macros
# leave a few edges over by one track, which detailed routing closes.
tee -variable routing { global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose }
if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routing -> overflow]} {
    error "the global route printed no congestion table"
}
puts "global route overflow: $overflow gcell edges"
if {$overflow > $::env(ROUTE_OVERFLOW_EDGES)} {
    error "global route overflow on $overflow gcell edges, over the limit of $::env(ROUTE_OVERFLOW_EDGES)"
}

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach scene [concat $corners [lmap corner $corners { string cat $corner _shift }]] {
    puts "scene $scene"
    report_checks -path_delay min_max -scenes $scene -format slack_only
}
report_checks -path_delay max -group_path_count 20 -format end > $reports/groute_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/groute_hold_ends.txt

# Antennas
# The kit's LEFs give no antenna rules and no diode, so the check must find nothing.
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} { error "$antennas antenna violations on the global routes" }

# Detailed route
# Signals stay on M2 to M7, and M8 and M9 keep to the supply mesh.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/route_drc.rpt -verbose 1

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 5_route
