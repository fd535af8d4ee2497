# Free sites for spare cells
# The stages that source this keep the fixed cells in ::taken, as spans of x under the y
# of their row, and the blocked areas in ::blockages.

proc micron {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# A row's sites from x on, clear of both
proc is_free {row x width} {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} { return 0 }
    if {[dict exists $::taken [$box yMin]]} {
        foreach span [dict get $::taken [$box yMin]] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { return 0 }
        }
    }
    foreach area $::blockages {
        lassign $area left bottom right top
        if {$x < $right && $x + $width > $left && [$box yMin] < $top && [$box yMax] > $bottom} { return 0 }
    }
    return 1
}

# The nearest free sites to a point, in the rows closest to it first
proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set target_x [dbu $x]
    set target_y [dbu $y]
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
        if {$distance < [dbu 10.0]} { lappend rows [list $distance $row] }
    }
    foreach item [lsort -integer -index 0 $rows] {
        set row [lindex $item 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set start [expr {[$box xMin] + (($target_x - $width / 2 - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step * $site < [dbu 10.0]} {incr step} {
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {![is_free $row $x $width]} continue
                # A fixed cell must be freed before it can move.
                if {[$inst isFixed]} { $inst setPlacementStatus PLACED }
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus FIRM
                dict lappend ::taken [$box yMin] [list $x [expr {$x + $width}]]
                return
            }
        }
    }
    error "no free site for [$inst getName] within 10 um of ([format %.2f $x], [format %.2f $y])"
}
