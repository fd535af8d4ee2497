# Vt mix and clock gating of a netlist

source [file join [file dirname [info script]] common.tcl]

set settings [read_settings [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]]
set netlist [require_env CHECK_NETLIST]
read_views [dict get $settings PLATFORM_DIR]
# The checks need no timing views, so the warning for each cell without one is muted.
suppress_message ORD 2011
read_verilog $netlist
link_design [dict get $settings DESIGN_NAME]
set block [ord::get_db_block]
puts "netlist $netlist"

# SLVT share
# Physical cells (taps, fill, end caps) and macros are not counted.
set counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts other]}]
if {$cells == 0} {
    violation slvt "the netlist holds no standard cells"
} else {
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    set figures [format "SLVT %d of %d cells, %.1f%% (LVT %d, RVT %d), limit 35%%" \
        [dict get $counts SL] $cells $share [dict get $counts L] [dict get $counts R]]
    if {$share > 35.0} { violation slvt $figures }
    if {[dict get $counts other]} { violation slvt "[dict get $counts other] cells of no known Vt flavour" }
    passed slvt $figures
}

# Gated flops
set flops 0
set gated 0
set ungated {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    incr flops
    lassign [clock_of $inst] port behind_gate
    if {$behind_gate} {
        incr gated
    } else {
        lappend ungated [$inst getName]
    }
}
if {$flops == 0} {
    violation gating "the netlist holds no flops"
} else {
    set share [expr {100.0 * $gated / $flops}]
    set figures [format "%d of %d flops behind a clock gate, %.1f%%, at least 90%%" $gated $flops $share]
    if {$share < 90.0} {
        violation gating $figures
        foreach name [lrange $ungated 0 9] { violation gating "ungated: $name" }
    }
    passed gating $figures
}

finish
