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
# One round of the router's repair gives the slack over the stage's setup and hold margins
# (POWER_SETUP_MARGIN, POWER_HOLD_MARGIN) to smaller and slower cells, and the round is undone
# if it misses them. The clock tree stays as built.
recover_routed_area $::env(POWER_SETUP_MARGIN) $::env(POWER_HOLD_MARGIN)
filler_placement $::env(FILL_CELLS)
global_connect
annotate

check_placement -verbose

# Threshold voltage by slack
# An SLVT cell leaks about ten times as much as its LVT twin, which has the same footprint.
# Combinational SLVT cells off the clock network (a register's or a gate's twin would load the
# tree otherwise and move its arrivals) take their LVT twin one at a time, from the largest setup
# slack down, where the worst slack of the paths through the cell stays at POWER_VT_SLACK ps or
# more; otherwise the swap is undone. Every path that a swap slows runs through the swapped cell.
# The swaps are undone as a whole if they leave a scene under the stage's setup margin or add a
# pin over its slew or capacitance limit. No wire changes, so the parasitics stay as extracted.
proc worst_setup {} {
    tcl::mathfunc::min {*}[lmap scene [concat $::corners [lmap corner $::corners { string cat $corner _shift }]] {
        worst_slack -max -scene $scene
    }]
}
proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
proc cell_setup_slack {cell} {
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}
set violations [limit_violations]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [regexp {^(FILLER|TAP|DECAP|DFF|SDF|ICG|DLL|DHL|ASYNC)} $master]
        || [$inst isDoNotTouch]} continue
    set twin [regsub {_SL$} $master _L]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
    set cell [get_cells [$inst getName]]
    set clocked 0
    foreach pin [get_pins -of_objects $cell] {
        if {[sta::is_clock $pin]} { set clocked 1 }
    }
    if {$clocked} continue
    set slack [cell_setup_slack $cell]
    if {$slack eq "" || $slack < $::env(POWER_VT_SLACK)} continue
    lappend candidates [list $slack [$inst getName] $master $twin]
}
set swapped {}
foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry - name master twin
    replace_cell $name $twin
    set slack [cell_setup_slack [get_cells $name]]
    if {$slack eq "" || $slack < $::env(POWER_VT_SLACK)} {
        replace_cell $name $master
    } else {
        lappend swapped [list $name $master]
    }
}
set setup [worst_setup]
set now [limit_violations]
if {$setup < $::env(POWER_SETUP_MARGIN) || $now > $violations} {
    foreach entry $swapped { replace_cell {*}$entry }
    puts [format "threshold voltage: %d of %d SLVT cells swapped and undone (setup %.2f ps, %d pins over limits against %d)" \
        [llength $swapped] [llength $candidates] $setup $now $violations]
} else {
    puts [format "threshold voltage: %d of %d SLVT cells with %s ps or more to LVT, setup %.2f ps" \
        [llength $swapped] [llength $candidates] $::env(POWER_VT_SLACK) $setup]
}

report_slacks "after recovery"
report_design_area
foreach scene [concat $corners [lmap corner $corners { string cat $corner _shift }]] {
    if {[worst_slack -max -scene $scene] < $::env(POWER_SETUP_FLOOR) || [worst_slack -min -scene $scene] < $::env(POWER_HOLD_FLOOR)} {
        error "power recovery left $scene under the slack floors of $::env(POWER_SETUP_FLOOR) ps setup and $::env(POWER_HOLD_FLOOR) ps hold"
    }
}
file delete $results/5_1_power.spef
save_stage 5_1_power
