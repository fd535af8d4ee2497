# Repair, legal placement and the placed estimate at SS

source flow/common.tcl
load_stage 3_2_scan_stitch

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Every supply pin on its net
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { error "$unconnected supply pins are not connected" }

# Every endpoint timed
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "placement has unconstrained endpoints"
}

# Placed estimate
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

save_stage 3_3_place
write_def $results/3_3_place.def
