# Altered copies of the hand-off views, one fault each
#   tclsh tests/top/make_bad.tcl HANDOFF_DIR DESIGN BAD_DIR

lassign $argv handoff design bad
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

proc change {text old new what} {
    set changed [string map [list $old $new] $text]
    if {$changed eq $text} { error "could not alter $what" }
    return $changed
}

set lef [slurp $handoff/$design.lef]

# pix_valid on M5 instead of M4
set at [string first "  PIN pix_valid\n" $lef]
set end [string first "  END pix_valid\n" $lef $at]
set pin [string range $lef $at $end]
spill $bad/lef_layer.lef [string replace $lef $at $end [change $pin "LAYER M4 ;" "LAYER M5 ;" "the layer of pix_valid"]]

# out_valid on the west edge instead of the east
set at [string first "  PIN out_valid\n" $lef]
set end [string first "  END out_valid\n" $lef $at]
set pin [string range $lef $at $end]
if {![regexp {RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*;} $pin rect left bottom right top]} {
    error "no shape of out_valid"
}
set moved "RECT  0 $bottom [format %.3f [expr {$right - $left}]] $top ;"
spill $bad/lef_side.lef [string replace $lef $at $end [change $pin $rect $moved "the edge of out_valid"]]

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
