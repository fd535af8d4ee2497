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
