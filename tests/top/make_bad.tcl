# Altered copies of the hand-off views, one fault each
#   tclsh tests/top/make_bad.tcl HANDOFF_DIR DESIGN BAD_DIR [TECH_LEF SEAM_RESULT_FF]
# With the last two, the copies for two abutted channels are made too.

lassign $argv handoff design bad tech_lef seam_result
file mkdir $bad

proc slurp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc spill {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
    puts "wrote $path"
}

# Lines from a group's header to the line that closes it, as {first last} indices
proc group_span {lines first} {
    set depth 0
    for {set index $first} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$depth == 0} { return [list $first $index] }
    }
    error "group at line $first does not close"
}

# The timing groups of one Liberty pin, as {first last} spans
proc timing_groups {lines pin} {
    set start [lsearch -exact [lmap line $lines { string trim $line }] "pin(\"$pin\") \{"]
    if {$start < 0} { error "no pin $pin" }
    lassign [group_span $lines $start] first last
    set spans {}
    for {set index $first} {$index <= $last} {incr index} {
        if {[regexp {^\s*timing\s*\(\s*\)\s*\{} [lindex $lines $index]]} {
            lappend spans [group_span $lines $index]
        }
    }
    return $spans
}

proc read_result {path} {
    string trim [slurp $path]
}

proc change {text old new what} {
    set changed [string map [list $old $new] $text]
    if {$changed eq $text} { error "could not alter $what" }
    return $changed
}

set lef [slurp $handoff/$design.lef]

# The text of one LEF pin, as {first last text}
proc lef_pin {lef name} {
    set at [string first "  PIN $name\n" $lef]
    set end [string first "  END $name\n" $lef $at]
    if {$at < 0 || $end < 0} { error "the abstract has no pin $name" }
    list $at $end [string range $lef $at $end]
}

proc pin_rect {pin name} {
    if {![regexp {LAYER\s+(\S+)\s*;\s*RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*;} $pin -> layer left bottom right top]} {
        error "no shape of $name"
    }
    list $layer $left $bottom $right $top
}

if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef -> die_width die_height]} { error "the abstract has no size" }

# Edge of a shape, in the order in which the views check names it
proc edge {left bottom right top} {
    if {$left == 0} { return west }
    if {$right == $::die_width} { return east }
    if {$bottom == 0} { return south }
    if {$top == $::die_height} { return north }
    return inside
}

# pix_valid on the other one of M4 and M5
lassign [lef_pin $lef pix_valid] at end pin
set layer [lindex [pin_rect $pin pix_valid] 0]
set other [dict get {M4 M5 M5 M4} $layer]
spill $bad/lef_layer.lef [string replace $lef $at $end [change $pin "LAYER $layer ;" "LAYER $other ;" "the layer of pix_valid"]]
puts "altered pix_valid: $layer to $other"

# out_valid on the west edge, or on the east where it stands on the west
lassign [lef_pin $lef out_valid] at end pin
lassign [pin_rect $pin out_valid] layer left bottom right top
set from [edge $left $bottom $right $top]
set size [expr {$right - $left}]
if {$from ne "west"} {
    set to west
    set moved "RECT  0 $bottom [format %.3f $size] $top ;"
} else {
    set to east
    set moved "RECT  [format %.3f [expr {$die_width - $size}]] $bottom $die_width $top ;"
}
regexp {RECT\s+[^;]*;} $pin rect
spill $bad/lef_side.lef [string replace $lef $at $end [change $pin $rect $moved "the edge of out_valid"]]
puts "altered out_valid: $from edge to $to edge"

# out_dose one bit narrower in the SS model
set ss [slurp $handoff/${design}_SS.lib]
set at [string first "type (\"out_dose\")" $ss]
set end [string first "\}" $ss $at]
set type [string range $ss $at $end]
spill $bad/lib_width.lib [string replace $ss $at $end [change $type "bit_width : 80;" "bit_width : 79;" "the width of out_dose"]]

# out_ready an output in the FF model
set ff [slurp $handoff/${design}_FF.lib]
set at [string first "pin(\"out_ready\")" $ff]
set end [expr {[string first "direction" $ff $at] + 30}]
set pin [string range $ff $at $end]
spill $bad/lib_direction.lib [string replace $ff $at $end [change $pin "direction : input;" "direction : output;" "the direction of out_ready"]]

# The FF model without the hold arc of pix_valid
set lines [split $ff \n]
set removed 0
foreach span [lreverse [timing_groups $lines pix_valid]] {
    lassign $span first last
    if {[string match "*timing_type : hold_rising;*" [join [lrange $lines $first $last] \n]]} {
        set lines [lreplace $lines $first $last]
        incr removed
    }
}
if {$removed != 1} { error "could not remove the hold arc of pix_valid" }
spill $bad/arc_missing.lib [join $lines \n]

# The SS model's late clock-to-output of out_valid 10% short
set lines [split $ss \n]
set scaled 0
foreach span [timing_groups $lines out_valid] {
    lassign $span first last
    if {[string match "*sdf_cond*" [join [lrange $lines $first $last] \n]]} continue
    set inside 0
    for {set index $first} {$index <= $last} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} { set inside 1 }
        if {[regexp {^\s*\}\s*$} $line]} { set inside 0 }
        if {!$inside || [string first \" $line] < 0} continue
        set pieces [split $line \"]
        for {set piece 1} {$piece < [llength $pieces]} {incr piece 2} {
            lset pieces $piece [join [lmap number [split [lindex $pieces $piece] ,] { format %.3f [expr {$number * 0.9}] }] ,]
        }
        lset lines $index [join $pieces \"]
        incr scaled
    }
}
if {!$scaled} { error "could not scale the clock-to-output of out_valid" }
spill $bad/kinder.lib [join $lines \n]

# The SS model with clock-to-output arcs on scan_out[0], taken from out_dose[0]
set lines [split $ss \n]
set arcs {}
foreach span [timing_groups $lines out_dose\[0\]] {
    lappend arcs {*}[lrange $lines {*}$span]
}
set start [lsearch -exact [lmap line $lines { string trim $line }] "pin(\"scan_out\[0\]\") \{"]
if {$start < 0 || ![llength $arcs]} { error "could not give scan_out\[0\] arcs" }
set last [lindex [group_span $lines $start] 1]
spill $bad/scan_arcs.lib [join [linsert $lines $last {*}$arcs] \n]

# The SS model named as the FF one
spill $bad/ff_from_ss.lib [change $ss "library (${design}_SS)" "library (${design}_FF)" "the library name"]

# Copies for two abutted channels
if {$seam_result eq ""} return
set seam [read_result $seam_result]
set skew [dict get $seam skew]

# ring_out_data[7] one track off its partner
lassign [lef_pin $lef ring_out_data\[7\]] at end pin
lassign [pin_rect $pin ring_out_data\[7\]] layer left bottom right top
set tech [slurp $tech_lef]
set first [string first "LAYER $layer\n" $tech]
set last [string first "END $layer\n" $tech $first]
if {$first < 0 || $last < 0 || ![regexp {PITCH\s+([0-9.]+)} [string range $tech $first $last] -> pitch]} {
    error "no pitch of $layer in $tech_lef"
}
set step [expr {$top + $pitch > $die_height ? -$pitch : $pitch}]
regexp {RECT\s+[^;]*;} $pin rect
set moved [format "RECT  %s %.3f %s %.3f ;" $left [expr {$bottom + $step}] $right [expr {$top + $step}]]
spill $bad/seam_track.lef [string replace $lef $at $end [change $pin $rect $moved "the track of ring_out_data\[7\]"]]
puts "altered ring_out_data\[7\]: one $layer track of $pitch um"

# ring_rst_n on the east edge, beside the ring_out pins
lassign [lef_pin $lef ring_rst_n] at end pin
lassign [pin_rect $pin ring_rst_n] old_layer
lassign [pin_rect [lindex [lef_pin $lef ring_out_valid] 2] ring_out_valid] layer left bottom right top
set step [expr {4 * $pitch}]
set moved [format "LAYER %s ;\n        RECT  %s %.3f %s %.3f ;" $layer $left [expr {$bottom + $step}] $right [expr {$top + $step}]]
regexp {LAYER\s+\S+\s*;\s*RECT\s+[^;]*;} $pin shape
spill $bad/seam_stray.lef [string replace $lef $at $end [change $pin $shape $moved "the edge of ring_rst_n"]]

# Table values of the timing groups of one pin that pass a test on their text, moved by an amount
proc shift_tables {lines pin kinds test amount} {
    set shifted 0
    foreach span [timing_groups $lines $pin] {
        lassign $span first last
        if {![apply $test [join [lrange $lines $first $last] \n]]} continue
        set inside 0
        for {set index $first} {$index <= $last} {incr index} {
            set line [lindex $lines $index]
            if {[regexp "^\\s*([join $kinds |])\\s*\\(" $line]} { set inside 1 }
            if {[regexp {^\s*\}\s*$} $line]} { set inside 0 }
            if {!$inside || [string first \" $line] < 0} continue
            set pieces [split $line \"]
            for {set piece 1} {$piece < [llength $pieces]} {incr piece 2} {
                lset pieces $piece [join [lmap number [split [lindex $pieces $piece] ,] { format %.3f [expr {$number + $amount}] }] ,]
            }
            lset lines $index [join $pieces \"]
            incr shifted
        }
    }
    if {!$shifted} { error "no table of $pin to move" }
    return $lines
}

# The worst seam bit's hold requirement raised, so that it keeps half the skew with both clocks
# on time and misses hold by half the skew with the east clock late
lassign [dict get $seam worst on_time hold] slack bit
set raise [expr {$slack - $skew / 2.0}]
if {$raise <= 0} { error "the seam keeps only $slack ps of hold at FF, under half the skew" }
set lines [shift_tables [split $ff \n] $bit {rise_constraint fall_constraint} {text { string match "*timing_type : hold_rising;*" $text }} $raise]
spill $bad/seam_hold.lib [join $lines \n]
puts [format "altered %s: hold requirement %.1f ps higher" $bit $raise]

# ring_out_valid's early clock-to-output shortened alike
set slack [dict get $seam on_time ring_in_valid hold]
set cut [expr {$slack - $skew / 2.0}]
if {$cut <= 0} { error "ring_in_valid keeps only $slack ps of hold at FF, under half the skew" }
set lines [shift_tables [split $ff \n] ring_out_valid {cell_rise cell_fall} {text { string match "*sdf_cond*" $text }} -$cut]
spill $bad/seam_clock_to_output.lib [join $lines \n]
puts [format "altered ring_out_valid: early clock-to-output %.1f ps shorter" $cut]
