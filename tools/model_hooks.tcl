# Post-processing of the timing models that laypnr's write_timing_model writes

# The writer marks an arc's early times by an sdf_cond in its timing group, and says so in a
# comment at the top of the file. Delay tables of the early groups are scaled by the early
# factor and those of the others by the late one. Setup and hold groups already carry the
# derates and are left alone.
proc scale_model_delays {model early late} {
    set file [open $model]
    set text [read $file]
    close $file
    if {[string first "Early times stand in the groups with an sdf_cond" $text] < 0} {
        error "model hooks: $model does not mark its early arcs with sdf_cond"
    }

    set scaled {}
    set group {}
    set rows 0
    foreach line [split $text \n] {
        if {![llength $group] && ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            lappend scaled $line
            continue
        }
        if {![llength $group]} { set depth 0 }
        lappend group $line
        incr depth [expr {[string length $line] - [string length [string map {\{ {}} $line]]}]
        incr depth [expr {[string length [string map {\} {}} $line]] - [string length $line]}]
        if {$depth > 0} continue

        # One timing group is complete.
        set body [join $group \n]
        set delay_arc [expr {![regexp {timing_type\s*:\s*(\w+)} $body -> type]
            || $type in {rising_edge falling_edge combinational}}]
        set factor [expr {[string match "*sdf_cond*" $body] ? $early : $late}]
        set scaling 0
        foreach member $group {
            if {[regexp {^\s*cell_(rise|fall)\s*\(} $member]} { set scaling $delay_arc }
            if {[regexp {^\s*\}\s*$} $member]} { set scaling 0 }
            if {$scaling && [string first \" $member] >= 0} {
                set pieces [split $member \"]
                for {set index 1} {$index < [llength $pieces]} {incr index 2} {
                    set numbers [lmap number [split [lindex $pieces $index] ,] { format %.3f [expr {$number * $factor}] }]
                    lset pieces $index [join $numbers ,]
                }
                set member [join $pieces \"]
                incr rows
            }
            lappend scaled $member
        }
        set group {}
    }
    if {!$rows || [llength $group]} { error "model hooks: the delay arcs of $model could not be read" }

    set file [open $model w]
    puts -nonewline $file [join $scaled \n]
    close $file
    puts "model hooks: $rows delay table rows of $model scaled by $early early and $late late"
}

# Paths through arcs between two outputs
# The writer does not follow a timing arc from one output pin of a cell to another, such as
# the full adder's CON to SN, though it keeps the slews that such an arc gives. A port whose
# worst path takes one therefore gets too kind an arc. skipped_arc_shifts finds those ports
# in the writer's session and returns {port {check {rise fall}}}, with setup and hold for
# inputs and late and early for outputs: how far the worst path lies beyond the worst one
# that the writer follows. Common clock credit is turned off meanwhile, since the model has
# none and it would reorder the paths.

# The first step of a path from one output of a cell to another, or nothing
proc output_to_output_step {path_end} {
    set later ""
    foreach pin [[$path_end path] pins] {
        if {$later ne "" && [get_property $pin direction] eq "output" && [get_property $later direction] eq "output"
            && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $later]]} {
            return "[get_full_name $pin] to [get_full_name $later]"
        }
        set later $pin
    }
    return ""
}

# Worst slack of a list of paths, of all or of those that the writer follows, or nothing
proc worst_path {path_ends followed} {
    set worst ""
    foreach path_end $path_ends {
        if {$followed && [output_to_output_step $path_end] ne ""} continue
        if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
    }
    return $worst
}

proc skipped_arc_shifts {} {
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
    }
    set credit $::sta_crpr_enabled
    set ::sta_crpr_enabled 0

    set shifts [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clocks} continue
        set input [expr {[get_property $port direction] eq "input"}]
        foreach side {max min} check [expr {$input ? {setup hold} : {late early}}] {
            set pair {}
            foreach edge {rise fall} {
                set option [expr {$input ? "-${edge}_from" : "-${edge}_to"}]
                set worst [worst_path [find_timing_paths $option $port -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1] 0]
                if {$worst eq "" || [set step [output_to_output_step $worst]] eq ""} {
                    lappend pair 0.0
                    continue
                }
                set followed [worst_path [find_timing_paths $option $port -path_delay $side \
                    -group_path_count 200 -endpoint_path_count 20 -unique_paths_to_endpoint] 1]
                if {$followed eq ""} {
                    set ::sta_crpr_enabled $credit
                    error "model hooks: no path of $name $check $edge avoids the arc from $step"
                }
                lappend pair [sta::time_sta_ui [expr {[$followed slack] - [$worst slack]}]]
                puts [format "model hooks: %s %s %s takes %s, %.2f ps beyond the worst path that the writer follows" \
                    $name $check $edge $step [lindex $pair end]]
            }
            if {[lindex $pair 0] > 0 || [lindex $pair 1] > 0} { dict set shifts $name $check $pair }
        }
    }
    set ::sta_crpr_enabled $credit
    return $shifts
}

# Each shifted port's tables move by its figures: setup and hold checks and late delays up,
# early delays down. Transition tables stay as written.
proc shift_model_arcs {model shifts} {
    if {![dict size $shifts]} return
    set file [open $model]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"1ps"} $text] || [sta::unit_scale time] != 1e-12} {
        error "model hooks: $model and the session must both count in ps"
    }

    set shifted {}
    set pin {}
    set group {}
    set done [dict create]
    foreach line [split $text \n] {
        if {![llength $group]} {
            if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> kind name]} {
                set pin [expr {$kind eq "pin" ? $name : ""}]
            }
            if {![dict exists $shifts $pin] || ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
                lappend shifted $line
                continue
            }
            set depth 0
        }
        lappend group $line
        incr depth [expr {[string length $line] - [string length [string map {\{ {}} $line]]}]
        incr depth [expr {[string length [string map {\} {}} $line]] - [string length $line]}]
        if {$depth > 0} continue

        # One timing group of a shifted pin is complete.
        set body [join $group \n]
        if {![regexp {timing_type\s*:\s*(\w+)} $body -> type]} { set type combinational }
        switch -glob -- $type {
            setup_* { set check setup }
            hold_* { set check hold }
            rising_edge - falling_edge { set check [expr {[string match "*sdf_cond*" $body] ? "early" : "late"}] }
            default { error "model hooks: $pin has a $type arc, which the shift does not cover" }
        }
        set pair [expr {[dict exists $shifts $pin $check] ? [dict get $shifts $pin $check] : {0.0 0.0}}]
        set sign [expr {$check eq "early" ? -1 : 1}]
        set offset 0.0
        foreach member $group {
            if {[regexp {^\s*(cell_rise|rise_constraint)\s*\(} $member]} {
                set offset [expr {$sign * [lindex $pair 0]}]
            } elseif {[regexp {^\s*(cell_fall|fall_constraint)\s*\(} $member]} {
                set offset [expr {$sign * [lindex $pair 1]}]
            } elseif {[regexp {^\s*\}\s*$} $member]} {
                set offset 0.0
            }
            if {$offset != 0 && [string first \" $member] >= 0} {
                set pieces [split $member \"]
                for {set index 1} {$index < [llength $pieces]} {incr index 2} {
                    set numbers [lmap number [split [lindex $pieces $index] ,] { format %.3f [expr {$number + $offset}] }]
                    lset pieces $index [join $numbers ,]
                }
                set member [join $pieces \"]
                dict set done $pin $check 1
            }
            lappend shifted $member
        }
        set group {}
    }
    if {[llength $group]} { error "model hooks: the timing groups of $model could not be read" }
    dict for {name checks} $shifts {
        dict for {check pair} $checks {
            if {![dict exists $done $name $check]} { error "model hooks: $model has no $check arc of $name to shift" }
            puts [format "model hooks: %s %s shifted by %.2f ps rise and %.2f ps fall in %s" $name $check {*}$pair $model]
        }
    }

    set file [open $model w]
    puts -nonewline $file [join $shifted \n]
    close $file
}
