# Clock gates that drive their leaf buffers without a head buffer, and the root that puts the
# mean clock arrival back where the chip top expects it

# Half the perimeter of the box around the cells of some pins, in um
proc load_span {terms} {
    set xs {}
    set ys {}
    foreach term $terms {
        set box [[$term getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}
}

# Head buffers
# The tree builder gives many gates one buffer in front of their leaves, or a single leaf
# buffer in front of their flops. Where a gate has few enough leaves, or few enough flops
# behind its single leaf, they move onto the gate's own output, the buffer goes, and the gate
# takes the size that its new load needs. Where max_span is given, flops that spread wider
# than it keep their buffer.
proc remove_gate_heads {max_leaves max_flops {max_span ""}} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare* [$inst getName]]} {
            lappend gates $inst
        }
    }
    set removed 0
    set sizes [dict create]
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach term [$net getITerms] {
            if {[$term getInst] ne $gate} { lappend loads $term }
        }
        if {[llength $loads] != 1} continue
        set head [[lindex $loads 0] getInst]
        if {![string match BUF* [[$head getMaster] getName]]} continue
        set head_net [[$head findITerm Y] getNet]
        set leaves {}
        foreach term [$head_net getITerms] {
            if {[$term getInst] ne $head} { lappend leaves $term }
        }
        set buffers 0
        foreach term $leaves {
            if {[string match BUF* [[[$term getInst] getMaster] getName]]} { incr buffers }
        }
        set count [llength $leaves]
        if {$buffers == $count && $count <= $max_leaves} {
            set size [expr {$count <= 2 ? "ICGx2" : $count <= 4 ? "ICGx3" : $count <= 6 ? "ICGx4" : "ICGx5"}]
        } elseif {$buffers == 0 && $count <= $max_flops && ($max_span eq "" || [load_span $leaves] <= $max_span)} {
            set size [expr {$count <= 4 ? "ICGx2" : $count <= 12 ? "ICGx3" : $count <= 16 ? "ICGx4" : "ICGx5"}]
        } else {
            continue
        }

        [lindex $loads 0] disconnect
        [$head findITerm Y] disconnect
        foreach term $leaves {
            $term disconnect
            $term connect $net
        }
        odb::dbInst_destroy $head
        odb::dbNet_destroy $head_net

        set flavour [lindex [regexp -inline {_ASAP7_75t_\w+$} [[$gate getMaster] getName]] 0]
        if {$size ne "ICGx2"} { replace_cell [$gate getName] ${size}${flavour} }
        dict incr sizes $size
        incr removed
    }
    puts "removed $removed head buffers; gates resized: $sizes"
}

# The root of a clock's tree: the cell that its port drives, or where a buffer stands at the
# pin (clkbuf_pin_PORT), the cell that the buffer drives
proc clock_root {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while 1 {
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { lappend loads $term }
        }
        if {[llength $loads] != 1} { error "the $port tree has [llength $loads] cells where its root should be" }
        set cell [[lindex $loads 0] getInst]
        if {[$cell getName] ne "clkbuf_pin_$port"} { return $cell }
        set net [[$cell findITerm Y] getNet]
    }
}

# Root buffer
# The root of the clk tree, and the buffer at its pin if there is one, are sized so that the
# mean arrival at the core registers comes nearest to its target at both corners. A cell adds more delay at SS than at FF, so
# where no size comes within a quarter of the limit, one more buffer goes in front of the
# root and both are sized together.
proc mean_arrival_offset {targets} {
    estimate_parasitics -placement
    set worst 0.0
    set means {}
    dict for {corner target} $targets {
        set mean [mean_clock_arrival clk $corner]
        lappend means $corner [format %.2f $mean]
        set worst [expr {max($worst, abs($mean - $target))}]
    }
    return [list $worst $means]
}

proc size_clock_root {targets cells limit {pin_cells {}}} {
    set block [ord::get_db_block]
    set root [clock_root clk]
    foreach term [$root getITerms] {
        if {[$term isInputSignal]} { set port_net [$term getNet] }
    }
    # A buffer at the clk pin is sized together with the root, from pin_cells.
    set pin_buffer [$block findInst clkbuf_pin_clk]
    if {$pin_buffer eq "NULL" || ![llength $pin_cells]} {
        set pin_cells [expr {$pin_buffer eq "NULL" ? {{}} : [list [[$pin_buffer getMaster] getName]]}]
    }

    set best {}
    foreach pin_cell $pin_cells {
        if {$pin_cell ne ""} { replace_cell clkbuf_pin_clk $pin_cell }
        foreach cell $cells {
            replace_cell [$root getName] $cell
            lassign [mean_arrival_offset $targets] worst means
            puts "[expr {$pin_cell ne "" ? "pin $pin_cell, " : ""}]root $cell: mean arrival $means"
            if {$best eq "" || $worst < [lindex $best 0]} { set best [list $worst $cell $pin_cell] }
        }
    }
    if {[lindex $best 2] ne ""} { replace_cell clkbuf_pin_clk [lindex $best 2] }
    set best [list [lindex $best 0] [lindex $best 1]]

    if {[lindex $best 0] > $limit / 4.0} {
        # The cell and its net take names of their own, since a netlist cannot give both one name.
        set stage_net [odb::dbNet_create $block clknet_root_stage]
        $stage_net setSigType CLOCK
        set stage [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cells 0]] clkbuf_root_stage]
        lassign [$root getLocation] x y
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        foreach term [$root getITerms] {
            if {[$term getNet] eq $port_net} { set input $term }
        }
        $input disconnect
        $input connect $stage_net
        foreach term [$stage getITerms] {
            if {[$term isInputSignal]} { $term connect $port_net }
            if {[$term isOutputSignal]} { $term connect $stage_net }
        }
        detailed_placement
        set staged {}
        foreach stage_cell $cells {
            replace_cell [$stage getName] $stage_cell
            foreach cell $cells {
                replace_cell [$root getName] $cell
                lassign [mean_arrival_offset $targets] worst means
                puts "stage $stage_cell, root $cell: mean arrival $means"
                if {$staged eq "" || $worst < [lindex $staged 0]} { set staged [list $worst $cell $stage_cell] }
            }
        }
        if {[lindex $staged 0] < [lindex $best 0]} {
            set best $staged
            replace_cell [$stage getName] [lindex $staged 2]
        } else {
            foreach term [$stage getITerms] { $term disconnect }
            odb::dbInst_destroy $stage
            $input disconnect
            $input connect $port_net
            odb::dbNet_destroy $stage_net
        }
    }
    replace_cell [$root getName] [lindex $best 1]
    estimate_parasitics -placement
    set pin_text [expr {$pin_buffer eq "NULL" ? "" : ", pin buffer [[$pin_buffer getMaster] getName]"}]
    puts [format "root %s%s%s, %.2f ps from the target at the worse corner" [lindex $best 1] \
        [expr {[llength $best] > 2 ? " behind [lindex $best 2]" : ""}] $pin_text [lindex $best 0]]
    return [lindex $best 0]
}

# Gates at their flops
# Before the tree is built, every clock gate moves to the centre of the clock pins that it
# drives, so that its leaves hang close around it.
proc center_gates_on_flops {} {
    set block [ord::get_db_block]
    set moved 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]] || [string match spare* [$gate getName]]} continue
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach term [$net getITerms] {
            if {[$term getInst] eq $gate} continue
            set box [[$term getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        if {![llength $xs]} continue
        set width [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $width / 2}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - $height / 2}]
        $gate setLocation [expr {int($x)}] [expr {int($y)}]
        incr moved
    }
    puts "moved $moved clock gates to the centre of their flops"
}
