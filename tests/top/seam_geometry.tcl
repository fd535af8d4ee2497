# Two abstracts placed side by side, the east one at the block's width: the ring pins at the seam

source tests/top/common.tcl
set platform [require_env PLATFORM_DIR]
set block_name $::env(DESIGN_NAME)
set ports [netlist_ports [require_file TOP_NETLIST] $block_name]
set partners [seam_partners $ports]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [require_file TOP_LEF]
set db [ord::get_db]
set master [$db findMaster $block_name]
if {$master eq "NULL"} { error "the abstract has no macro $block_name" }
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]

# Placement
set chip [odb::dbChip_create $db [$db getTech]]
set pair [odb::dbBlock_create $chip ${block_name}_pair]
foreach {side x} [list west 0 east $width] {
    set inst [odb::dbInst_create $pair $master u_$side]
    $inst setLocation $x 0
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    set instance($side) $inst
}
set seam [[$instance(east) getBBox] xMin]
if {$seam != [[$instance(west) getBBox] xMax]} { error "the two abstracts do not abut" }

# Pin shapes that reach the seam, as {pin use layer bottom top}
proc seam_shapes {inst seam} {
    set shapes {}
    set origin [$inst getLocation]
    foreach term [[$inst getMaster] getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set left [expr {[$box xMin] + [lindex $origin 0]}]
                set right [expr {[$box xMax] + [lindex $origin 0]}]
                if {$left != $seam && $right != $seam} continue
                lappend shapes [list [$term getName] [$term getSigType] [[$box getTechLayer] getName] \
                    [expr {[$box yMin] + [lindex $origin 1]}] [expr {[$box yMax] + [lindex $origin 1]}]]
            }
        }
    }
    return $shapes
}

proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }

proc describe {shape} {
    lassign $shape name use layer bottom top
    return "$layer from y [microns $bottom] to [microns $top]"
}

set shapes(west) [seam_shapes $instance(west) $seam]
set shapes(east) [seam_shapes $instance(east) $seam]

# Ring pins against their partners
# A shape meets its partner exactly when both are on one layer and span the same track.
set partner_of [dict create]
dict for {out in} $partners {
    foreach bit [port_bits [list [lsearch -exact -inline -index 0 $ports $out]]] {
        set name [lindex $bit 0]
        regsub {^ring_out_} $name ring_in_ partner
        dict set partner_of $name $partner
    }
}
set met 0
dict for {out in} $partner_of {
    set west_shapes [lsearch -exact -all -inline -index 0 $shapes(west) $out]
    set east_shapes [lsearch -exact -all -inline -index 0 $shapes(east) $in]
    if {![llength $west_shapes]} {
        fault seam-pins "$out of the west channel does not reach the seam"
        continue
    }
    if {![llength $east_shapes]} {
        fault seam-pins "$in of the east channel does not reach the seam"
        continue
    }
    foreach shape $west_shapes {
        set match [lsearch -exact [lmap partner $east_shapes { lrange $partner 2 4 }] [lrange $shape 2 4]]
        if {$match < 0} {
            fault seam-pins "$out of the west channel, [describe $shape], meets no shape of $in of the east channel ([join [lmap partner $east_shapes { describe $partner }] {, }])"
        }
    }
    foreach shape $east_shapes {
        set match [lsearch -exact [lmap partner $west_shapes { lrange $partner 2 4 }] [lrange $shape 2 4]]
        if {$match < 0} {
            fault seam-pins "$in of the east channel, [describe $shape], meets no shape of $out of the west channel"
        }
    }
    incr met
}

# Every other pin at the seam
# Signal pins other than the partners must stay off the seam. Supply shapes may reach it, and
# must then meet the same net on the same layer.
set supplies 0
foreach {side other} {west east east west} {
    foreach shape $shapes($side) {
        lassign $shape name use layer bottom top
        if {$use in {POWER GROUND}} {
            set facing [lsearch -exact -all -inline -index 2 $shapes($other) $layer]
            set same 0
            foreach partner $facing {
                lassign $partner partner_name partner_use partner_layer partner_bottom partner_top
                if {$partner_top < $bottom || $partner_bottom > $top} continue
                if {$partner_name eq $name} { set same 1 } else {
                    fault seam-pins "$name of the $side channel, [describe $shape], touches $partner_name of the $other channel"
                }
            }
            if {!$same} { fault seam-pins "$name of the $side channel, [describe $shape], meets no $name shape of the $other channel" }
            incr supplies
            continue
        }
        set expected [expr {$side eq "west" ? [dict exists $partner_of $name] : $name in [dict values $partner_of]}]
        if {!$expected} { fault seam-pins "$name of the $side channel touches the seam at [describe $shape]" }
    }
}

# Ring pins that touch a pin other than their partner
foreach shape $shapes(west) {
    lassign $shape name use layer bottom top
    if {![dict exists $partner_of $name]} continue
    foreach partner [lsearch -exact -all -inline -index 2 $shapes(east) $layer] {
        lassign $partner partner_name partner_use partner_layer partner_bottom partner_top
        if {$partner_name eq [dict get $partner_of $name] || $partner_top < $bottom || $partner_bottom > $top} continue
        fault seam-pins "$name of the west channel, [describe $shape], touches $partner_name of the east channel"
    }
}

passed seam-pins "$met ring_out pins of the west channel meet their ring_in partners of the east channel at x = [microns $seam] um on the same layer and track, no other signal pin touches the seam, and $supplies supply shapes at the seam meet their own net"
finish
