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

# Spare cells
# A spare that a fix has put to use is part of the design and counts in both shares. The
# unused ones stand with their inputs tied and count in neither.
set used [used_spares $block]
set spares [spare_count $block]
puts "spare cells (spare_*): [dict size $used] used and counted, [expr {$spares - [dict size $used]}] unused and left out of the Vt and gating shares"

proc left_out {inst} {
    expr {[is_spare $inst] && ![dict exists $::used [$inst getName]]}
}

# SLVT share
# Physical cells (taps, fill, end caps) and macros are not counted.
set counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} continue
    if {[left_out $inst]} continue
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

# Flops that may stay ungated
# The kinds are those of the specification, section Clock gating. A register is matched by its
# instance name with the escapes, the synthesis suffix after "$" and every index removed, so
# g_bank[3].u_bank.s12_valid$_SDFFE_PP0P_ becomes g_bank.u_bank.s12_valid. Any other ungated
# flop belongs to a register bank that has lost its gate.
set ungated_kinds {
    "valid bit" {
        *valid* *.read_last u_retire.out_full
    }
    "hold flop" {
        u_stall.hold u_stall.hold_* u_stall.underflow_q u_stall.slot_busy_q u_stall.backpressure_q
        u_merge.chold
    }
    "synchronizer" {
        u_core_reset.* u_ring_reset.* *.u_sync_*.meta *.u_sync_*.sync
    }
    "control flop" {
        u_trace.write_ptr u_trace.read_ptr u_trace.count u_merge.s8_pass
        u_ring.wr_bin u_ring.wr_gray u_ring.rd_bin u_ring.rd_gray
        u_ring.fifo_req u_ring.fifo_cleared u_ring.core_fifo_rst u_ring.core_reset_flag
        u_ring.mirror_req u_ring.mirror_ack_q u_ring.mirror_dirty
        u_ring.snap_pending u_ring.snap_serve u_ring.snap_taken
        u_ring.swap_sent u_ring.swap_taken u_ring.gather_mask u_ring.out_write_q u_ring.out_ack_q
        u_map.serve_q u_map.pending_q u_map.part_mask u_map.write_pending u_map.read_map
        g_bank.u_bank.rr_fresh u_input.mark_err u_retire.row_done
        u_retire.out_row_last_q u_retire.out_stripe_last_q
    }
}

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc register_name {inst} {
    set name [plain_name $inst]
    regsub {\$.*$} $name "" name
    regsub -all {\[[0-9]+\]} $name "" name
    return $name
}

proc ungated_kind {inst} {
    set name [register_name $inst]
    foreach {kind patterns} $::ungated_kinds {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $kind }
        }
    }
    return ""
}

# Gated flops
set flops 0
set gated 0
set ungated {}
set allowed [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [left_out $inst]} continue
    incr flops
    lassign [clock_of $inst] port behind_gate
    if {$behind_gate} {
        incr gated
        continue
    }
    lappend ungated [$inst getName]
    set kind [ungated_kind $inst]
    if {$kind eq ""} {
        violation ungated "[plain_name $inst] has no clock gate and is no valid bit, hold flop, synchronizer or control flop"
    } else {
        dict incr allowed $kind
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
    set by_kind {}
    foreach {kind patterns} $ungated_kinds {
        lappend by_kind "[expr {[dict exists $allowed $kind] ? [dict get $allowed $kind] : 0}] ${kind}s"
    }
    passed ungated "[llength $ungated] flops without a gate: [join $by_kind {, }]"
}

finish
