# Macro placement from the data flow

source flow/common.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set pin_halo $::env(MACRO_PIN_HALO)

proc on_row {y} { expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height} }
proc on_site {x} { expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width} }
proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Find the macros
set banks {}
set maps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 {
            if {![regexp {bank[^0-9]*([0-9]+)} $name -> index]} { error "no bank number in $name" }
            dict set banks $index $inst
        }
        fakeram7_64x256 {
            if {![regexp {map[^0-9]*([0-9]+)} $name -> index]} { error "no map number in $name" }
            dict set maps $index $inst
        }
    }
}
if {[dict size $banks] != 8 || [dict size $maps] != 2} {
    error "expected 8 bank and 2 map macros, found [dict size $banks] and [dict size $maps]"
}

# Map macros
# In the 1.1 GHz grade's outline, map 0 takes the north-west corner and map 1 the south-west
# one, both mirrored so that their pins face east towards the input stage and the lanes. In a
# portrait outline they take the two north corners, with their pins facing each other across
# the input stage.
set flow [expr {[info exists ::env(FLOORPLAN_FLOW)] ? $::env(FLOORPLAN_FLOW) : "east"}]
lassign [size_of [dict get $maps 0]] map_width map_height
set pin_sides [dict create]
if {$flow eq "east"} {
    place_macro -macro_name [[dict get $maps 0] getName] -orientation MY \
        -location [list $core_left [on_row [expr {$core_top - $map_height}]]]
    place_macro -macro_name [[dict get $maps 1] getName] -orientation MY \
        -location [list $core_left $core_bottom]
    foreach index {0 1} {
        dict set pin_sides [[dict get $maps $index] getName] east
    }
} else {
    # The north-east map stands off the core's east edge by less than an M5 pitch, so that
    # the first M5 track inside its pin edge lies as far in as at the north-west map.
    set map_bottom [on_row [expr {$core_top - $map_height}]]
    place_macro -macro_name [[dict get $maps 0] getName] -orientation MY -location [list $core_left $map_bottom]
    set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    lassign [$tracks getGridPatternX 0] track_origin track_count track_pitch
    set west_inside [expr {([[[dict get $maps 0] getBBox] xMax] - $track_origin) % $track_pitch}]
    set east_left [expr {[$core xMax] - round($map_width * $dbu)}]
    set east_inside [expr {($track_origin - $east_left) % $track_pitch}]
    set east_left [expr {$east_left - ($west_inside - $east_inside) % $track_pitch}]
    place_macro -macro_name [[dict get $maps 1] getName] -orientation R0 \
        -location [list [expr {double($east_left) / $dbu}] $map_bottom]
    dict set pin_sides [[dict get $maps 0] getName] east
    dict set pin_sides [[dict get $maps 1] getName] west
}

# Bank logic beside each bank
# Only the flops keep their hierarchical names in the flat netlist, so each channel is sized
# from the flops under the macro's bank instance, which are most of a bank's cells.
set logic_area [dict create]
foreach index [dict keys $banks] {
    set name [[dict get $banks $index] getName]
    regexp {^(.*?bank[^0-9]*[0-9]+[^.]*\.)} $name -> prefix
    dict set logic_area $index 0.0
    dict set prefixes $index $prefix
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    dict for {index prefix} $prefixes {
        if {[string first $prefix $name] == 0} {
            lassign [size_of $inst] width height
            dict set logic_area $index [expr {[dict get $logic_area $index] + $width * $height}]
            break
        }
    }
}

# Bank array
# Banks 0 to 3 (even rows) form the north row and banks 4 to 7 the south row. Banks 2k and
# 2k+1 face each other across a channel that holds their pipelines, with banks 2k+4 and
# 2k+5 below them, so one channel column serves four banks.
lassign [size_of [dict get $banks 0]] bank_width bank_height
set channel 0.0
foreach first {0 2} {
    set area 0.0
    foreach index [list $first [expr {$first + 1}] [expr {$first + 4}] [expr {$first + 5}]] {
        set area [expr {$area + [dict get $logic_area $index]}]
    }
    set need [expr {$area / (2 * $bank_height * $::env(BANK_CHANNEL_DENSITY)) + 2 * $pin_halo}]
    set channel [expr {max($channel, $need)}]
}
set channel [expr {ceil($channel / $site_width) * $site_width}]
set array_width [expr {4 * $bank_width + 2 * $channel}]
set core_width [expr {$core_right - $core_left}]
if {$flow eq "east"} {
    set array_left [on_site [expr {$core_right - $::env(BANK_EAST_SHARE) * $core_width - $array_width}]]
    if {$array_left < $core_left + $core_width / 2} {
        puts "Warning: the bank array starts [format %.1f [expr {$core_left + $core_width / 2 - $array_left}]] um west of the core centre"
    }
    set middle [on_row [expr {($core_bottom + $core_top) / 2}]]
} else {
    # In a portrait outline the array stands across the middle of the core's width, with its
    # north row's top at BANK_ARRAY_TOP of the core's height.
    set array_left [on_site [expr {$core_left + ($core_width - $array_width) / 2}]]
    set middle [on_row [expr {$core_bottom + $::env(BANK_ARRAY_TOP) * ($core_top - $core_bottom) - $bank_height}]]
}
puts [format "bank channel %.2f um, array %.2f um from x %.2f" $channel $array_width $array_left]

# Pin access
# A bank's signal pins are 24 nm squares on M4 at its pin edge. Where an M5 track crosses
# one, the router drops a via onto it whose enclosure breaks spacing to the macro's own M4
# supply rails, which start 48 nm inside the edge. Each bank is therefore moved by less than
# half a track pitch, so that the first M5 track inside its pin edge lies 32 nm in, between
# the pins and the rails. The two middle banks of a row abut and move as one, and 32 nm
# suits both of their pin edges.
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$tracks getGridPatternX 0] track_origin track_count track_pitch
set track_inside [expr {round(0.032 * $dbu)}]
set pin_strip_near 0.024
set pin_strip_far 0.100
proc track_shift {edge orientation} {
    set inside [expr {$orientation eq "MY" ? ($edge - $::track_origin) : ($::track_origin - $edge)}]
    set inside [expr {$inside % $::track_pitch}]
    set shift [expr {$orientation eq "MY" ? $::track_inside - $inside : $inside - $::track_inside}]
    if {$shift > $::track_pitch / 2} { incr shift -$::track_pitch }
    if {$shift <= -$::track_pitch / 2} { incr shift $::track_pitch }
    return $shift
}

set slots [list 0 [expr {$bank_width + $channel}] [expr {2 * $bank_width + $channel}] [expr {3 * $bank_width + 2 * $channel}]]
foreach index [lsort -integer [dict keys $banks]] {
    set column [expr {$index % 4}]
    set x [expr {$array_left + [lindex $slots $column]}]
    set y [expr {$index < 4 ? $middle : $middle - $bank_height}]
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]

    set left [expr {round($x * $dbu)}]
    set width [expr {round($bank_width * $dbu)}]
    if {$column == 2} {
        set left $west_edge
    } else {
        incr left [track_shift [expr {$orientation eq "MY" ? $left + $width : $left}] $orientation]
    }
    set west_edge [expr {$left + $width}]
    set x [expr {double($left) / $dbu}]
    place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $y] -orientation $orientation

    set box [[dict get $banks $index] getBBox]
    if {[track_shift [expr {$orientation eq "MY" ? [$box xMax] : [$box xMin]}] $orientation] != 0} {
        error "bank $index did not keep its pin edge off the M5 tracks"
    }
    dict set pin_sides [[dict get $banks $index] getName] [expr {$orientation eq "MY" ? "east" : "west"}]

    # Between its pins and its obstruction a bank leaves a strip of 24 to 100 nm open on M4
    # and M5. A via there breaks spacing to the obstruction and to the supply rails, and the
    # router uses the strip where the routes east of banks 2 and 6 are crowded, so the strip
    # is closed to routing.
    set strip [list [expr {round($pin_strip_near * $dbu)}] [expr {round($pin_strip_far * $dbu)}]]
    if {$orientation eq "MY"} {
        set strip_left [expr {[$box xMax] - [lindex $strip 1]}]
        set strip_right [expr {[$box xMax] - [lindex $strip 0]}]
    } else {
        set strip_left [expr {[$box xMin] + [lindex $strip 0]}]
        set strip_right [expr {[$box xMin] + [lindex $strip 1]}]
    }
    foreach layer {M4 M5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            $strip_left [$box yMin] $strip_right [$box yMax]
    }
}

# Macros inside the core, apart, and fixed
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other $boxes {
        lassign $other name left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            error "macro [$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep-outs
# Rows end MACRO_HALO from each macro, and MACRO_PIN_HALO from its pin edge, so that the
# end caps stand outside the pin strip and no cell, tie or hold buffer can be placed in it.
# The strip also gets a placement blockage, which marks it for the global placer.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set strip_width [expr {round($pin_halo * $dbu)}]
set keepouts {}
dict for {name side} $pin_sides {
    set box [[$block findInst $name] getBBox]
    set west [expr {$side eq "west" ? $strip_width : $halo}]
    set east [expr {$side eq "east" ? $strip_width : $halo}]
    lappend keepouts [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $east}] [expr {[$box yMax] + $halo}]]
    if {$side eq "east"} {
        set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip_width}] [$box yMax]]
    } else {
        set region [list [expr {[$box xMin] - $strip_width}] [$box yMin] [$box xMin] [$box yMax]]
    }
    create_blockage -region [lmap value $region { expr {double($value) / $dbu} }]
}

# A row that meets a keep-out is split into whole sites on either side of it. Pieces
# shorter than a micron are dropped.
set shortest [expr {round(1.0 * $dbu)}]
foreach keepout $keepouts {
    lassign $keepout left bottom right top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $right || [$box xMax] <= $left || [$box yMin] >= $top || [$box yMax] <= $bottom} continue
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        set origin [$box xMin]
        set west_sites [expr {max(0, ($left - $origin) / $width)}]
        set east_origin [expr {$origin + int(ceil(double($right - $origin) / $width)) * $width}]
        set east_sites [expr {max(0, ([$box xMax] - $east_origin) / $width)}]
        set pieces {}
        if {$west_sites * $width >= $shortest} { lappend pieces ${name}_w $origin $west_sites }
        if {$east_sites * $width >= $shortest} { lappend pieces ${name}_e $east_origin $east_sites }
        set y [$box yMin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        foreach {piece x sites} $pieces {
            odb::dbRow_create $block $piece $site $x $y $orient HORIZONTAL $sites $width
        }
    }
}
puts "rows after the keep-outs: [llength [$block getRows]]"
save_stage 2_2_macros
