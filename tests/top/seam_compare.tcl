# The seam through the timing models against the seam through both channels' netlists

source [file join [file dirname [info script]] common.tcl]

# Tolerances in ps, as for the single channel
set kinder_limit 1.5
set explain_limit 5.0

foreach corner {SS FF} {
    foreach view {model flat} {
        set result($view,$corner) [read_result [require_file TOP_SEAM_[string toupper $view]_$corner]]
        if {[dict get $result($view,$corner) corner] ne $corner || [dict get $result($view,$corner) view] ne $view} {
            error "the $view result of $corner holds [dict get $result($view,$corner) view] at [dict get $result($view,$corner) corner]"
        }
    }
}
set skew [dict get $result(model,SS) skew]
foreach key [array names result] {
    if {[dict get $result($key) skew] != $skew} { error "the seam sessions assumed different skews" }
}

proc timed {value} { expr {$value ne "INF"} }

# Every seam bit with both clocks on time
set residual [dict create]
set explain {}
foreach corner {SS FF} {
    set flat [dict get $result(flat,$corner) on_time]
    set model [dict get $result(model,$corner) on_time]
    dict for {bit entry} $flat {
        if {![dict exists $model $bit]} {
            fault seam-kinder "$bit is missing from the model's seam at $corner"
            continue
        }
        foreach check {setup hold} {
            set block [dict get $entry $check]
            set top [dict get $model $bit $check]
            if {![timed $block] || ![timed $top]} {
                fault seam-kinder "$bit $check at $corner: the flat seam gives $block ps, the model's $top ps"
                continue
            }
            set left [expr {$top - $block}]
            dict lappend residual "$check $corner" $left
            if {$left > $kinder_limit} {
                fault seam-kinder [format "%s %s at %s: model %.1f ps, flat %.1f ps" $bit $check $corner $top $block]
            }
            if {abs($left) > $explain_limit} {
                lappend explain [format "%s %s at %s: model %.1f ps, flat %.1f ps" $bit $check $corner $top $block]
            }
        }
    }
}
dict for {key values} $residual {
    puts [format "model against flat, %s: %+.1f to %+.1f ps over %d seam bits" \
        $key [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Skew the seam tolerates
# Setup is lost as the east channel's clock comes early and hold as it comes late, one for one,
# so each session's slack under the assumed skew gives the reach of the other sign.
proc worst {result case check} { lindex [dict get $result worst $case $check] 0 }

set rows {}
foreach corner {SS FF} {
    foreach {check case direction} {setup east_early early hold east_late late} {
        set on_time [lmap view {model flat} { worst $result($view,$corner) on_time $check }]
        set skewed [lmap view {model flat} { worst $result($view,$corner) $case $check }]
        set where [lindex [dict get $result(model,$corner) worst on_time $check] 1]
        set reach [expr {$skew + min([lindex $skewed 0], [lindex $skewed 1])}]
        set tolerated($corner,$check) $reach
        lappend rows [list $corner $check $where {*}[lmap value $on_time { format %.1f $value }] \
            [format %+.1f [expr {[lindex $on_time 0] - [lindex $on_time 1]}]] \
            [format %.1f [lindex $skewed 0]] [format %.1f [lindex $skewed 1]] [format "%.1f ps %s" $reach $direction]]
    }
}

set header [list corner check "worst seam bit" "model, on time" "flat, on time" difference \
    "model, east $skew ps off" "flat, east $skew ps off" "east clock tolerated"]
set widths [lmap title $header { string length $title }]
foreach row $rows {
    set widths [lmap width $widths value $row { expr {max($width, [string length $value])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] " "]
set lines [list $rule [join [lmap width $widths title $header { format %-${width}s $title }] " "] $rule]
foreach row $rows {
    lappend lines [join [lmap width $widths value $row { format %-${width}s $value }] " "]
}
lappend lines $rule
set late_reach [expr {min($tolerated(SS,hold), $tolerated(FF,hold))}]
set early_reach [expr {min($tolerated(SS,setup), $tolerated(FF,setup))}]
set summary [list \
    [format "Skew of ring_clk between neighbours assumed: %s ps, the east channel's clock early or late." $skew] \
    [format "Worst slack of the seam with both clocks on time: setup %.1f ps at SS and %.1f ps at FF, hold %.1f ps at SS and %.1f ps at FF." \
        [worst $result(model,SS) on_time setup] [worst $result(model,FF) on_time setup] \
        [worst $result(model,SS) on_time hold] [worst $result(model,FF) on_time hold]] \
    [format "Worst setup slack of the seam: %.1f ps at SS and %.1f ps at FF, with the east clock %s ps early." \
        [worst $result(model,SS) east_early setup] [worst $result(model,FF) east_early setup] $skew] \
    [format "Worst hold slack of the seam: %.1f ps at SS and %.1f ps at FF, with the east clock %s ps late." \
        [worst $result(model,SS) east_late hold] [worst $result(model,FF) east_late hold] $skew] \
    [format "The seam tolerates the east channel's clock up to %.1f ps late (hold) and %.1f ps early (setup)." \
        $late_reach $early_reach]]
set table [join [concat [list "Seam of two abutted channels, worst slack in ps through the models and the flat netlists" \
    "(setup with the east channel's ring_clk early, hold with it late)"] $lines $summary] \n]
puts $table
set file [open [require_env TOP_TABLE] w]
puts $file $table
close $file
foreach line $explain { puts "note: over $explain_limit ps, $line" }

if {$late_reach < $skew} { fault seam-skew [format "hold allows the east clock only %.1f ps late, %s ps assumed" $late_reach $skew] }
if {$early_reach < $skew} { fault seam-skew [format "setup allows the east clock only %.1f ps early, %s ps assumed" $early_reach $skew] }

passed seam-kinder "no model slack at the seam over the flat seam's by more than $kinder_limit ps"
passed seam-skew "the seam holds the assumed $skew ps either way at SS and FF"
finish
