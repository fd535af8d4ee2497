# Spare groups moved to the registers they serve, after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/spare_sites.tcl

# Registers by name
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL" || [string match spare_* [$inst getName]]} continue
    set clocked 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {!$clocked} continue
    set box [$inst getBBox]
    lappend registers [list [string map {\\ {}} [$inst getName]] \
        [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc registers_of {prefix} {
    set found {}
    foreach register $::registers {
        lassign $register name x y
        if {[string first $prefix. $name] == 0 || [string first $prefix\[ $name] == 0} { lappend found [list $x $y] }
    }
    return $found
}

# Registers of each group
# A unit with several groups is cut into as many slices by height, the first group taking
# the northmost, as the groups are numbered in the floorplan. Every bank group serves its
# own bank.
set served [dict create]
foreach {unit prefix count} $::env(SPARE_UNITS) {
    set points [lsort -real -decreasing -index 1 [registers_of $prefix]]
    if {[llength $points] < $count} { error "unit $unit has [llength $points] registers for $count spare groups" }
    for {set i 0} {$i < $count} {incr i} {
        set group [expr {$count == 1 ? $unit : "$unit$i"}]
        set first [expr {$i * [llength $points] / $count}]
        set last [expr {($i + 1) * [llength $points] / $count - 1}]
        dict set served $group [lrange $points $first $last]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {![regexp {^g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} { error "no bank number in [$inst getName]" }
    dict set served bank$index [registers_of "g_bank\[$index\]"]
}

# Groups as placed by the spare stage
set members [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+[0-9]*)_} [$inst getName] -> group]} continue
    if {![dict exists $served $group]} { error "spare [$inst getName] belongs to no group" }
    dict lappend members $group $inst
}
if {[dict size $members] != [dict size $served]} { error "[dict size $members] spare groups for [dict size $served] units and banks" }

proc outline {cells} {
    set box [[lindex $cells 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    foreach inst $cells {
        set box [$inst getBBox]
        set left [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right [expr {max($right, [$box xMax])}]
        set top [expr {max($top, [$box yMax])}]
    }
    lmap value [list $left $bottom $right $top] { micron $value }
}

proc median {values} {
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} { return [lindex $values $middle] }
    expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}

# Densest spot
# Of the windows centred on the registers, the one that holds the most wins, and the group
# centres on the median of the registers in it. The median of all of them can fall on a
# macro or between two clusters, since the placer splits some banks' registers between the
# rows of the array.
proc densest {points half_width half_height} {
    set points [lsort -real -index 0 $points]
    set centre_x [median [lmap point $points { lindex $point 0 }]]
    set centre_y [median [lmap point $points { lindex $point 1 }]]
    set best {}
    set best_count -1
    set best_distance 0.0
    set low 0
    set total [llength $points]
    foreach point $points {
        lassign $point x y
        while {[lindex $points $low 0] < $x - $half_width} { incr low }
        set window {}
        for {set j $low} {$j < $total && [lindex $points $j 0] <= $x + $half_width} {incr j} {
            if {abs([lindex $points $j 1] - $y) <= $half_height} { lappend window [lindex $points $j] }
        }
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {[llength $window] > $best_count || ([llength $window] == $best_count && $distance < $best_distance)} {
            set best $window
            set best_count [llength $window]
            set best_distance $distance
        }
    }
    list [median [lmap point $best { lindex $point 0 }]] [median [lmap point $best { lindex $point 1 }]] $best_count
}

# Obstacles by row
# Fixed cells other than the spares, the placement blockages and the macros. The spares
# block their new sites for the ones placed after them.
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Moves
# The window is the group's outline widened by two gcells (1.14 um) on each side. Every
# cell keeps its offset from the group's centre, and the tie cell goes first. The groups
# stay fixed, and legal placement moves the logic out of their sites.
set reach 1.14
set report [open $reports/spares_follow.txt w]
dict for {group cells} $members {
    lassign [outline $cells] left bottom right top
    set old_x [expr {($left + $right) / 2}]
    set old_y [expr {($bottom + $top) / 2}]
    set points [dict get $served $group]
    if {[llength $points] == 0} { error "spare group $group serves no registers" }
    lassign [densest $points [expr {($right - $left) / 2 + $reach}] [expr {($top - $bottom) / 2 + $reach}]] x y count

    set tie [lsearch -all -inline -glob $cells *_tie]
    foreach inst [concat $tie [lsearch -all -inline -not -glob $cells *_tie]] {
        set box [$inst getBBox]
        set offset_x [expr {[micron [expr {([$box xMin] + [$box xMax]) / 2}]] - $old_x}]
        set offset_y [expr {[micron [expr {([$box yMin] + [$box yMax]) / 2}]] - $old_y}]
        place_near $inst [expr {$x + $offset_x}] [expr {$y + $offset_y}]
    }
    set line [format "%-8s %4d registers, %3d in the densest window, moved from (%.2f, %.2f) to (%.2f, %.2f)" \
        $group [llength $points] $count $old_x $old_y $x $y]
    puts $report $line
    puts "spares $line"
}
close $report
