# Slack at the ports through the timing models against the flat block, and the models' clock-to-output

source [file join [file dirname [info script]] common.tcl]

# Tolerances in ps
# The model's clock pins are a lumped load, where the block has a resistive net to its first
# buffer, so the input driver's delay on the clocks differs by about 1.3 ps at SS between the
# two sessions. A model may not be kinder than the flat block by more than this limit.
set kinder_limit 1.5
# Differences over this need an explanation in the run record.
set explain_limit 5.0
# The FF model's clock-to-output against the FF flat block
set arrival_limit 2.0

foreach corner {SS FF} {
    set flat($corner) [read_result [require_file TOP_FLAT_$corner]]
    set model($corner) [read_result [require_file TOP_MODEL_$corner]]
    if {[dict get $model($corner) corner] ne $corner} {
        error "the model result of $corner was made at [dict get $model($corner) corner]"
    }
}

proc timed {value} { expr {$value ne "INF"} }

# Common clock credit
# The block counts its budgets from a reference register, and a path whose launch or capture
# clock shares the tree's trunk with that register gets the trunk's pessimism back. The top's
# clocks are ideal at the block's pins, so a model cannot carry that credit, and it is taken
# off the block's slack before the two are compared.
proc credit {entry check} {
    expr {[dict exists $entry crpr_$check] ? abs([dict get $entry crpr_$check]) : 0.0}
}

# Kinder models and untimed ports
# Every port, setup and hold at both corners. The clock ports' slack is the whole block's, and
# the resets are bounded by a maximum delay in the block but carry a setup arc in the model,
# so neither is compared here.
set residual [dict create]
foreach corner {SS FF} {
    set ports [dict get $flat($corner) ports]
    foreach {name entry} $ports {
        if {![dict exists $model($corner) ports $name]} {
            fault kinder "$name is missing at the top"
            continue
        }
        if {[port_group $name] in {clock reset}} continue
        foreach check {setup hold} {
            set block [dict get $entry $check]
            set top [dict get $model($corner) ports $name $check]
            if {[timed $block] && ![timed $top]} {
                fault kinder [format "%s %s at %s: the block times it (%.1f ps), the model leaves it untimed" $name $check $corner $block]
            } elseif {![timed $block] && [timed $top]} {
                fault untimed [format "%s %s at %s: the model times it (%.1f ps), the block leaves it untimed" $name $check $corner $top]
            } elseif {[timed $block]} {
                set owed [credit $entry $check]
                set left [expr {$top - ($block - $owed)}]
                dict lappend residual "$check $corner" $left
                if {$left > $kinder_limit} {
                    fault kinder [format "%s %s at %s: model %.1f ps, block %.1f ps of which %.1f ps common clock credit" \
                        $name $check $corner $top $block $owed]
                }
            }
        }
    }
}
dict for {key values} $residual {
    puts [format "model against block less its common clock credit, %s: %+.1f to %+.1f ps over %d ports" \
        $key [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Table by port group
# Setup at SS and hold at FF, the worst port of each group and direction
proc worst {result group direction check} {
    set found INF
    set where ""
    foreach {name entry} [dict get $result ports] {
        if {[port_group $name] ne $group || [dict get $entry direction] ne $direction} continue
        set value [dict get $entry $check]
        if {[timed $value] && (![timed $found] || $value < $found)} {
            set found $value
            set where $name
        }
    }
    list $found $where
}

proc cell {value} { expr {[timed $value] ? [format %.1f $value] : "untimed"} }

set rows {}
set explain {}
foreach group {pixels outputs trace ring scan reset} {
    foreach direction {input output} {
        set row [list $group $direction]
        set any 0
        foreach {corner check} {SS setup FF hold} {
            lassign [worst $flat($corner) $group $direction $check] block block_port
            lassign [worst $model($corner) $group $direction $check] top top_port
            if {[timed $block] || [timed $top]} { set any 1 }
            set difference -
            if {[timed $block] && [timed $top]} { set difference [format %+.1f [expr {$top - $block}]] }
            lappend row [cell $block] [cell $top] $difference
            if {$difference ne "-" && abs($difference) > $explain_limit && $group ne "reset"} {
                set owed [credit [dict get $flat($corner) ports $block_port] $check]
                lappend explain [format "%s %s %s at %s: %s ps, at %s with %.1f ps common clock credit in the block (model's worst %s)" \
                    $group $direction $check $corner $difference $block_port $owed $top_port]
            }
        }
        if {$any || $group ne "reset"} { lappend rows $row }
    }
}

set header {group direction "block setup SS" "model setup SS" difference "block hold FF" "model hold FF" difference}
set widths [lmap title $header { string length $title }]
foreach row $rows {
    set widths [lmap width $widths value $row { expr {max($width, [string length $value])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] " "]
set lines [list $rule]
lappend lines [join [lmap width $widths title $header { format %-${width}s $title }] " "]
lappend lines $rule
foreach row $rows {
    lappend lines [join [lmap width $widths value $row { format %-${width}s $value }] " "]
}
lappend lines $rule
set table [join $lines \n]
puts "Worst slack in ps by port group, flat block against the top through the model"
puts $table
if {[info exists ::env(TOP_TABLE)]} {
    set file [open $::env(TOP_TABLE) w]
    puts $file $table
    close $file
}
foreach line $explain { puts "note: over $explain_limit ps, $line" }
puts "note: the resets are bounded by a maximum delay in the block and carry a setup arc in the model, so their rows are not compared"

# Clock-to-output
# Arrivals at each timed output from the clock's edge at its source, which both sessions drive
# with the same input driver. The models' own range is given from their clock pins.
proc output_arrivals {result name} {
    list [dict get $result ports $name late] [dict get $result ports $name early]
}

set compared 0
foreach corner {SS FF} { set range($corner) {} }
foreach {name entry} [dict get $flat(FF) ports] {
    if {[dict get $entry direction] ne "output" || ![timed [dict get $entry setup]]} continue
    foreach corner {SS FF} {
        set arrivals [output_arrivals $model($corner) $name]
        if {"INF" in $arrivals} {
            fault clock-to-output "$name has no clock-to-output arc in the $corner model"
            continue
        }
        set pin [dict get $model($corner) clock_pins [lindex [port_budget $name] 0]]
        lappend range($corner) [expr {[lindex $arrivals 0] - [dict get $pin late]}] [expr {[lindex $arrivals 1] - [dict get $pin early]}]
    }
    lassign [output_arrivals $model(FF) $name] model_late model_early
    if {"INF" in [list $model_late $model_early]} continue
    lassign [output_arrivals $flat(FF) $name] block_late block_early
    lassign [output_arrivals $flat(SS) $name] slow_late slow_early
    if {abs($model_late - $block_late) > $arrival_limit || abs($model_early - $block_early) > $arrival_limit} {
        fault clock-to-output [format "%s: the FF model gives %.1f late and %.1f early, the FF block %.1f and %.1f" \
            $name $model_late $model_early $block_late $block_early]
    }
    if {abs($model_late - $slow_late) < abs($model_late - $block_late) || abs($model_early - $slow_early) < abs($model_early - $block_early)} {
        fault clock-to-output [format "%s: the FF model gives the SS corner's (%.1f late and %.1f early, the SS block %.1f and %.1f)" \
            $name $model_late $model_early $slow_late $slow_early]
    }
    incr compared
}
if {!$compared} { fault clock-to-output "no timed output to compare" }
foreach corner {SS FF} {
    if {[llength $range($corner)]} {
        puts [format "clock-to-output of the %s model from its clock pin: %.1f to %.1f ps" $corner \
            [tcl::mathfunc::min {*}$range($corner)] [tcl::mathfunc::max {*}$range($corner)]]
    }
}

passed kinder "no model slack over the block's, less its common clock credit, by more than $kinder_limit ps"
passed untimed "the model times exactly the ports that the block times"
passed clock-to-output "$compared outputs of the FF model within $arrival_limit ps of the FF block, none nearer the SS block"
finish
