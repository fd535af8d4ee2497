# One bad copy of a placed layout, named by BAD_CASE

source [file join [file dirname [info script]] .. common.tcl]

set settings [read_settings [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]]
set case $::env(BAD_CASE)
read_views [dict get $settings PLATFORM_DIR]
read_def [require_env GOOD_DEF]
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set die [$block getDieArea]

proc find_inst {text} {
    foreach inst [$::block getInsts] {
        if {[string first $text [$inst getName]] >= 0} { return $inst }
    }
    error "no instance name holds $text"
}

# The layer of a pin's first box, and a pin moved to one box of its own
proc pin_layer {name} {
    [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0] getTechLayer
}

proc set_pin_box {name layer left bottom right top} {
    set bterm [$::block findBTerm $name]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $left $bottom $right $top
    $bpin setPlacementStatus PLACED
}

# Scan flops of chain i in shift order, from scan_in to scan_out
proc chain {index} {
    set flops {}
    set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    while {[input_port_of $net] eq ""} {
        set cell [[driver_of $net] getInst]
        if {[is_scan_flop $cell]} {
            lappend flops $cell
            set net [[$cell findITerm SI] getNet]
        } else {
            set net [[lindex [signal_inputs $cell] 0] getNet]
        }
    }
    lreverse $flops
}

proc successor {flops inst} {
    lindex $flops [expr {[lsearch -exact $flops $inst] + 1}]
}

# Takes a flop other than the last out of its chain and leaves its SI open
proc bypass {flops inst} {
    set next [successor $flops $inst]
    if {$next eq ""} { error "[$inst getName] ends its chain" }
    set before [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $before
}

# Puts a flop into a chain behind another one
proc insert_after {flops previous inst} {
    set next [successor $flops $previous]
    [$inst findITerm SI] connect [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
}

switch $case {
    outline {
        # The die grows north to 1.2:1.
        set rect [odb::Rect]
        $rect init [$die xMin] [$die yMin] [$die xMax] [expr {round([$die dx] / 1.2)}]
        $block setDieArea $rect
    }
    utilization {
        # The rows above 95 um go, so the core shrinks by a quarter.
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] > 95 * [$block getDbUnitsPerMicron]} { odb::dbRow_destroy $row }
        }
    }
    pins {
        set bterm [$block findBTerm pix_valid]
        set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        set y [$die yCenter]
        odb::dbBox_create $bpin $layer [expr {[$die xMax] - 84}] $y [$die xMax] [expr {$y + 24}]
        $bpin setPlacementStatus PLACED
    }
    macros {
        # Banks 0 and 4 trade places, so a bank of the odd rows stands in the north row.
        set north [find_inst {bank\[0\].u_bank.u_ram.u_macro}]
        set south [find_inst {bank\[4\].u_bank.u_ram.u_macro}]
        set north_location [$north getLocation]
        set south_location [$south getLocation]
        $north setPlacementStatus PLACED
        $south setPlacementStatus PLACED
        $north setLocation {*}$south_location
        $south setLocation {*}$north_location
    }
    orientation {
        set map [find_inst u_map.u_map0.u_macro]
        set location [$map getLocation]
        $map setPlacementStatus PLACED
        $map setOrient R0
        $map setLocation {*}$location
    }
    halo {
        set bank [find_inst {bank\[3\].u_bank.u_ram.u_macro}]
        set box [$bank getBBox]
        set cell [find_inst {bank\[3\].u_bank.s13_word}]
        $cell setLocation [expr {[$box xMax] + 54}] [expr {[$box yMin] + 5400}]
    }
    strip {
        set bank [find_inst {bank\[0\].u_bank.u_ram.u_macro}]
        set box [$bank getBBox]
        foreach blockage [$block getBlockages] {
            if {[[$blockage getBBox] xMin] == [$box xMax]} { odb::dbBlockage_destroy $blockage }
        }
    }
    chain_break {
        set flops [chain 3]
        [[lindex $flops 100] findITerm SI] disconnect
    }
    chain_domain {
        # A ring flop moves into core chain 0. The ring chains come last.
        set ring [chain 15]
        set core [chain 0]
        set moved [lindex $ring 50]
        bypass $ring $moved
        insert_after $core [lindex $core 10] $moved
    }
    chain_balance {
        # Two flops leave core chain 2, which then is at least two shorter than the others.
        set flops [chain 2]
        bypass $flops [lindex $flops 20]
        bypass $flops [lindex $flops 21]
    }
    ring_longer {
        # Core chain 0 loses 500 flops and becomes shorter than the ring chains.
        set flops [chain 0]
        foreach inst [lrange $flops 0 499] {
            bypass $flops $inst
        }
    }
    chain_end {
        # The first stage of a ring synchronizer moves to the end of its chain.
        set meta [find_inst u_ring.u_sync_req.meta]
        set index -1
        for {set i 0} {$i < 16} {incr i} {
            if {[lsearch -exact [chain $i] $meta] >= 0} { set index $i }
        }
        set flops [chain $index]
        bypass $flops $meta
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set last [$scan_out getNet]
        $scan_out disconnect
        [$meta findITerm SI] connect $last
        $scan_out connect [[$meta findITerm QN] getNet]
    }
    spare_group {
        # The spare group of bank 3 goes, with its tie net.
        set group {}
        foreach inst [$block getInsts] {
            if {[string match spare_bank3_* [$inst getName]]} { lappend group $inst }
        }
        foreach inst $group { odb::dbInst_destroy $inst }
        odb::dbNet_destroy [$block findNet spare_bank3_low]
    }
    spare_cells {
        odb::dbInst_destroy [find_inst spare_merge0_nand2_3]
    }
    spare_chain {
        # A spare flop joins chain 3. Its output is open, so it gets a net first.
        set spare [find_inst spare_lanes0_sdfh_0]
        [$spare findITerm QN] connect [odb::dbNet_create $block spare_lanes0_sdfh_0_q]
        set flops [chain 3]
        insert_after $flops [lindex $flops 10] $spare
    }
    spare_open {
        # A spare NAND2 takes over the D input of a ring flop, with A on the old D net and B
        # left on no net.
        set spare [find_inst spare_ring_nand2_0]
        set flop [find_inst u_ring.mirror]
        [$spare findITerm A] disconnect
        [$spare findITerm A] connect [[$flop findITerm D] getNet]
        [$spare findITerm B] disconnect
        set net [odb::dbNet_create $block spare_ring_nand2_0_y]
        [$spare findITerm Y] connect $net
        [$flop findITerm D] disconnect
        [$flop findITerm D] connect $net
    }
    spare_no_load {
        # A spare NOR2 takes a ring flop's D net on both inputs and drives nothing.
        set spare [find_inst spare_ring_nor2_0]
        set net [[[find_inst u_ring.mirror] findITerm D] getNet]
        foreach pin {A B} {
            [$spare findITerm $pin] disconnect
            [$spare findITerm $pin] connect $net
        }
    }
    spare_nodrive {
        # A spare XOR2 takes over the D input of a ring flop, with A on a net that nothing drives.
        set spare [find_inst spare_ring_xor2_0]
        set flop [find_inst u_ring.mirror]
        [$spare findITerm A] disconnect
        [$spare findITerm A] connect [odb::dbNet_create $block spare_ring_xor2_0_a]
        set net [odb::dbNet_create $block spare_ring_xor2_0_y]
        [$spare findITerm Y] connect $net
        [$flop findITerm D] disconnect
        [$flop findITerm D] connect $net
    }
    spare_clock {
        # The spare clock gate drives the clock pin of a ring flop, but its own clock pin stays
        # on the tie net.
        set spare [find_inst spare_ring_icg_0]
        set flop [find_inst u_ring.mirror]
        [$spare findITerm ENA] disconnect
        [$spare findITerm ENA] connect [[$flop findITerm D] getNet]
        set net [odb::dbNet_create $block spare_ring_icg_0_gclk]
        [$spare findITerm GCLK] connect $net
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $net
    }
    spare_nochain {
        # A spare flop copies a ring flop and takes over one of its loads, but stays off the
        # chains with its scan pins tied.
        set spare [find_inst spare_ring_sdfh_1]
        set flop [find_inst u_ring.mirror]
        foreach pin {D CLK} {
            [$spare findITerm $pin] disconnect
            [$spare findITerm $pin] connect [[$flop findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block spare_ring_sdfh_1_q]
        [$spare findITerm QN] connect $net
        foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
            $iterm disconnect
            $iterm connect $net
            break
        }
    }
    wire {
        # A signal wire on M8, as a routed database could hold it.
        set net [$block findNet pix_valid]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath [$tech findLayer M8] ROUTED
        $encoder addPoint 10000 20000
        $encoder addPoint 30000 20000
        $encoder end
    }
    ring_offset {
        # One output of the ring one track north of its input partner
        set bterm [$block findBTerm {ring_out_addr[5]}]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer left bottom right top
            lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
            odb::dbBox_create $bpin $layer $left [expr {$bottom + $pitch}] $right [expr {$top + $pitch}]
        }
        $bpin setPlacementStatus PLACED
    }
    ring_clk_west {
        # The ring clock on the abutted west edge, halfway up, on the horizontal pin layer
        set layer [$tech findLayer [dict get $settings IO_PLACER_H]]
        set y [$die yCenter]
        set_pin_box ring_clk $layer [$die xMin] $y [expr {[$die xMin] + 4 * [$layer getWidth]}] [expr {$y + [$layer getWidth]}]
    }
    ring_node_east {
        # One bit of the node number 20 um east of the south centre, among the dose pins
        set box [[$block findBTerm {ring_node_id[0]}] getBBox]
        set left [expr {[$die xCenter] + 20000}]
        set_pin_box {ring_node_id[0]} [pin_layer {ring_node_id[0]}] $left [$box yMin] [expr {$left + [$box dx]}] [$box yMax]
    }
    pix_over_map {
        # A pixel pin on the north edge above the middle of the west map
        set west_map ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
            if {$west_map eq "" || [[$inst getBBox] xMin] < [[$west_map getBBox] xMin]} { set west_map $inst }
        }
        set box [[$block findBTerm pix_valid] getBBox]
        set map_box [$west_map getBBox]
        set left [expr {([$map_box xMin] + [$map_box xMax]) / 2}]
        set_pin_box pix_valid [pin_layer pix_valid] $left [$box yMin] [expr {$left + [$box dx]}] [$box yMax]
    }
    width_off_grid {
        # The die one site wider, which is no multiple of 1.728 um
        set rect [odb::Rect]
        $rect init [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]
        $block setDieArea $rect
    }
    aspect_off {
        # The die two rows taller than 1.5 times its width asks
        set rect [odb::Rect]
        $rect init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 540}]
        $block setDieArea $rect
    }
    core_short {
        # The rows of the top 2 um go, so the same cells fill more of a smaller core.
        set top [[$block getCoreArea] yMax]
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] > $top - 2000} { odb::dbRow_destroy $row }
        }
    }
    map_turned - map_mirrored {
        # The west map turned by half a turn, so that its pins still face east but it stands
        # upside down, or the east map mirrored, so that its pins face the die edge.
        set maps {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend maps [list $inst [[$inst getBBox] xMin]] }
        }
        set maps [lsort -integer -index 1 $maps]
        set map [lindex [expr {$case eq "map_turned" ? [lindex $maps 0] : [lindex $maps end]}] 0]
        set location [$map getLocation]
        $map setPlacementStatus PLACED
        $map setOrient [expr {$case eq "map_turned" ? "R180" : "MY"}]
        $map setLocation {*}$location
    }
    default {
        error "no bad case $case"
    }
}

write_def $::env(BAD_DEF)
