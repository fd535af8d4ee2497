# Hold repair on the routed layout, against extracted parasitics, with the nets that change
# routed again

set corners {SS FF}
set clock_tree_built 1
source flow/common.tcl
source $::env(ROUTE_HOOKS)
load_stage 5_route
read_shift_mode

# Extracted parasitics for every scene, as the final stage reads them
proc annotate {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::results/5_1_hold.spef
    foreach scene [concat $::corners [lmap corner $::corners { string cat $corner _shift }]] {
        read_spef -corner $scene $::results/5_1_hold.spef
    }
}

proc report_slacks {label} {
    foreach scene [concat $::corners [lmap corner $::corners { string cat $corner _shift }]] {
        puts [format "%s %s: setup %.2f ps, hold %.2f ps" $label $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

annotate
report_slacks "before repair"

# Repair
# The flow's hold repair works on estimated wires, and a few shift paths from the scan inputs
# come out just under zero at FF once the wires are extracted. One round of the router's repair
# mends them to the flow's hold margin and routes the nets that changed.
repair_routed_hold $::env(HOLD_MARGIN)
filler_placement $::env(FILL_CELLS)
global_connect
annotate
check_placement -verbose

report_slacks "after repair"
report_design_area
foreach scene [concat $corners [lmap corner $corners { string cat $corner _shift }]] {
    if {[worst_slack -min -scene $scene] < 0} { error "hold repair left $scene at [worst_slack -min -scene $scene] ps" }
}
file delete $results/5_1_hold.spef
save_stage 5_1_hold
