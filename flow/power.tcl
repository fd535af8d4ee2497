# Power recovery on the routed layout: smaller cells and higher threshold voltage on paths
# with slack, with the nets that change routed again and extracted

set corners {SS FF}
set clock_tree_built 1
source flow/common.tcl
source $::env(ROUTE_HOOKS)
load_stage 5_route
read_shift_mode

# Extracted parasitics for every scene, as the final stage reads them
proc annotate {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::results/5_1_power.spef
    foreach scene [concat $::corners [lmap corner $::corners { string cat $corner _shift }]] {
        read_spef -corner $scene $::results/5_1_power.spef
    }
}
annotate

proc report_slacks {label} {
    foreach scene [concat $::corners [lmap corner $::corners { string cat $corner _shift }]] {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        puts [format "%s %s: setup %.2f ps, hold %.2f ps" $label $scene $setup $hold]
    }
}
report_slacks "before recovery"
report_design_area

# Stall and broadcast repeaters
# The hold flops and the broadcast registers each drive a whole region within one cycle and
# close without a timing exception, so the buffers of their nets keep the sizes that routing
# gave them.
set sources [get_cells {u_stall.hold$* u_stall.hold_merge$* u_stall.hold_north$* u_stall.hold_south$* u_merge.chold$* u_trace.bc_*}]
if {![llength $sources]} { error "no stall or broadcast registers found" }
set kept {}
set nets [get_nets -of_objects [get_pins -of_objects $sources -filter "direction == output"]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp {^(BUF|INV|HB)} $master] || [lsearch -exact $kept $cell] >= 0} continue
        lappend kept $cell
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
}
set_dont_touch $kept
puts "stall and broadcast repeaters kept: [llength $kept]"

# Recovery
# One round of the router's repair gives the slack over the flow's setup and hold margins to
# smaller and slower cells, and the round is undone if it misses them. The clock tree stays as
# built.
recover_routed_area $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
filler_placement $::env(FILL_CELLS)
global_connect
annotate

check_placement -verbose

report_slacks "after recovery"
report_design_area
foreach scene [concat $corners [lmap corner $corners { string cat $corner _shift }]] {
    if {[worst_slack -max -scene $scene] < $::env(POWER_SETUP_FLOOR) || [worst_slack -min -scene $scene] < $::env(POWER_HOLD_FLOOR)} {
        error "power recovery left $scene under the slack floors of $::env(POWER_SETUP_FLOOR) ps setup and $::env(POWER_HOLD_FLOOR) ps hold"
    }
}
file delete $results/5_1_power.spef
save_stage 5_1_power
