# The routed block at one corner, timed flat with its own functional constraints

source tests/top/common.tcl
set corner [require_env TOP_CORNER]
set corners [list $corner]
set clock_tree_built 1
source flow/common.tcl

# Layout, parasitics, constraints
# The parasitics are read ahead of the constraints, so the mean clock arrival that the
# port budgets count from is taken on extracted wires, as sign-off takes it.
read_db [require_file TOP_DATABASE]
read_spef [require_file TOP_SPEF]
read_sdc [require_file SDC_FILE]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set result [dict create corner $corner]

# Clock periods as the block's SDC defines them, for the top to take over
foreach clock {clk ring_clk} {
    dict set result periods $clock [get_property [get_clocks $clock] period]
}

# Reference registers
# Each budget counts from one register's clock pin, at its late arrival for an input's setup
# and an output's hold and at its early arrival for the other two.
foreach clock {clk ring_clk} {
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    if {$at < 0} { error "no reference register for $clock: $words" }
    set pin [lindex $words $at+1]
    dict set result reference $clock [dict create pin [get_full_name $pin] \
        early [rise_arrival $pin early] late [rise_arrival $pin late]]
    puts "reference $clock: [dict get $result reference $clock]"
}

# Clock insertion delay
# Register clock pins only, so the SRAM macros and the clock gates are left out.
foreach clock {clk ring_clk} {
    set early {}
    set late {}
    set middle {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set first [rise_arrival $pin early]
        set last [rise_arrival $pin late]
        lappend early $first
        lappend late $last
        lappend middle [expr {($first + $last) / 2.0}]
    }
    if {![llength $middle]} { error "no register clock pin of $clock is timed" }
    dict set result insertion $clock [dict create registers [llength $middle] \
        min [tcl::mathfunc::min {*}$early] mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
        max [tcl::mathfunc::max {*}$late]]
    puts "insertion $clock: [dict get $result insertion $clock]"
}

# Ports
set bits [port_bits [netlist_ports [require_file TOP_NETLIST] $::env(DESIGN_NAME)]]
dict set result ports [port_timing $bits]

# Common clock path credited against the reference register, which a model cannot carry
foreach bit $bits {
    lassign $bit name direction
    if {[port_group $name] in {clock reset}} continue
    foreach {check side} {setup max hold min} {
        if {[dict get $result ports $name $check] eq "INF"} continue
        dict set result ports $name crpr_$check [port_crpr [get_ports $name] $direction $side]
    }
}
write_result [require_env TOP_RESULT] $result
puts "flat $corner: [dict size [dict get $result ports]] ports written to $::env(TOP_RESULT)"
