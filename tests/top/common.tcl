# Ports, budgets and results shared by the top-level sessions

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc require_file {name} {
    set path [require_env $name]
    if {![file exists $path]} { error "$name names $path, which does not exist" }
    return $path
}

# Ports of a netlist's module as {name direction msb lsb}, with msb and lsb empty for a scalar
proc netlist_ports {path module} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "module $module " $text]
    if {$start < 0} { set start [string first "module $module(" $text] }
    if {$start < 0} { error "$path has no module $module" }
    set end [string first "endmodule" $text $start]
    set ports {}
    foreach line [split [string range $text $start $end] \n] {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction msb lsb name]} {
            lappend ports [list $name $direction $msb $lsb]
        }
    }
    if {![llength $ports]} { error "$path declares no port of $module" }
    return $ports
}

# One name a bit, buses from the high bit down
proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port name direction msb lsb
        if {$msb eq ""} {
            lappend bits [list $name $direction]
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            lappend bits [list "$name\[$bit\]" $direction]
        }
    }
    return $bits
}

# Port groups of the comparison
proc port_group {name} {
    switch -glob -- $name {
        clk - ring_clk { return clock }
        rst_n - ring_rst_n { return reset }
        pix_* { return pixels }
        out_* { return outputs }
        trace_* { return trace }
        ring_* { return ring }
        scan_* - test_mode { return scan }
    }
    error "port $name belongs to no group"
}

# The specification's port budgets in ps, as {clock input output}
# The scan outputs get the budgets that the block's functional SDC gives them ahead of their
# false path, which a top that does not cut them would give too.
proc port_budget {name} {
    switch -glob -- $name {
        pix_* - out_* { return {clk 410 365} }
        trace_* { return {clk 500 365} }
        ring_clk - ring_rst_n { return {} }
        ring_* - scan_out\[15\] { return {ring_clk 5000 5000} }
        scan_out* { return {clk {} 365} }
    }
    return {}
}

# Results of a session, one Tcl dict a file
proc write_result {path result} {
    set file [open $path w]
    puts $file $result
    close $file
}

proc read_result {path} {
    set file [open $path]
    set result [string trim [read $file]]
    close $file
    return $result
}

# Worst of the rise and fall values of a pin property, or INF where nothing is timed
proc pin_value {object property side} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $object ${property}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e20} { lappend values $value }
    }
    if {![llength $values]} { return INF }
    return [tcl::mathfunc::$side {*}$values]
}

# Arrival of a rising clock edge at a pin, early or late
proc rise_arrival {pin side} {
    set value [get_property $pin [expr {$side eq "early" ? "arrival_min_rise" : "arrival_max_rise"}]]
    if {![string is double -strict $value] || abs($value) >= 1e20} { error "no clock arrives at [get_full_name $pin]" }
    return $value
}

# Clock reconvergence pessimism credited on the worst path through a port, in ps
proc port_crpr {port direction side} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable text [list report_checks $through $port -path_delay $side -format full -digits 3]
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} { return $credit }
    return 0.0
}

# Timing of every port bit: slacks, and arrivals at the outputs
proc port_timing {bits} {
    set ports [dict create]
    foreach bit $bits {
        lassign $bit name direction
        set port [get_ports $name]
        set entry [dict create direction $direction \
            setup [pin_value $port slack_max min] hold [pin_value $port slack_min min]]
        if {$direction eq "output"} {
            dict set entry late [pin_value $port arrival_max max]
            dict set entry early [pin_value $port arrival_min min]
        }
        dict set ports $name $entry
    }
    return $ports
}

# Verdicts
# Every fault is one line, and a part prints its figures when it passes.
set faults [dict create]
set parts {}

proc fault {part message} {
    if {$part ni $::parts} { lappend ::parts $part }
    dict lappend ::faults $part $message
}

proc passed {part message} {
    if {$part ni $::parts} { lappend ::parts $part }
    if {![dict exists $::faults $part]} { puts "ok   $part: $message" }
}

proc finish {} {
    set total 0
    foreach part $::parts {
        if {![dict exists $::faults $part]} continue
        set lines [dict get $::faults $part]
        incr total [llength $lines]
        foreach line [lrange $lines 0 19] { puts "FAIL $part: $line" }
        if {[llength $lines] > 20} { puts "FAIL $part: ... and [expr {[llength $lines] - 20}] more" }
    }
    if {$total} {
        puts "$total faults"
        exit 1
    }
    puts "no faults"
    exit 0
}

# Two channels abutted
# The west channel's ring_out_* meet the east channel's ring_in_* at the seam, ring_clk reaches
# both, and every other port of each channel goes to a top port named after its side.
proc seam_partners {ports} {
    set partners [dict create]
    foreach port $ports {
        lassign $port name direction msb lsb
        if {![regsub {^ring_out_} $name ring_in_ partner]} continue
        set match [lsearch -exact -inline -index 0 $ports $partner]
        if {$match eq "" || [lrange $match 1 3] ne [list input $msb $lsb] || $direction ne "output"} {
            error "$name has no ring_in_ partner of its width"
        }
        dict set partners $name $partner
    }
    if {![dict size $partners]} { error "the block has no ring_out_ port" }
    return $partners
}

proc write_pair_netlist {path block ports} {
    set partners [seam_partners $ports]
    set seam_inputs [dict values $partners]
    set top_ports {ring_clk}
    set declarations {"  input ring_clk;"}
    set wires {}
    foreach port $ports {
        lassign $port name direction msb lsb
        set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
        if {[dict exists $partners $name]} {
            lappend wires "  wire ${range}seam_[string range $name 9 end];"
        }
        foreach side {west east} {
            if {$name eq "ring_clk"} continue
            if {$side eq "west" && [dict exists $partners $name]} continue
            if {$side eq "east" && $name in $seam_inputs} continue
            lappend top_ports ${side}_$name
            lappend declarations "  $direction ${range}${side}_$name;"
        }
    }
    set file [open $path w]
    puts $file "module ${block}_pair ([join $top_ports {, }]);"
    puts $file [join $declarations \n]
    puts $file [join $wires \n]
    foreach side {west east} {
        set connections {}
        foreach port $ports {
            set name [lindex $port 0]
            if {$name eq "ring_clk"} {
                set net ring_clk
            } elseif {$side eq "west" && [dict exists $partners $name]} {
                set net seam_[string range $name 9 end]
            } elseif {$side eq "east" && $name in $seam_inputs} {
                set net seam_[string range $name 8 end]
            } else {
                set net ${side}_$name
            }
            lappend connections ".$name\($net\)"
        }
        puts $file "  $block u_$side ([join $connections {, }]);"
    }
    puts $file "endmodule"
    close $file
    return $partners
}
