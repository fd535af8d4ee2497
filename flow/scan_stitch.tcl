# Scan chains stitched by location

source flow/common.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]

# Tracing back through the netlist
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc only_input {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend nets [$iterm getNet] }
    }
    expr {[llength $nets] == 1 ? [lindex $nets 0] : ""}
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ni {"" NULL}} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [only_input $driver]
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops by clock domain
# Scan flops that SCAN_EXCLUDE names, the spares, take no chain.
set excluded [split $::env(SCAN_EXCLUDE)]
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern [$inst getName]]} { set skip 1 }
    }
    if {$skip} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
    dict lappend domains $port $inst
}

# Synchronizer first stages
# A first stage takes exactly one register of the other domain (or a macro) into its D,
# through whatever gates stand in front of it, such as the reset gate of prm_sync. It feeds
# one register alone, the second stage, whose D sees nothing else but the first stage and
# the first stage's own inputs from its domain (the reset). The ring's mirror registers also
# take one foreign register each, but they feed a read multiplexer, so they do not count.
proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} { return 0 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc domain_of {inst} {
    if {[[$inst getMaster] isBlock]} { return "" }
    clock_port [[$inst findITerm CLK] getNet]
}

proc fanin_registers {inst} {
    set found {}
    set seen [dict create]
    set nets [list [[$inst findITerm D] getNet]]
    while {[llength $nets] && [dict size $seen] < 20000} {
        set nets [lassign $nets net]
        if {$net in {"" NULL}} continue
        set driver [driver_of $net]
        if {$driver eq "" || [dict exists $seen [$driver getName]]} continue
        dict set seen [$driver getName] 1
        if {[[$driver getMaster] isBlock] || [is_register $driver]} {
            lappend found $driver
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { lappend nets [$iterm getNet] }
        }
    }
    return $found
}

proc fanout_registers {inst} {
    set found {}
    set seen [dict create]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets] && [dict size $seen] < 20000} {
        set nets [lassign $nets net]
        if {$net in {"" NULL}} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[dict exists $seen [$cell getName]] || [[$cell getMaster] isBlock]} continue
            if {[is_register $cell]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    dict set seen [$cell getName] 1
                    lappend found $cell
                }
                continue
            }
            dict set seen [$cell getName] 1
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal]} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

proc first_stage {inst} {
    set domain [domain_of $inst]
    set foreign 0
    set local {}
    foreach source [fanin_registers $inst] {
        if {[domain_of $source] ne $domain} {
            incr foreign
        } else {
            lappend local $source
        }
    }
    if {$foreign != 1} { return 0 }
    set targets [fanout_registers $inst]
    if {[llength $targets] != 1 || [lindex $targets 0] eq $inst} { return 0 }
    foreach source [fanin_registers [lindex $targets 0]] {
        if {$source ne $inst && $source ni $local} { return 0 }
    }
    return 1
}

set first_stages [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![first_stage $inst]} continue
    $inst getName
}]
puts "synchronizer first stages: [llength $first_stages]"

# Chain sizes
# The ring flops take the last SCAN_RING_CHAINS chains and the core flops the others, each
# domain split evenly so that its chains differ by one flop at most.
set total $::env(SCAN_CHAINS)
set ring_chains $::env(SCAN_RING_CHAINS)
set plan [list clk [expr {$total - $ring_chains}] ring_clk $ring_chains]
set lengths [dict create]
dict for {domain count} $plan {
    set flops [llength [dict get $domains $domain]]
    set base [expr {$flops / $count}]
    set extra [expr {$flops % $count}]
    set sizes {}
    for {set i 0} {$i < $count} {incr i} { lappend sizes [expr {$base + ($i < $extra ? 1 : 0)}] }
    dict set lengths $domain $sizes
}
set longest_ring [tcl::mathfunc::max {*}[dict get $lengths ring_clk]]
set shortest_core [tcl::mathfunc::min {*}[dict get $lengths clk]]
if {$longest_ring > $shortest_core} {
    error "ring chains of $longest_ring flops would be longer than core chains of $shortest_core"
}

# Order by location
# Each chain takes a vertical strip of its domain's flops, rises through the west half
# of the strip and comes back down the east half, so it starts and ends at the south
# edge beside its scan pins.
set chains {}
dict for {domain count} $plan {
    set placed {}
    foreach inst [dict get $domains $domain] { lappend placed [list $inst {*}[centre $inst]] }
    set placed [lsort -integer -index 1 $placed]
    set start 0
    foreach size [dict get $lengths $domain] {
        set strip [lrange $placed $start [expr {$start + $size - 1}]]
        incr start $size
        set half [expr {$size / 2}]
        set west [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set order [lmap item [concat $west $east] { lindex $item 0 }]

        # A chain must not end on a synchronizer's first stage, so such a flop moves to the front.
        for {set tries 0} {$tries < $size && [[lindex $order end] getName] in $first_stages} {incr tries} {
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        }
        lappend chains [list $domain $order]
    }
}

# Stitch
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set listing [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain domain order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan port for chain $index" }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The tie cell that held scan_out low in the netlist goes.
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    }
    $scan_out connect $previous

    puts $listing "chain $index $domain [llength $order]"
    foreach inst $order { puts $listing "  [$inst getName]" }
    puts "scan chain $index: $domain, [llength $order] flops"
    incr index
}
close $listing

save_stage 3_2_scan_stitch
