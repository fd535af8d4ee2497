# Slew at the register clock pins at TT, on the clock tree stage or the final layout

# The limit is judged at TT, which the layout stages do not time, so this session reads TT alone.
set corners TT
set clock_tree_built 1
source flow/common.tcl
set stage $::env(SLEW_STAGE)
read_db $results/$stage.odb

# Parasitics
# The final layout reads its extracted SPEF, and the clock tree stage its placement estimate.
read_constraints
if {$stage eq "6_final"} {
    read_spef $results/6_final.spef
} else {
    estimate_parasitics -placement
}

# Register clock pins
set worst 0.0
set worst_pin ""
set count 0
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
if {!$count} { error "no register clock pins found" }

set limit $::env(CLOCK_SLEW_LIMIT)
set report [open $reports/clock_slew_$stage.txt w]
puts $report [format "%s at TT: largest slew at %d register clock pins %.1f ps at %s, limit %s ps" \
    $stage $count $worst $worst_pin $limit]
close $report
puts [format "largest clock slew at TT %.1f ps at %s (%d pins)" $worst $worst_pin $count]
if {$worst > $limit} { error [format "clock slew %.1f ps at TT over the limit of %s ps" $worst $limit] }
