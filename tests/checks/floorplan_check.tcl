# Floorplan and scan targets of a placed or routed database

source [file join [file dirname [info script]] common.tcl]

set settings [read_settings [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]]
set layout [require_env CHECK_DEF]
set synthesized [require_env CHECK_SYNTH_NETLIST]
read_views [dict get $settings PLATFORM_DIR]

# Data flow of the floorplan
# The releases in the 1.1 GHz grade's slot run west to east. The portrait derivative runs
# north to south, with the register ring across from west to east.
set flow [expr {[dict exists $settings FLOORPLAN_FLOW] ? [dict get $settings FLOORPLAN_FLOW] : "east"}]
if {$flow ni {east south}} { error "FLOORPLAN_FLOW is $flow, neither east nor south" }

# The portrait outline is sized by the flow's own measure, the master areas of every instance
# of the linked netlist. Linking makes a block of its own, so it is measured and dropped
# before the layout is read.
if {$flow eq "south"} {
    suppress_message ORD 2011
    read_verilog $synthesized
    link_design [dict get $settings DESIGN_NAME]
    set linked [ord::get_db_block]
    set linked_area 0.0
    foreach inst [$linked getInsts] {
        set master [$inst getMaster]
        set linked_area [expr {$linked_area + double([$master getWidth]) * [$master getHeight] / [$linked getDbUnitsPerMicron] ** 2}]
    }
    set linked_count [llength [$linked getInsts]]
    odb::dbChip_destroy [[ord::get_db] getChip]
}
read_def $layout
set block [ord::get_db_block]
set db [ord::get_db]
puts "layout $layout"

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [micron [$die dx]]
set die_height [micron [$die dy]]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]

proc area_of {master} {
    expr {[micron [$master getWidth]] * [micron [$master getHeight]]}
}

proc is_physical {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}}
}

proc overlaps {box left bottom right top} {
    expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}

# Utilization
# The core is sized for 52% and rounded up to whole rows and sites, so the synthesized
# cells and macros fill between 51 and 52% of it. Where the settings give the outline, as
# for a grade that takes another grade's slot, the core is not sized from the cells, and they
# must fill at most 52% of it. The portrait core grows in steps of its width, a multiple of
# 1.728 um, so there the cells fill 51.5 to 52%. The placed or routed design may fill 60%.
set setting [dict get $settings CORE_UTILIZATION]
if {$setting != 52} { violation utilization "CORE_UTILIZATION is $setting, the specification starts at 52" }
set given_outline [expr {[dict exists $settings DIE_WIDTH] && [dict exists $settings DIE_HEIGHT]}]
if {!$given_outline && ([dict exists $settings DIE_WIDTH] || [dict exists $settings DIE_HEIGHT])} {
    violation outline "the settings give only one of DIE_WIDTH and DIE_HEIGHT"
}

if {$flow eq "south"} {
    set synthesized_area $linked_area
} else {
    set synthesized_area 0.0
    set file [open $synthesized]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> cell]} continue
        if {![info exists cell_area($cell)]} {
            set master [$db findMaster $cell]
            set cell_area($cell) [expr {$master eq "NULL" ? 0.0 : [area_of $master]}]
        }
        set synthesized_area [expr {$synthesized_area + $cell_area($cell)}]
    }
    close $file
}
set start [expr {100.0 * $synthesized_area / $core_area}]
if {$given_outline && $start > 52.0} {
    violation utilization [format "synthesized cells and macros fill %.2f%% of the given core, over 52%%" $start]
} elseif {!$given_outline && $flow eq "south" && ($start > 52.0 || $start < 51.5)} {
    violation utilization [format "the %d instances of the linked netlist fill %.2f%% of the core, outside 51.5 to 52%%" $linked_count $start]
} elseif {!$given_outline && $flow eq "east" && ($start > 52.0 || $start < 51.0)} {
    violation utilization [format "synthesized cells and macros fill %.2f%% of the core, outside 51 to 52%%" $start]
}

# Fill and decap cells of a routed layout do not count.
set placed_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
}
set placed [expr {100.0 * $placed_area / $core_area}]
if {$placed > 60.0} {
    violation utilization [format "cells and macros fill %.2f%% of the core, over 60%%" $placed]
}
if {$given_outline} {
    set basis " (at most 52% of the given outline)"
} elseif {$flow eq "south"} {
    set basis [format " by the flow's measure (%.1f um2 in %d instances, 51.5 to 52%%)" $synthesized_area $linked_count]
} else {
    set basis ""
}
passed utilization [format "core %.1f um2, synthesized %.2f%%%s, now %.2f%% (limit 60%%)" $core_area $start $basis $placed]

# Outline
set setting [dict get $settings DIE_ASPECT]
if {$setting != 1.5} { violation outline "DIE_ASPECT is $setting, the specification asks for 1.5" }
set slot ""
if {$flow eq "south"} {
    # A portrait die is 1.5 times as tall as wide within one row. Its width is a multiple of
    # 1.728 um, the least common multiple of the site width and the M3, M5 and M7 pitches, so
    # that every channel of an abutted row keeps its tracks on the chip's grid.
    set shape [format "1:%.4f" [expr {$die_height / $die_width}]]
    set row_height [micron [[[lindex [$block getRows] 0] getSite] getHeight]]
    set excess [expr {$die_height - 1.5 * $die_width}]
    if {abs($excess) > $row_height + 1e-6} {
        violation outline [format "die %.3f x %.3f um is %.3f um off 1.5 times its width in height, more than a row of %.3f um" \
            $die_width $die_height $excess $row_height]
    }
    set step [expr {round(1.728 * [$block getDbUnitsPerMicron])}]
    if {[$die dx] % $step != 0} {
        violation outline [format "die width %.3f um is no multiple of 1.728 um (%d database units against %d)" $die_width [$die dx] $step]
    }
    set die_area [expr {$die_width * $die_height}]
    if {$die_area > 24162.3} {
        violation outline [format "die %.3f x %.3f um covers %.1f um2, over the 1.1 GHz grade's 24162.3 um2" $die_width $die_height $die_area]
    }
    set slot [format " (1.5 times the width is %.3f um), %d times 1.728 um wide, %.1f um2 of at most 24162.3" \
        [expr {1.5 * $die_width}] [expr {[$die dx] / $step}] $die_area]
} else {
    set aspect [expr {$die_width / $die_height}]
    if {abs($aspect - 1.5) > 0.015 || $die_width <= $die_height} {
        violation outline [format "die %.3f x %.3f um is %.4f:1, not 1.5:1 and wider than tall" $die_width $die_height $aspect]
    }
    set shape [format "%.4f:1" $aspect]
}
if {$given_outline} {
    set given_width [dict get $settings DIE_WIDTH]
    set given_height [dict get $settings DIE_HEIGHT]
    if {abs($die_width - $given_width) > 0.0005 || abs($die_height - $given_height) > 0.0005} {
        violation outline [format "die %.3f x %.3f um, not the given %.3f x %.3f um" $die_width $die_height $given_width $given_height]
    }
    set slot ", as given by DIE_WIDTH and DIE_HEIGHT"
}
passed outline [format "die %.3f x %.3f um, %s%s" $die_width $die_height $shape $slot]

# Macros by role
set banks [dict create]
set maps [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {bank[^0-9]*([0-9]+)} $name -> index]} {
        dict set banks $index $inst
    } elseif {[regexp {map[^0-9]*([0-9]+)} $name -> index]} {
        dict set maps $index $inst
    } else {
        violation macros "macro $name is neither a bank nor a map"
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [dict size $maps] != 2} {
    violation macros "expected banks 0 to 7 and two maps, found banks [lsort -integer [dict keys $banks]] and [dict size $maps] maps"
}

# The side on which a placed macro has its signal pins
proc pin_side {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { return none }
    expr {$sum / $count > $centre ? "east" : "west"}
}

# Macro placement
# Map macros take the west corners of the core, or the north corners in the portrait
# derivative. The banks stand east of the core centre, or south of it in the portrait, in
# two rows of four, with the even-parity banks 0 to 3 in the north row. A macro within 1 um
# of a core edge counts as standing on it, since macros snap to rows, and for the same reason
# a portrait bank may reach one row north of the centre.
set tolerance 1.0
set core_left [micron [$core xMin]]
set core_bottom [micron [$core yMin]]
set core_right [micron [$core xMax]]
set core_top [micron [$core yMax]]
set map_corners [expr {$flow eq "south" ? {north-east north-west} : {north-west south-west}}]
set map_corner [dict create]
set corners {}
dict for {index inst} $maps {
    set box [$inst getBBox]
    set vertical [expr {$core_top - [micron [$box yMax]] <= $tolerance ? "north" : [micron [$box yMin]] - $core_bottom <= $tolerance ? "south" : ""}]
    set horizontal [expr {[micron [$box xMin]] - $core_left <= $tolerance ? "west" : $core_right - [micron [$box xMax]] <= $tolerance ? "east" : ""}]
    if {"$vertical-$horizontal" in $map_corners} {
        lappend corners $vertical-$horizontal
        dict set map_corner $vertical-$horizontal $inst
    } else {
        violation macros [format "map %s at (%.2f, %.2f) is in neither %s corner" [$inst getName] [micron [$box xMin]] [micron [$box yMin]] \
            [expr {$flow eq "south" ? "north" : "west"}]]
    }
}
if {[lsort $corners] ne $map_corners} {
    violation macros "the map macros take the corners [lsort $corners], not one each of [join $map_corners { and }]"
}

set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]
set rows [dict create north {0 1 2 3} south {4 5 6 7}]
dict for {row members} $rows {
    set bottoms {}
    foreach index $members {
        if {![dict exists $banks $index]} continue
        set box [[dict get $banks $index] getBBox]
        lappend bottoms [$box yMin]
        if {$flow eq "east" && [micron [$box xMin]] < $centre_x} {
            violation macros [format "bank %d starts at x %.2f, west of the core centre %.2f" $index [micron [$box xMin]] $centre_x]
        }
        if {$flow eq "south" && [micron [$box yMax]] > $centre_y + $row_height} {
            violation macros [format "bank %d reaches y %.2f, north of the core centre %.2f" $index [micron [$box yMax]] $centre_y]
        }
    }
    if {[llength [lsort -unique $bottoms]] > 1} {
        violation macros "banks [join $members {, }] of the $row row do not share one row"
    }
}
foreach index {0 1 2 3} {
    if {![dict exists $banks $index]} continue
    set north [[dict get $banks $index] getBBox]
    foreach other {4 5 6 7} {
        if {![dict exists $banks $other]} continue
        if {[$north yMin] < [[[dict get $banks $other] getBBox] yMax]} {
            violation macros "bank $index is not north of bank $other, so the even banks are not the north row"
        }
    }
}
if {$flow eq "south"} {
    set bank_place [format "south of y %.2f within a row" $centre_y]
} else {
    set bank_place [format "east of x %.2f" $centre_x]
}
passed macros [format "maps in the %s corners, 8 banks %s in two rows of four" [join [lsort $corners] { and }] $bank_place]

# Orientation
# Both macros have their pins on the west edge of their views. The map macros are mirrored
# (MY) so that their pins face east. In the portrait derivative the map in the west half
# is mirrored and the one in the east half is not, so that both face the centre. In each
# row of banks the first and third from the west face east and the second and fourth face
# west, so that each pair looks into the channel between them. No macro is flipped upside
# down.
set facing [dict create]
dict for {index inst} $maps {
    set box [$inst getBBox]
    set west_half [expr {[micron [expr {([$box xMin] + [$box xMax]) / 2}]] < $centre_x}]
    dict set facing [$inst getName] [expr {$flow eq "east" || $west_half ? "east" : "west"}]
}
dict for {row members} $rows {
    set placed {}
    foreach index $members {
        if {[dict exists $banks $index]} {
            lappend placed [list [dict get $banks $index] [[[dict get $banks $index] getBBox] xMin]]
        }
    }
    set rank 0
    foreach item [lsort -integer -index 1 $placed] {
        dict set facing [[lindex $item 0] getName] [expr {$rank % 2 == 0 ? "east" : "west"}]
        incr rank
    }
}
set pin_sides [dict create]
foreach inst [concat [dict values $maps] [dict values $banks]] {
    set name [$inst getName]
    set side [pin_side $inst]
    dict set pin_sides $name $side
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        violation orientation "$name is $orientation, which turns the macro upside down or on its side"
    }
    if {$side ne [dict get $facing $name]} {
        violation orientation "$name ($orientation) has its pins on the $side edge, the floorplan faces them [dict get $facing $name]"
    }
}
set map_facing [expr {$flow eq "south" ? "towards the centre" : "east"}]
passed orientation "[dict size $pin_sides] macros upright, pins of the maps $map_facing and of each bank pair towards its channel"

# Pins
# In the portrait derivative only the ring's frame fields cross the abutted west and east
# edges. The ring clock, reset and node number, which a neighbour cannot pass on, enter at
# the west end of the south edge.
proc expected_edge {flow name} {
    if {$flow eq "south"} {
        switch -glob -- $name {
            pix_* - trace_* { return north }
            ring_in_* { return west }
            ring_out_* { return east }
            out_* - ring_* - scan_* - test_mode - clk - rst_n { return south }
        }
        return ""
    }
    switch -glob -- $name {
        pix_* { return west }
        out_* { return east }
        trace_* { return north }
        ring_* - scan_* - test_mode - clk - rst_n { return south }
    }
    return ""
}

# Layer, span along the edge and depth of every box of a pin, in database units
proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box yMin] [$box yMax] [expr {[$box xMax] - [$box xMin]}]]
        }
    }
    lsort $shapes
}

proc describe_shapes {shapes} {
    join [lmap shape $shapes {
        lassign $shape layer bottom top depth
        format "%s, y %.3f to %.3f, %.3f um deep" $layer [micron $bottom] [micron $top] [micron $depth]
    }] "; "
}

set north_map_bottom ""
set south_map_top ""
dict for {index inst} $maps {
    set box [$inst getBBox]
    if {[micron [$box yMin]] - $core_bottom <= $tolerance} {
        set south_map_top [$box yMax]
    } else {
        set north_map_bottom [$box yMin]
    }
}
set west_map_right ""
set east_map_left ""
if {[dict exists $map_corner north-west] && [dict exists $map_corner north-east]} {
    set west_map_right [[[dict get $map_corner north-west] getBBox] xMax]
    set east_map_left [[[dict get $map_corner north-east] getBBox] xMin]
}

set centre_reach 3.0
set pin_count 0
set ring_control {}
set south_others {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    incr pin_count
    set edge [expected_edge $flow $name]
    if {$edge eq ""} {
        violation pins "$name belongs to no interface"
        continue
    }
    set box [$bterm getBBox]
    if {[llength [$bterm getBPins]] == 0 || [$box dx] == 0} {
        violation pins "$name has no pin"
        continue
    }
    set touches {}
    if {[$box xMin] <= [$die xMin]} { lappend touches west }
    if {[$box xMax] >= [$die xMax]} { lappend touches east }
    if {[$box yMin] <= [$die yMin]} { lappend touches south }
    if {[$box yMax] >= [$die yMax]} { lappend touches north }
    if {$touches ne [list $edge]} {
        set where [expr {$touches eq "" ? "inside the die" : "on the [join $touches { and }] edge"}]
        violation pins [format "%s at (%.2f, %.2f) is %s, not on the %s edge" $name [micron [$box xMin]] [micron [$box yMin]] $where $edge]
        continue
    }
    if {$flow eq "east" && $edge eq "west" && $north_map_bottom ne "" && $south_map_top ne ""} {
        if {[$box yMin] < $south_map_top || [$box yMax] > $north_map_bottom} {
            violation pins [format "%s at y %.2f is not between the map macros" $name [micron [$box yMin]]]
        }
    }
    if {$flow eq "south" && $edge eq "north" && $west_map_right ne ""} {
        if {[$box xMin] < $west_map_right || [$box xMax] > $east_map_left} {
            violation pins [format "%s at x %.2f is not between the map macros" $name [micron [$box xMin]]]
        }
    }
    if {$flow eq "south" && $edge eq "south"} {
        if {$name in {ring_clk ring_rst_n} || [string match ring_node_id* $name]} {
            lappend ring_control [list $name [$box xMax]]
        } else {
            lappend south_others [list $name [$box xMin]]
        }
    }
    if {$name in {clk rst_n}} {
        set offset [micron [expr {([$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]) / 2}]]
        if {abs($offset) > $centre_reach} {
            violation pins [format "%s lies %.2f um from the south centre, more than %.1f um" $name $offset $centre_reach]
        }
    }
}

if {$flow eq "south"} {
    if {[llength $ring_control] && [llength $south_others]} {
        lassign [lindex [lsort -integer -index 1 $ring_control] end] last last_right
        lassign [lindex [lsort -integer -index 1 $south_others] 0] first first_left
        if {$last_right > $first_left} {
            violation pins [format "%s reaches x %.2f, east of %s at x %.2f, so the ring clock, reset and node number are not the west end of the south edge" \
                $last [micron $last_right] $first [micron $first_left]]
        }
    }

    # Each ring_out_* pin must meet its ring_in_* partner of the next channel bit for bit.
    set pairs 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match ring_in_* $name]} {
            set partner_name ring_out_[string range $name 8 end]
            if {[$block findBTerm $partner_name] eq "NULL"} { violation pins "$name has no partner $partner_name" }
            continue
        }
        if {![string match ring_out_* $name]} continue
        set partner_name ring_in_[string range $name 9 end]
        set partner [$block findBTerm $partner_name]
        if {$partner eq "NULL"} {
            violation pins "$name has no partner $partner_name"
            continue
        }
        set shapes [pin_shapes $bterm]
        set partner_shapes [pin_shapes $partner]
        if {$shapes ne $partner_shapes} {
            violation pins "$name ([describe_shapes $shapes]) does not match its partner $partner_name ([describe_shapes $partner_shapes])"
            continue
        }
        incr pairs
    }
    passed pins "$pin_count signal pins on their edges, pixels and trace between the maps, $pairs ring_out_* pins at their partners' heights, layers and shapes, ring clock, reset and node number at the west end of the south edge, clk and rst_n at the south centre"
} else {
    passed pins "$pin_count signal pins on their edges, pixels between the maps, clk and rst_n at the south centre"
}

# Keep-outs
# Rows are cut MACRO_HALO around every macro, so no cell may enter that ring. Along the pin
# edge a placement blockage MACRO_PIN_HALO wide keeps the pins reachable, and only the end
# caps and taps of the cut rows may stand in it.
set halo [expr {round([dict get $settings MACRO_HALO] * [$block getDbUnitsPerMicron])}]
set strip [expr {round([dict get $settings MACRO_PIN_HALO] * [$block getDbUnitsPerMicron])}]
set regions {}
foreach inst [concat [dict values $maps] [dict values $banks]] {
    set name [$inst getName]
    set box [$inst getBBox]
    set ring [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend regions [list "the halo of $name" 1 {*}$ring]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] {*}$ring]} { violation keepout "row [$row getName] runs into the halo of $name" }
    }

    if {[dict get $pin_sides $name] eq "east"} {
        set wanted [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
    } else {
        set wanted [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
    }
    set found 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        lassign $wanted left bottom right top
        if {[$area xMin] <= $left && [$area yMin] <= $bottom && [$area xMax] >= $right && [$area yMax] >= $top} { set found 1 }
    }
    if {!$found} { violation keepout "no placement blockage covers the pin edge of $name" }
    lappend regions [list "the pin-edge keep-out of $name" 0 {*}$wanted]
}
set hard_hits {}
set soft_hits {}
set crowded [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set physical [is_physical $master]
    foreach region $regions {
        lassign $region label hard left bottom right top
        if {$x0 >= $right || $x1 <= $left || $y0 >= $top || $y1 <= $bottom || (!$hard && $physical)} continue
        set line [format "%s (%s) at (%.2f, %.2f) stands in %s" [$inst getName] [$master getName] [micron $x0] [micron $y0] $label]
        if {$hard} { lappend hard_hits $line } else { lappend soft_hits $line }
        dict incr crowded $label
    }
}
dict for {label count} $crowded { violation keepout "$count cells stand in $label" }
foreach line [concat $hard_hits $soft_hits] { violation keepout $line }
passed keepout [format "halo %.2f um and pin-edge keep-out %.2f um around %d macros, no cell inside" \
    [dict get $settings MACRO_HALO] [dict get $settings MACRO_PIN_HALO] [dict size $pin_sides]]

# Spare cells
# Every group holds its whole kit and one tie cell, fixed in place, and a spare that a fix
# has put to use still counts in its group. An unused spare has all its inputs on the tie
# cell and its output open. A used one must have every input on a driven net and drive a
# load, and a used flop or clock gate must take a clock. A group must stand within two gcells
# of the global router (1.14 um) of at least four registers of the unit it serves. The bank
# groups serve the bank pipelines together, since the placer keeps some of them away from
# their own macro.
set spare_kit [dict create [dict get $settings SPARE_TIE] 1]
foreach {master count} [dict get $settings SPARE_CELLS] { dict incr spare_kit $master $count }
set kit_size [tcl::mathop::+ {*}[dict values $spare_kit]]
set spare_groups [dict create]
foreach {unit prefix count} [dict get $settings SPARE_UNITS] {
    for {set i 0} {$i < $count} {incr i} { dict set spare_groups [expr {$count == 1 ? $unit : "$unit$i"}] $prefix }
}
dict for {index inst} $banks { dict set spare_groups bank$index g_bank }

# Liberty functions of the cells that used spares take, read for one Vt flavour at a time
proc liberty_function {master pin} {
    set name [$master getName]
    if {[sta::find_liberty_cell $name] eq "NULL" && [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        set flavour [dict get {L LVT R RVT SL SLVT} $flavour]
        if {![info exists ::liberty_read($flavour)]} {
            set ::liberty_read($flavour) 1
            set directory [dict get $::settings PLATFORM_DIR]/lib/NLDM
            # The kit's tables have timing groups on output ports, which are of no use here.
            suppress_message STA 1212
            foreach file [list AO_${flavour}_TT_nldm_211120.lib.gz OA_${flavour}_TT_nldm_211120.lib.gz \
                SIMPLE_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz] {
                read_liberty $directory/asap7sc7p5t_$file
            }
        }
    }
    set cell [sta::find_liberty_cell $name]
    if {$cell eq "NULL"} { return "" }
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port bus_name] eq $pin} { return [$port function] }
    }
    return ""
}

# Truth table of an expression over variables, bit i of a row giving the variable i
proc truth_table {expression variables} {
    set table 0
    set count [llength $variables]
    for {set row 0} {$row < (1 << $count)} {incr row} {
        for {set i 0} {$i < $count} {incr i} { set value([lindex $variables $i]) [expr {($row >> $i) & 1}] }
        if {[expr $expression]} { set table [expr {$table | (1 << $row)}] }
    }
    return $table
}

proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] { lappend result [concat [list $item] $rest] }
    }
    return $result
}

set function_names {
    BUF {a} INV {!a}
    AND2 {a && b} NAND2 {!(a && b)} OR2 {a || b} NOR2 {!(a || b)} XOR2 {a != b} XNOR2 {a == b}
    AND3 {a && b && c} NAND3 {!(a && b && c)} OR3 {a || b || c} NOR3 {!(a || b || c)}
    AO21 {(a && b) || c} AOI21 {!((a && b) || c)} OA21 {(a || b) && c} OAI21 {!((a || b) && c)}
    AO22 {(a && b) || (c && d)} AOI22 {!((a && b) || (c && d))}
    OA22 {(a || b) && (c || d)} OAI22 {!((a || b) && (c || d))}
}

# Name of a combinational function whose tied inputs are held low, over the inputs that it
# still depends on
proc function_name {function inputs tied} {
    set expression [string map {* " && " + " || " & " && " | " || " ^ " != "} $function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$value(&)} expression
    foreach pin $tied { set expression [string map [list "\$value($pin)" 0] $expression] }
    set live [lmap pin $inputs { if {$pin in $tied} continue; set pin }]
    set table [truth_table $expression $live]

    set support {}
    set count [llength $live]
    for {set i 0} {$i < $count} {incr i} {
        for {set row 0} {$row < (1 << $count)} {incr row} {
            if {(($table >> $row) & 1) != (($table >> ($row ^ (1 << $i))) & 1)} {
                lappend support [lindex $live $i]
                break
            }
        }
    }
    if {[llength $support] == 0} { return "constant [expr {$table & 1}]" }
    foreach pin $live {
        if {$pin ni $support} { set expression [string map [list "\$value($pin)" 0] $expression] }
    }
    set table [truth_table $expression $support]

    foreach {name body} $::function_names {
        set letters [lsort -unique [regexp -all -inline {[a-d]} $body]]
        if {[llength $letters] != [llength $support]} continue
        foreach order [permutations $support] {
            set candidate [string map [concat {*}[lmap letter $letters pin $order { list $letter "\$value($pin)" }]] $body]
            if {[truth_table $candidate $support] == $table} { return "$name of [join $order { }]" }
        }
    }
    format "a function of %s with truth table 0x%x" [join $support { }] $table
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc load_names {loads} {
    set names [lmap load $loads {
        lassign $load cell pin
        expr {$cell eq "" ? "port $pin" : "[$cell getName]/$pin"}
    }]
    if {[llength $names] > 4} { set names [concat [lrange $names 0 3] "and [expr {[llength $names] - 4}] more"] }
    join $names ", "
}

# One line on a used spare: the function it took, the nets on its live inputs and its loads
proc describe_spare {inst low} {
    set master [$inst getMaster]
    set name [$inst getName]
    set outputs [signal_outputs $inst]
    if {[llength [signal_inputs $inst]] == 0} {
        set loads {}
        foreach iterm $outputs {
            foreach load [net_loads [$iterm getNet]] {
                set cell [lindex $load 0]
                if {$cell eq "" || ![is_spare $cell] || [dict exists $::used [$cell getName]]} { lappend loads $load }
            }
        }
        return "$name: tie low, holds [load_names $loads]"
    }

    set inputs {}
    set tied {}
    set nets {}
    foreach iterm [signal_inputs $inst] {
        set pin [[$iterm getMTerm] getName]
        lappend inputs $pin
        if {$low ne "NULL" && $low ne "" && [$iterm getNet] eq $low} {
            lappend tied $pin
        } else {
            set net [$iterm getNet]
            lappend nets "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
    }
    regexp {^([A-Z0-9]+?)x[0-9]} [$master getName] -> kind
    switch [kind_of $master] {
        scan { set function [expr {"SE" in $tied && "SI" in $tied ? "flop" : "scan flop"}] }
        flop { set function flop }
        gate { set function "clock gate" }
        default {
            set output [[[lindex $outputs 0] getMTerm] getName]
            set expression [liberty_function $master $output]
            if {$expression eq ""} {
                violation spares "$name: no Liberty function of [$master getName]/$output, so the function it took is unknown"
                set function unknown
            } else {
                set function [function_name $expression $inputs $tied]
            }
        }
    }
    set text [expr {[llength $tied] ? "$kind with [join $tied { }] tied low: $function" : "$kind: $function"}]
    foreach iterm $outputs {
        set loads [net_loads [$iterm getNet]]
        lappend nets "[[$iterm getMTerm] getName] drives [expr {[llength $loads] ? [load_names $loads] : "nothing"}]"
    }
    return "$name: $text, [join $nets {, }]"
}

# Rules for a used spare
proc check_used_spare {inst low} {
    set name [$inst getName]
    foreach iterm [signal_inputs $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            violation spares "[pin_name $iterm] of a used spare is on no net"
        } elseif {[driver_of $net] eq "" && [input_port_of $net] eq ""} {
            violation spares "[pin_name $iterm] of a used spare is on [$net getName], which nothing drives"
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL" && $net eq $low} {
            violation spares "[pin_name $iterm] of a used spare is on the tie net, so it takes no clock"
        }
    }
    set loads 0
    foreach iterm [signal_outputs $inst] { incr loads [llength [net_loads [$iterm getNet]]] }
    if {$loads == 0} { violation spares "$name is used but drives nothing" }
}

set members [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_([a-z]+[0-9]*)_} $name -> group] || ![dict exists $spare_groups $group]} {
        violation spares "$name belongs to no group"
        continue
    }
    dict lappend members $group $inst
    if {[$inst getPlacementStatus] ne "FIRM"} { violation spares "$name is not fixed" }
}

# Registers that each group serves
set served [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set name [string map {\\ {}} [$inst getName]]
    dict for {group prefix} $spare_groups {
        if {[string first $prefix. $name] == 0 || [string first $prefix\[ $name] == 0} { dict lappend served $group $inst }
    }
}

set reach [expr {round(1.14 * [$block getDbUnitsPerMicron])}]
set used [used_spares $block]
set used_lines {}
set spare_count 0
set nearest ""
dict for {group prefix} $spare_groups {
    if {![dict exists $members $group]} {
        violation spares "group $group is missing"
        continue
    }
    set cells [dict get $members $group]
    incr spare_count [llength $cells]
    set counts [dict create]
    foreach inst $cells { dict incr counts [[$inst getMaster] getName] }
    dict for {master count} $spare_kit {
        set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$have < $count} { violation spares "group $group has $have of $count $master" }
    }

    # Tie and open outputs
    set low ""
    foreach inst $cells {
        if {[[$inst getMaster] getName] eq [dict get $settings SPARE_TIE]} { set low [[lindex [signal_outputs $inst] 0] getNet] }
    }
    foreach inst $cells {
        if {[dict exists $used [$inst getName]]} {
            lappend used_lines [describe_spare $inst $low]
            if {[[$inst getMaster] getName] ne [dict get $settings SPARE_TIE]} { check_used_spare $inst $low }
            continue
        }
        if {[[$inst getMaster] getName] eq [dict get $settings SPARE_TIE]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && ($low eq "" || $net ne $low)} {
                violation spares "[$inst getName]/[[$iterm getMTerm] getName] is not on the tie cell of group $group"
            } elseif {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                violation spares "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
            }
        }
    }

    # Outline and the logic around it
    set box [[lindex $cells 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    foreach inst $cells {
        set box [$inst getBBox]
        set left [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right [expr {max($right, [$box xMax])}]
        set top [expr {max($top, [$box yMax])}]
    }
    set near 0
    if {[dict exists $served $group]} {
        foreach inst [dict get $served $group] {
            set box [$inst getBBox]
            if {[overlaps $box [expr {$left - $reach}] [expr {$bottom - $reach}] [expr {$right + $reach}] [expr {$top + $reach}]]} { incr near }
        }
    }
    if {$near < 4} {
        violation spares [format "group %s at (%.2f, %.2f) has %d registers of %s within 1.14 um, fewer than 4" \
            $group [micron $left] [micron $bottom] $near $prefix]
    }
    if {$nearest eq "" || $near < [lindex $nearest 1]} { set nearest [list $group $near] }
}
foreach line $used_lines { puts "used $line" }
passed spares [format "%d groups of %d cells, %d in all, fixed, %d used and %d tied and open, at least %d registers served within 1.14 um (%s)" \
    [dict size $spare_groups] $kit_size $spare_count [dict size $used] [expr {$spare_count - [dict size $used]}] \
    [lindex $nearest 1] [lindex $nearest 0]]

# Scan chains
# Each chain is followed back from scan_out[i] through buffers and inverters to scan_in[i].
set chain_count [dict get $settings SCAN_CHAINS]
if {$chain_count != 16} { violation chains "SCAN_CHAINS is $chain_count, the specification asks for 16" }
set chain_of [dict create]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in "scan_in\[$index\]"
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL" || [$block findBTerm $scan_in] eq "NULL"} {
        violation chains "chain $index has no scan_in or scan_out port"
        continue
    }
    set net [$scan_out getNet]
    set flops {}
    set complete 0
    for {set steps 0} {$steps < 100000 && $net ne "NULL"} {incr steps} {
        set port [input_port_of $net]
        if {$port eq $scan_in} {
            set complete 1
            break
        }
        if {$port ne ""} {
            violation chains "chain $index reaches $port instead of $scan_in"
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            violation chains "chain $index breaks at net [$net getName], which nothing drives"
            break
        }
        set cell [$driver getInst]
        if {[is_scan_flop $cell]} {
            if {[dict exists $chain_of [$cell getName]]} {
                violation chains "chain $index runs into [$cell getName] a second time (chain [dict get $chain_of [$cell getName]])"
                break
            }
            dict set chain_of [$cell getName] $index
            lappend flops $cell
            set net [[$cell findITerm SI] getNet]
            if {$net eq "NULL"} { violation chains "chain $index breaks at [$cell getName], whose SI is open" }
        } elseif {[is_repeater $cell]} {
            set net [[lindex [signal_inputs $cell] 0] getNet]
        } else {
            violation chains "chain $index passes through [$cell getName] ([[$cell getMaster] getName])"
            break
        }
    }
    if {$complete} { lappend chains [list $index [lreverse $flops]] }
}

# Every scan flop is on a chain and shifts with scan_en, but for the unused spare flops,
# which SCAN_EXCLUDE names and which must stand on no chain. Only the other flops that it
# names stay plain. A used spare flop is part of the design, so it is stitched like any other.
set excluded [dict get $settings SCAN_EXCLUDE]
set scan_flops 0
set unchained 0
set used_flops 0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set name [$inst getName]
    set listed 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} { set listed 1 }
    }
    if {[dict exists $used $name]} {
        set listed 0
        incr used_flops
    }
    if {[is_scan_flop $inst] && $listed} {
        incr unchained
        if {[dict exists $chain_of $name]} { violation chains "$name is excluded by SCAN_EXCLUDE but stands on chain [dict get $chain_of $name]" }
        continue
    }
    if {[is_scan_flop $inst]} {
        incr scan_flops
        if {![dict exists $chain_of $name]} { violation chains "$name is on no chain" }
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { violation chains "SE of $name is not driven from scan_en" }
        continue
    }
    if {!$listed} { violation chains "$name ([[$inst getMaster] getName]) is no scan flop and is not excluded by SCAN_EXCLUDE" }
}
set spare_flops [expr {$used_flops == 0 ? "" : $used_flops == 1 ? " (one of them a used spare)" : " ($used_flops of them used spares)"}]
passed chains "[llength $chains] chains complete from scan_in to scan_out, $scan_flops scan flops all on a chain$spare_flops, $unchained excluded scan flops on none"

# One domain a chain
set lengths [dict create]
foreach chain $chains {
    lassign $chain index flops
    set domains [dict create]
    foreach inst $flops { dict incr domains [lindex [clock_of $inst] 0] }
    if {[dict size $domains] != 1 || [dict exists $domains ""]} {
        set counts [lmap {port count} $domains { format "%s %d" [expr {$port eq "" ? "no clock port" : $port}] $count }]
        violation chain-domain "chain $index mixes [join $counts {, }]"
        continue
    }
    set domain [lindex [dict keys $domains] 0]
    dict lappend lengths $domain [list $index [llength $flops]]
}
passed chain-domain [join [lmap {domain items} $lengths { format "%d chains on %s" [llength $items] $domain }] ", "]

# Balance
set summary {}
dict for {domain items} $lengths {
    set sizes [lmap item $items { lindex $item 1 }]
    set shortest [tcl::mathfunc::min {*}$sizes]
    set longest [tcl::mathfunc::max {*}$sizes]
    if {$longest - $shortest > 1} {
        violation chain-balance "chains on $domain run from $shortest to $longest flops, more than one apart"
    }
    lappend summary "$domain $shortest to $longest"
}
if {[dict exists $lengths ring_clk] && [dict exists $lengths clk]} {
    set ring_longest [tcl::mathfunc::max {*}[lmap item [dict get $lengths ring_clk] { lindex $item 1 }]]
    set core_shortest [tcl::mathfunc::min {*}[lmap item [dict get $lengths clk] { lindex $item 1 }]]
    if {$ring_longest > $core_shortest} {
        violation chain-balance "a ring chain of $ring_longest flops is longer than the shortest core chain of $core_shortest"
    }
}
passed chain-balance "flops per chain: [join $summary {, }]"

# Chain ends
# A synchronizer's first stage takes exactly one flop of another domain into its D and feeds
# one flop alone, the second stage, which takes nothing else but what the first stage takes
# from its own domain (the reset). The mirror registers of the ring also take one foreign
# flop each, but feed a read multiplexer, so they do not count.
proc fanin_flops {inst} {
    set found {}
    set seen [dict create]
    set nets [list [[$inst findITerm D] getNet]]
    while {[llength $nets] && [dict size $seen] < 20000} {
        set nets [lassign $nets net]
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set cell [$driver getInst]
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        if {[[$cell getMaster] isBlock] || [is_flop $cell]} {
            lappend found $cell
            continue
        }
        foreach iterm [signal_inputs $cell] { lappend nets [$iterm getNet] }
    }
    return $found
}

proc fanout_flops {inst} {
    set found {}
    set seen [dict create]
    set nets [lmap iterm [signal_outputs $inst] { $iterm getNet }]
    while {[llength $nets] && [dict size $seen] < 20000} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[dict exists $seen [$cell getName]]} continue
            if {[is_flop $cell]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    dict set seen [$cell getName] 1
                    lappend found $cell
                }
            } elseif {![[$cell getMaster] isBlock]} {
                dict set seen [$cell getName] 1
                foreach output [signal_outputs $cell] { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

proc is_first_stage {inst} {
    set domain [lindex [clock_of $inst] 0]
    set foreign 0
    set local {}
    foreach source [fanin_flops $inst] {
        if {[[$source getMaster] isBlock] || [lindex [clock_of $source] 0] ne $domain} {
            incr foreign
        } else {
            lappend local $source
        }
    }
    if {$foreign != 1} { return 0 }
    set targets [fanout_flops $inst]
    if {[llength $targets] != 1 || [lindex $targets 0] eq $inst} { return 0 }
    foreach source [fanin_flops [lindex $targets 0]] {
        if {$source ne $inst && $source ni $local} { return 0 }
    }
    return 1
}

foreach chain $chains {
    lassign $chain index flops
    set last [lindex $flops end]
    if {$last ne "" && [is_first_stage $last]} {
        violation chain-end "chain $index ends on [$last getName], the first stage of a synchronizer"
    }
}
passed chain-end "no chain ends on the first stage of a synchronizer"

# Routing layers
# Signals may use M1 to M7. M8 and M9 carry only the supply mesh.
proc level_of {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}
}

foreach name [dict keys $settings] {
    if {![string match *ROUTING_LAYER $name] && ![string match IO_PLACER_? $name]} continue
    set value [dict get $settings $name]
    set level [level_of $value]
    if {$level < 1 || $level > 7} { violation layers "$name is $value, outside M1 to M7" }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                violation layers "pin [$bterm getName] lies on [$layer getName]"
            }
        }
    }
}

set supply_layers [dict create]
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {$supply && $level >= 8} {
                dict set supply_layers "[$net getName] [[$box getTechLayer] getName]" 1
            } elseif {!$supply && $level > 7} {
                violation layers "signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$supply || $wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    set top 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set top [expr {max($top, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set top [expr {max($top, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
        }
    }
    if {$top > 7} { violation layers "net [$net getName] is routed up to level $top, above M7" }
}
foreach supply {VDD VSS} {
    foreach layer {M8 M9} {
        if {![dict exists $supply_layers "$supply $layer"]} { violation layers "$supply has no straps on $layer" }
    }
}
set wiring [expr {$routed ? "$routed routed signal nets within M7" : "no signal wiring yet, settings and pins only"}]
passed layers "signals [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], M8 and M9 supply only, $wiring"

finish
