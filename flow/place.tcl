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

# Port buffers kept beside their pins
# Where PORT_BUFFERS_KEPT is 1, each port's buffer moves beside its pin, and no repair of this
# or a later stage touches the nets between the ports and their buffers, or the buffers.
# Otherwise a port's first cell may stand by its loads, and a timing model holds the wire up to
# it as a lumped load on its pin, where a chip top's driver lags by more than on the block's
# wire. The clock ports get their buffers with the tree.
if {[info exists ::env(PORT_BUFFERS_KEPT)] && $::env(PORT_BUFFERS_KEPT)} {
    set kept 0
    foreach port [get_ports *] {
        if {[get_name $port] in {clk ring_clk}} continue
        if {[[[ord::get_db_block] findBTerm [get_name $port]] getSigType] in {POWER GROUND}} continue
        set net [get_nets -of_objects $port]
        set direction [get_property $port direction]
        set cells [get_cells -of_objects [get_pins -of_objects $net -filter "direction == [expr {$direction eq "input" ? "input" : "output"}]"]]
        if {[llength $cells] != 1} { error "port [get_name $port] has [llength $cells] buffers, not one" }
        set_dont_touch $net
        set_dont_touch $cells
        # The buffer moves to the pin, inside the core; repair_design and the legalizer follow.
        set buffer [[ord::get_db_block] findInst [get_name $cells]]
        set pin [[[ord::get_db_block] findBTerm [get_name $port]] getBBox]
        set core [[ord::get_db_block] getCoreArea]
        set box [$buffer getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $buffer setLocation $x $y
        incr kept
    }
    puts "port nets and buffers kept beside their pins: $kept"
}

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
