# Timing-driven global placement

source flow/common.tcl
load_stage 2_4_scan

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage 3_1_global_place
