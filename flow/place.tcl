# Repair, legal placement and the placed estimate at SS

source flow/common.tcl
load_stage 3_2_scan_stitch

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Port buffers
# Sign-off wants a buffer at every port that switches. The scan inputs and test_mode are
# held by case analysis in functional timing, which buffer_ports passes by, so they get
# theirs one by one.
buffer_ports
set port_buffers 0
foreach port [get_ports {scan_in[*] test_mode}] {
    set name [regsub -all {[^A-Za-z0-9]} [get_name $port] _]
    insert_buffer -net [get_name [get_nets -of_objects $port]] -buffer_cell $::env(PORT_BUFFER) \
        -buffer_name ${name}_buffer -net_name ${name}_buffered
    incr port_buffers
}
puts "held inputs buffered: $port_buffers"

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
