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

# Map data buses
# The write data of both maps and the read data of the far map run up to 80 um along the
# map pin edges and turn at the map corners, where the global route overflowed by a track
# or two. These nets, with the buffers and delay cells in line with them, keep to M4 and
# above, which leaves M2 and M3 to the wiring of the cells beside the maps.
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        switch [$mterm getSigType] {
            CLOCK { return 0 }
            SIGNAL {
                if {[$mterm getIoType] eq "INPUT"} { incr inputs }
                if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
            }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} { return $iterm }
    }
}

set bus_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^(wd_in|rd_out)\[} $pin]} continue
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [dict exists $bus_nets [$net getName]]} continue
            dict set bus_nets [$net getName] 1
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {![is_repeater $cell]} continue
                if {[string match wd_in* $pin] && [$other isOutputSignal]} {
                    lappend nets [[signal_pin $cell INPUT] getNet]
                } elseif {[string match rd_out* $pin] && [$other isInputSignal]} {
                    lappend nets [[signal_pin $cell OUTPUT] getNet]
                }
            }
        }
    }
}
puts "map data nets kept to M4 and above: [dict size $bus_nets]"
source $::env(ROUTE_HOOKS)
keep_nets_on_layers [get_nets [dict keys $bus_nets]] M4 $::env(MAX_ROUTING_LAYER)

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
# set limit overflow the reserve for detailed routing.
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

# The router stops after its set rounds even where violations are left, which crowded pins
# such as those at the map macros' edge can cause. Such a route is taken up again with a time
# limit, under which the router keeps making new starts while they gain. The stage stops if
# that does not close it either.
proc violations_left {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

set left [violations_left $reports/route_drc.rpt]
if {$left > 0} {
    puts "detailed route: $left violations left, routing again"
    continue_detailed_route 1200 $reports/route_drc.rpt
    set left [violations_left $reports/route_drc.rpt]
    if {$left > 0} { error "detailed route left $left violations" }
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 5_route
