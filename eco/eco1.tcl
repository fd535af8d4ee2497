# ECO 1 on release 1.0's routed database: stripe mark rule and ID revision, in metal alone

set corners {SS FF}
set clock_tree_built 1
source flow/common.tcl
read_db $::env(ECO_START)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/eco.txt w]

proc note {text} {
    puts $text
    puts $::report $text
}

proc micron {value} { expr {double($value) / $::dbu} }

# Instance names hold escaped brackets, which the pattern gives plain.
proc find_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one instance like $pattern, found [llength $found]" }
    lindex $found 0
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $name" }
    return $iterm
}

proc master_of {inst} { [$inst getMaster] getName }

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driving cell"
}

# The cell behind a net, past buffers and hold delay cells
proc logic_driver {net} {
    set inst [driver $net]
    while {[regexp {^(BUF|HB)} [master_of $inst]]} {
        set inst [driver [[pin $inst A] getNet]]
    }
    return $inst
}

# The port behind a net, past buffers, or nothing
proc source_port {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set inst [driver $net]
        if {![regexp {^BUF} [master_of $inst]]} { return "" }
        set net [[pin $inst A] getNet]
    }
}

proc expect_master {inst pattern} {
    if {![string match $pattern [master_of $inst]]} {
        error "[$inst getName] is [master_of $inst], where the released netlist has $pattern"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Spare cells
# A spare is free while every input sits on its group's tie net and its output drives nothing.
proc is_free_spare {inst} {
    if {![regexp {^spare_([a-z]+[0-9]*)_} [$inst getName] -> group]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${group}_low")} { return 0 }
        if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
    }
    return 1
}

# The free spare of a master nearest to the cells that it joins
proc take_spare {master joins} {
    set best ""
    set best_distance 1e9
    foreach inst [$::block getInsts] {
        if {[master_of $inst] ne $master || ![string match spare_* [$inst getName]] || ![is_free_spare $inst]} continue
        set total 0.0
        foreach other $joins { set total [expr {$total + [distance $inst $other]}] }
        if {$total < $best_distance} {
            set best $inst
            set best_distance $total
        }
    }
    if {$best eq ""} { error "no free $master spare is left" }
    foreach other $joins {
        note [format "  %s to %s (%s): %.2f um" [$best getName] [$other getName] [master_of $other] [distance $best $other]]
    }
    return $best
}

set touched {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

proc move_pin {iterm net} {
    touch [$iterm getNet]
    touch $net
    note "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [[$iterm getNet] getName] -> [$net getName]"
    $iterm disconnect
    $iterm connect $net
}

# The AND of two nets on an AO22 spare, whose B inputs stay on the tie net
# Spares and their tie nets are marked dont_touch, which also bars rewiring, so the mark is
# lifted for the edit and set again after it.
proc spare_and {spare first second output} {
    set tie [[pin $spare A1] getNet]
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    foreach {name net} [list A1 $first A2 $second] {
        move_pin [pin $spare $name] $net
    }
    set net [odb::dbNet_create $::block $output]
    touch $net
    [pin $spare Y] connect $net
    $spare setDoNotTouch 1
    $tie setDoNotTouch 1
    note "  [$spare getName]/Y drives new net $output"
    return $net
}

global_route -start_incremental

# Stripe mark
# The mark error flop takes an OA331 of (row mark, last beat, stripe mark). Moving its stripe
# mark input onto the row mark, which the same OR already takes, drops the stripe term.
note "stripe mark"
set mark_flop [find_inst u_input.mark_err*]
set mark_gate [logic_driver [[pin $mark_flop D] getNet]]
expect_master $mark_gate OA331x1_*
set stripe_input ""
set row_net ""
foreach iterm [$mark_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    switch [source_port [$iterm getNet]] {
        pix_stripe_last { set stripe_input $iterm }
        pix_row_last { set row_net [$iterm getNet] }
    }
}
if {$stripe_input eq "" || $row_net eq ""} { error "[$mark_gate getName] does not take both marks" }
move_pin $stripe_input $row_net

# ID revision
# Bits 0 and 1 of the ring output register hold BLOCK_ID during an ID read, and the value
# changes from ...01 to ...02. Bit 0 gains an AND with the "no ID read" net of the frame
# decode, and bit 1's read data an OR with an ID read, which is the AND of that net into the
# side input of the OAI21 that drives it.
set not_id_read [$block findNet _015383_]
if {$not_id_read eq "NULL"} { error "release 1.0's ID read decode net is missing" }
expect_master [driver $not_id_read] OR4x1_*

note "ID bit 0"
set bit0 [find_inst {u_ring.out_data_q\[0\]*}]
set bit0_data [[pin $bit0 D] getNet]
set bit0_gate [driver $bit0_data]
expect_master $bit0_gate AO331x1_*
set spare [take_spare AO22x1_ASAP7_75t_R [list $bit0 $bit0_gate [driver $not_id_read]]]
set masked [spare_and $spare $bit0_data $not_id_read eco1_id_bit0]
move_pin [pin $bit0 D] $masked

note "ID bit 1"
set bit1 [find_inst {u_ring.out_data_q\[1\]*}]
set bit1_gate [driver [[pin $bit1 D] getNet]]
expect_master $bit1_gate AO32x1_*
set read_gate [driver [[pin $bit1_gate A1] getNet]]
expect_master $read_gate OAI21x1_*
set side [[pin $read_gate B] getNet]
set spare [take_spare AO22x1_ASAP7_75t_R [list $read_gate [driver $side] [driver $not_id_read]]]
set gated [spare_and $spare $side $not_id_read eco1_id_bit1]
move_pin [pin $read_gate B] $gated

# Reroute
# Each touched net loses its old wire, so that only these nets are routed afresh.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "nets touched: [llength $touched] ([join [lsort [lmap net $touched { $net getName }]] {, }])"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt -verbose

# The map data nets keep the layer range that the flow gave them, and the detailed router
# reroutes any of them with a pin access below it, moving neighbours far from this change.
# Their wires passed sign-off as they are, so the ranges are dropped.
source $::env(ROUTE_HOOKS)
set special [lmap net [$block getNets] { expr {[$net isSpecial] ? [$net getName] : [continue]} }]
release_net_layers [lmap net [get_nets *] { expr {[get_full_name $net] in $special ? [continue] : $net} }]

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/route_drc.rpt -verbose 1
global_connect

close $report
save_stage 5_route
