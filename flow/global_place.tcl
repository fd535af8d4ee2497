# Timing-driven global placement

source flow/common.tcl
load_stage 2_5_spares

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Map select
# The read multiplexers of the two maps and the map word's capture register stand in a
# region east of the map pin strips, from the top of the south map to the top of the north
# map's read pins. Left free, the placer put part of them under the north map, and the read
# data then turned round the map corners, where the global route overflowed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set select [dict create]
set pin_edge 0
set pins_top 0
set south_top ""
foreach map [$block getInsts] {
    if {[[$map getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$map getBBox]
    set pin_edge [expr {max($pin_edge, [$box xMax])}]
    if {$south_top eq "" || [$box yMax] < $south_top} { set south_top [$box yMax] }
    foreach iterm [$map getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
        set pins_top [expr {max($pins_top, [[$iterm getBBox] yMax])}]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $map} { dict set select [[$load getInst] getName] [$load getInst] }
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match u_map.map_capture* [$inst getName]]} { dict set select [$inst getName] $inst }
}

# The region is as wide as the cells need at half density.
set area 0.0
dict for {name inst} $select {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
# In a portrait outline the maps face each other across the north centre, and the region
# spans the gap between their pin strips, from the top of their read pins down.
if {[info exists ::env(FLOORPLAN_FLOW)] && $::env(FLOORPLAN_FLOW) eq "south"} {
    set west_maps {}
    set east_maps {}
    foreach map [$block getInsts] {
        if {[[$map getMaster] getName] ne "fakeram7_64x256"} continue
        lappend west_maps [[$map getBBox] xMax]
        lappend east_maps [[$map getBBox] xMin]
    }
    set east_edge [tcl::mathfunc::max {*}$east_maps]
    set left [expr {[tcl::mathfunc::min {*}$west_maps] + round($::env(MACRO_PIN_HALO) * $dbu)}]
    set width [expr {$east_edge - round($::env(MACRO_PIN_HALO) * $dbu) - $left}]
    set bottom [expr {$pins_top - round(2.0 * $area / $width)}]
} else {
    set left [expr {$pin_edge + round($::env(MACRO_PIN_HALO) * $dbu)}]
    set bottom [expr {$south_top + round($::env(MACRO_HALO) * $dbu)}]
    set width [expr {round(2.0 * $area / ($pins_top - $bottom))}]
}
set region [odb::dbRegion_create $block map_select]
odb::dbBox_create $region $left $bottom [expr {$left + $width}] $pins_top
set group [odb::dbGroup_create $region map_select]
dict for {name inst} $select { $group addInst $inst }
puts [format "map select: %d cells in %.2f x %.2f um from (%.2f, %.2f)" [dict size $select] \
    [expr {double($width) / $dbu}] [expr {double($pins_top - $bottom) / $dbu}] \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Spare groups
# Where the settings ask for it, the groups move to the registers that they serve.
if {[info exists ::env(SPARE_FOLLOW_PLACEMENT)] && $::env(SPARE_FOLLOW_PLACEMENT)} {
    source flow/spares_follow.tcl
}

save_stage 3_1_global_place
