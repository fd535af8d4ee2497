# Clock trees for clk and ring_clk, then repair at SS and FF

set corners {SS FF}
source flow/common.tcl
load_stage 3_3_place

# Tree
# The SRAM clock pins stay on clk and are balanced as sinks of the register tree. Each
# takes 25 fF, fifty flop clock pins, so the builder gives them leaf buffers of their own.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CTS_GATE_MAX_LEAVES)]} {
    source flow/gate_leaves.tcl
    center_gates_on_flops
    detailed_placement
}
set_cts_config -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
clock_tree_synthesis {*}$::env(CTS_SKEW_ARGS)
report_cts

# Gates without head buffers
# Only the settings of the low-power build name CTS_GATE_MAX_LEAVES.
if {[info exists ::env(CTS_GATE_MAX_LEAVES)]} {
    source $::env(CTS_HOOKS)
    set clock_tree_built 1
    read_constraints
    set max_span [expr {[info exists ::env(CTS_GATE_MAX_SPAN)] ? $::env(CTS_GATE_MAX_SPAN) : ""}]
    remove_gate_heads $::env(CTS_GATE_MAX_LEAVES) $::env(CTS_GATE_MAX_FLOPS) $max_span
    detailed_placement
    estimate_parasitics -placement
    even_out_clock_trees
    report_cts
}

# Buffers at the clock pins
# Where CTS_PIN_BUFFER_PORTS names clock ports, a CTS_PIN_BUFFER cell goes beside each pin on
# the south edge, between the port and the tree's root, which stays where the tree builder put
# it. The port then sees that buffer's input alone, not a trunk into the die: a timing model
# holds such a trunk as a lumped load on its clock pin, where a chip top's driver lags by more
# than it does on the block's resistive wire, so the model would come out kinder than the block
# at the ports. The buffers go in ahead of the root sizing, which measures the arrival through them.
if {[info exists ::env(CTS_PIN_BUFFER_PORTS)]} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(CTS_PIN_BUFFER)]
    if {$master eq "NULL"} { error "no cell $::env(CTS_PIN_BUFFER) for the clock pin buffers" }
    foreach port $::env(CTS_PIN_BUFFER_PORTS) {
        set bterm [$block findBTerm $port]
        set port_net [$bterm getNet]
        set loads [$port_net getITerms]
        if {[llength $loads] != 1} { error "$port drives [llength $loads] pins, not one root buffer" }
        set pin [$bterm getBBox]
        if {[$pin yMax] > [[$block getCoreArea] yMin]} { error "$port is not on the south edge, where its buffer would stand" }
        set trunk [odb::dbNet_create $block clknet_pin_$port]
        $trunk setSigType CLOCK
        set rule [$port_net getNonDefaultRule]
        if {$rule ne "NULL"} { $trunk setNonDefaultRule $rule }
        set buffer [odb::dbInst_create $block $master clkbuf_pin_$port]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
        $buffer setLocation $x [[$block getCoreArea] yMin]
        $buffer setPlacementStatus PLACED
        set load [lindex $loads 0]
        $load disconnect
        $load connect $trunk
        foreach term [$buffer getITerms] {
            if {[$term isInputSignal]} { $term connect $port_net }
            if {[$term isOutputSignal]} { $term connect $trunk }
        }
        puts "[$master getName] clkbuf_pin_$port beside the $port pin drives [[$load getInst] getName]"
    }
    detailed_placement
}

# Root sized to release 1.1's mean arrival
# A grade or build that the chip top clocks like release 1.1 reads that release's mean clock
# arrival at this stage (CTS_ARRIVAL_REFERENCE, written below by its own clock tree stage), and
# sizes its root and the buffer at its pin (CTS_PIN_BUFFER_CELLS), with a stage in front of the
# root if need be, to come within the limit by the same estimate.
if {[info exists ::env(CTS_ARRIVAL_REFERENCE)]} {
    source flow/gate_leaves.tcl
    set clock_tree_built 1
    read_constraints
    set reference [open $::env(CTS_ARRIVAL_REFERENCE)]
    set targets [string trim [read $reference]]
    close $reference
    if {[llength $targets] != 2 * [llength $corners] || [catch {dict keys $targets} keys] || [lsort $keys] ne [lsort $corners]} {
        error "$::env(CTS_ARRIVAL_REFERENCE) gives no mean arrival for each of $corners: $targets"
    }
    set pin_cells [expr {[info exists ::env(CTS_PIN_BUFFER_CELLS)] ? $::env(CTS_PIN_BUFFER_CELLS) : {}}]
    set off [size_clock_root $targets $::env(CTS_ROOT_CELLS) $::env(CTS_ARRIVAL_LIMIT) $pin_cells]
    if {$off > $::env(CTS_ARRIVAL_LIMIT)} {
        error [format "the mean clock arrival lies %.2f ps from release 1.1's, over the limit of %s ps" $off $::env(CTS_ARRIVAL_LIMIT)]
    }
    report_cts
}

# Constraints with the tree
# The port budgets count from the tree's mean arrival, so the SDC is read again now that
# the tree stands.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Macro clocks against the registers
# A macro clocked apart from its flops needs hold buffers on every input, so the stage
# stops if a macro clock pin lies further from the register mean than the skew bound.
set late_macros 0
set means {}
foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    lappend means $corner [format %.2f $mean]
    foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
        if {![regexp {clk$} [get_name $pin]]} continue
        with_output_to_variable report { report_arrival -scene $corner $pin }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set offset [expr {($early + $late) / 2 - $mean}]
        puts [format "%s %s %+.1f ps from the register mean" $corner [get_full_name $pin] $offset]
        if {abs($offset) > $::env(CTS_MAX_SKEW)} { incr late_macros }
    }
}
if {$late_macros} { error "$late_macros macro clock pins lie over $::env(CTS_MAX_SKEW) ps from the register mean" }

# The mean arrival at the registers, which other builds may take as their target
set report [open $reports/clock_mean.txt w]
puts $report $means
close $report

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
read_shift_mode
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach scene [concat $corners [lmap corner $corners { string cat $corner _shift }]] {
    puts "scene $scene"
    report_checks -path_delay min_max -scenes $scene -format slack_only
}
report_design_area
if {[info exists ::env(CTS_GATE_MAX_LEAVES)]} {
    foreach corner $corners { puts [format "mean clock arrival at %s: %.2f ps" $corner [mean_clock_arrival clk $corner]] }
}
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/cts_hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/cts_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

save_stage 4_cts
