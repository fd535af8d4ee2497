# Spare cells for metal-only fixes

source flow/common.tcl
load_stage 2_4_scan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source flow/spare_sites.tcl

set core [$block getCoreArea]
set core_left [micron [$core xMin]]
set core_bottom [micron [$core yMin]]
set core_right [micron [$core xMax]]
set core_top [micron [$core yMax]]
set pin_halo $::env(MACRO_PIN_HALO)

# Macros by master
set banks [dict create]
set map_edge 0.0
set map_bottom $core_top
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 {
            if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} { error "no bank number in [$inst getName]" }
            dict set banks $index $inst
        }
        fakeram7_64x256 {
            set map_edge [expr {max($map_edge, [micron [[$inst getBBox] xMax]])}]
            set map_bottom [expr {min($map_bottom, [micron [[$inst getBBox] yMin]])}]
        }
    }
}
if {[dict size $banks] != 8 || $map_edge == 0.0} { error "expected 8 bank macros and the map macros" }

set array_west $core_right
set array_east $core_left
set array_bottom $core_top
set array_top $core_bottom
dict for {index inst} $banks {
    set box [$inst getBBox]
    set array_west [expr {min($array_west, [micron [$box xMin]])}]
    set array_east [expr {max($array_east, [micron [$box xMax]])}]
    set array_bottom [expr {min($array_bottom, [micron [$box yMin]])}]
    set array_top [expr {max($array_top, [micron [$box yMax]])}]
}

# The x of a macro's pin edge, where all its signal pins stand
proc pin_edge {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? [micron [$box xMax]] : [micron [$box xMin]]}
}

# The mean place of the pins that match, along one axis
proc pin_centre {pattern axis} {
    set sum 0.0
    set count 0
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        set sum [expr {$sum + ($axis eq "x" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { error "no pin matches $pattern" }
    micron [expr {$sum / $count}]
}

# Group centres
# Each group stands where the placed design has the registers of the unit it serves. The
# placer draws the trace buffer away from the trace pins to the lanes, beside the north
# map's pin strip, and fills the south-east corner with the retire unit's output entries.
# The bank groups stand at the pin edges of their macros, among the bank pipelines.
set anchors [dict create]
set flow [expr {[info exists ::env(FLOORPLAN_FLOW)] ? $::env(FLOORPLAN_FLOW) : "east"}]
foreach {unit prefix count} $::env(SPARE_UNITS) {
    for {set i 0} {$i < $count} {incr i} {
        set group [expr {$count == 1 ? $unit : "$unit$i"}]
        set share [expr {$count == 1 ? 0.5 : double($i) / ($count - 1)}]
        if {$flow eq "south"} {
            # A portrait outline stacks the units from the pixel pins at the north to the
            # output pins at the south, with the lanes in a row under the maps.
            switch $unit {
                input { set centre [list [pin_centre pix_* x] [expr {$core_top - 3.0}]] }
                trace { set centre [list [pin_centre trace_* x] [expr {$core_top - 9.0}]] }
                lanes {
                    set x [expr {$core_left + (0.15 + 0.7 * $share) * ($core_right - $core_left)}]
                    set centre [list $x [expr {$map_bottom - $pin_halo - 8.0}]]
                }
                merge {
                    set x [expr {$array_west + (0.25 + 0.5 * $share) * ($array_east - $array_west)}]
                    set centre [list $x [expr {$array_top + 6.0}]]
                }
                retire { set centre [list [expr {($array_west + $array_east) / 2}] [expr {($core_bottom + $array_bottom) / 2}]] }
                ring { set centre [list [expr {$core_left + 8.0}] [expr {$core_bottom + 7.0}]] }
                default { error "no place for the spares of unit $unit" }
            }
            dict set anchors $group $centre
            continue
        }
        switch $unit {
            input { set centre [list [expr {$core_left + 3.0}] [pin_centre pix_* y]] }
            trace { set centre [list [expr {$map_edge + $pin_halo + 10.0}] [expr {$core_top - 9.0}]] }
            lanes {
                # The lanes column lies in the west third between the map pin strips and the
                # bank array. Its groups run from 90% of the core height down to 30%, below
                # which the ring logic takes over.
                set x [expr {$map_edge + $pin_halo + 0.3 * ($array_west - $map_edge - $pin_halo)}]
                set centre [list $x [expr {$core_bottom + (0.9 - 0.6 * $share) * ($core_top - $core_bottom)}]]
            }
            merge {
                set y [expr {$array_top - (0.25 + 0.5 * $share) * ($array_top - $array_bottom)}]
                set centre [list [expr {$array_west - 12.0}] $y]
            }
            retire { set centre [list [expr {($array_east + $core_right) / 2}] $array_bottom] }
            ring { set centre [list [pin_centre ring_* x] [expr {$core_bottom + 7.0}]] }
            default { error "no place for the spares of unit $unit" }
        }
        dict set anchors $group $centre
    }
}
dict for {index inst} $banks {
    set edge [pin_edge $inst]
    set box [$inst getBBox]
    set outward [expr {$edge > [micron [$box xMin]] ? 1 : -1}]
    dict set anchors bank$index [list [expr {$edge + $outward * ($pin_halo + 2.0)}] \
        [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Obstacles by row
# Taps and end caps are the only cells placed so far. Each spare also blocks its sites for
# the ones after it.
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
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

# Kit of one group
set kit {}
foreach {name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no cell $name" }
    if {![regexp {^([A-Z0-9]+?)x[0-9]} $name -> kind]} { error "no kind in $name" }
    for {set i 0} {$i < $count} {incr i} { lappend kit [list [string tolower $kind] $master] }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT"} continue
    $mterm getName
}] 0]

# Groups
# The cells of a group are spread over SPARE_ROWS rows, SPARE_PITCH apart in each row, so
# that the placer fills the gaps with the logic around them. Every input goes to the
# group's own tie cell in the middle, and every output stays open.
set rows $::env(SPARE_ROWS)
set pitch $::env(SPARE_PITCH)
set row_height [micron [[[lindex [$block getRows] 0] getSite] getHeight]]
set columns [expr {int(ceil(double([llength $kit]) / $rows))}]
set report [open $reports/spares.txt w]
set total 0
dict for {group centre} $anchors {
    lassign $centre x y
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
    place_near $tie $x $y
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm $tie_pin] connect $low

    set members [list $tie]
    set counts [dict create]
    set position 0
    foreach item $kit {
        lassign $item kind master
        set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$index + 1}]
        set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
        lappend members $inst
        set row [expr {$position % $rows}]
        set column [expr {$position / $rows}]
        incr position
        place_near $inst [expr {$x + ($column - ($columns - 1) / 2.0) * $pitch}] \
            [expr {$y + ($row - ($rows - 1) / 2.0) * $row_height}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
            $iterm connect $low
        }
    }

    # Spares and tie nets are kept out of repair, which would otherwise size the spares and
    # buffer or split the tie nets. The flops can be marked too, since their clock pins hang
    # on the tie net and the tree builder never meets them.
    foreach inst $members { $inst setDoNotTouch 1 }
    $low setDoNotTouch 1

    set box [$tie getBBox]
    puts $report [format "%-8s %3d cells around (%.2f, %.2f), tie at (%.2f, %.2f)" $group \
        [expr {[llength $kit] + 1}] $x $y [micron [$box xMin]] [micron [$box yMin]]]
    incr total [expr {[llength $kit] + 1}]
}
close $report
global_connect
puts "spare cells: $total in [dict size $anchors] groups of [expr {[llength $kit] + 1}]"

save_stage 2_5_spares
