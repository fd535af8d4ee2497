# The hand-off views against each other: abstract and layout, models and netlist, SS and FF

source tests/top/common.tcl
set platform [require_env PLATFORM_DIR]
set block_name $::env(DESIGN_NAME)
set ports [netlist_ports [require_file TOP_NETLIST] $block_name]

# Abstract against the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef [require_file TOP_LEF]
read_def [require_file TOP_DEF]
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster $block_name]
if {$master eq "NULL"} { error "the abstract has no macro $block_name" }

# Pins as {direction use {layer side left bottom right top} ...}, with the shapes in the
# block's own frame and the side that each shape touches.
proc shape {layer box left bottom right top} {
    set x0 [expr {[$box xMin] - $left}]
    set y0 [expr {[$box yMin] - $bottom}]
    set x1 [expr {[$box xMax] - $left}]
    set y1 [expr {[$box yMax] - $bottom}]
    set width [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    set side inside
    if {$x0 == 0} { set side west } elseif {$x1 == $width} { set side east } elseif {$y0 == 0} { set side south } elseif {$y1 == $height} { set side north }
    list [$layer getName] $side $x0 $y0 $x1 $y1
}

set abstract [dict create]
foreach term [$master getMTerms] {
    set shapes {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lappend shapes [shape [$box getTechLayer] $box 0 0 [$master getWidth] [$master getHeight]]
        }
    }
    dict set abstract [$term getName] [list [$term getIoType] [$term getSigType] [lsort $shapes]]
}

set die [$block getDieArea]
set layout [dict create]
foreach term [$block getBTerms] {
    set shapes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [shape [$box getTechLayer] $box [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        }
    }
    dict set layout [$term getName] [list [$term getIoType] [$term getSigType] [lsort $shapes]]
}

if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fault lef-pins "the abstract is [$master getWidth] by [$master getHeight] units, the layout's die [$die dx] by [$die dy]"
}
foreach name [lsort [dict keys $layout]] {
    if {![dict exists $abstract $name]} {
        fault lef-pins "$name is missing from the abstract"
        continue
    }
    lassign [dict get $layout $name] direction use shapes
    lassign [dict get $abstract $name] lef_direction lef_use lef_shapes
    if {$direction ne $lef_direction || $use ne $lef_use} {
        fault lef-pins "$name is $lef_direction $lef_use in the abstract and $direction $use in the layout"
        continue
    }
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    set lef_layers [lsort -unique [lmap shape $lef_shapes { lindex $shape 0 }]]
    set sides [lsort -unique [lmap shape $shapes { lindex $shape 1 }]]
    set lef_sides [lsort -unique [lmap shape $lef_shapes { lindex $shape 1 }]]
    if {$layers ne $lef_layers} {
        fault lef-pins "$name is on [join $lef_layers /] in the abstract and on [join $layers /] in the layout"
    } elseif {$sides ne $lef_sides} {
        fault lef-pins "$name is on the [join $lef_sides /] edge in the abstract and on the [join $sides /] edge in the layout"
    } elseif {$shapes ne $lef_shapes} {
        fault lef-pins "$name has other shapes in the abstract than in the layout"
    }
}
foreach name [dict keys $abstract] {
    if {![dict exists $layout $name]} { fault lef-pins "$name is in the abstract only" }
}
set sides [dict create]
dict for {name pin} $layout {
    foreach side [lsort -unique [lmap shape [lindex $pin 2] { lindex $shape 1 }]] { dict incr sides $side }
}
passed lef-pins "[dict size $layout] pins with the layout's names, directions, layers, edges and shapes ([join [lmap {side count} $sides { string cat $count " " $side }] {, }])"

# Timing models
# Groups are read line by line: a header ends in a brace, an attribute in a semicolon.
proc read_model {path} {
    set model [dict create types {} pins {} buses {} arcs {}]
    set stack {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind name]} {
            lappend stack [list $kind $name]
            if {$kind eq "timing"} { set arc [dict create related "" type combinational early 0] }
            continue
        }
        if {$line eq "\}"} {
            lassign [lindex $stack end] kind name
            set stack [lrange $stack 0 end-1]
            if {$kind eq "timing"} {
                set owner [lindex [lsearch -inline -all -regexp -index 0 $stack {^(pin|bus)$}] end 1]
                dict lappend model arcs [list $owner [dict get $arc type] [dict get $arc related] [dict get $arc early]]
            }
            continue
        }
        if {![regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> attribute value]} continue
        lassign [lindex $stack end] kind name
        switch -- $kind {
            type { dict set model types $name $attribute $value }
            pin - bus {
                if {$attribute in {direction bus_type}} {
                    dict set model [dict get {pin pins bus buses} $kind] $name $attribute $value
                    if {$kind eq "pin"} {
                        set owner [lindex $stack end-1]
                        dict set model pins $name bus [expr {[lindex $owner 0] eq "bus" ? [lindex $owner 1] : ""}]
                    }
                }
            }
            timing {
                switch -- $attribute {
                    related_pin { dict set arc related $value }
                    timing_type { dict set arc type $value }
                    sdf_cond { dict set arc early 1 }
                }
            }
        }
    }
    close $file
    if {[llength $stack]} { error "$path ends inside [lindex $stack end]" }
    if {![dict size [dict get $model pins]]} { error "$path has no pin" }
    return $model
}

foreach corner {SS FF} {
    set model($corner) [read_model [require_file TOP_LIBERTY_$corner]]
}

# Models against the netlist
foreach corner {SS FF} {
    set pins [dict get $model($corner) pins]
    set buses [dict get $model($corner) buses]
    set types [dict get $model($corner) types]
    set expected {}
    foreach port $ports {
        lassign $port name direction msb lsb
        if {$msb eq ""} {
            lappend expected $name
            if {![dict exists $pins $name]} {
                fault liberty-pins "$corner model: $name is missing"
            } elseif {[dict get $pins $name direction] ne $direction} {
                fault liberty-pins "$corner model: $name is an [dict get $pins $name direction], the netlist's $direction"
            } elseif {[dict get $pins $name bus] ne ""} {
                fault liberty-pins "$corner model: $name is a member of bus [dict get $pins $name bus], the netlist's a single bit"
            }
            continue
        }
        set width [expr {abs($msb - $lsb) + 1}]
        if {![dict exists $buses $name]} {
            fault liberty-pins "$corner model: bus $name is missing"
            continue
        }
        set type [dict get $buses $name bus_type]
        if {![dict exists $types $type bit_width]} {
            fault liberty-pins "$corner model: bus $name has no type $type"
            continue
        }
        if {[dict get $types $type bit_width] != $width} {
            fault liberty-pins "$corner model: bus $name is [dict get $types $type bit_width] bits wide, the netlist's $width"
        } elseif {[dict get $types $type bit_from] != $msb || [dict get $types $type bit_to] != $lsb} {
            fault liberty-pins "$corner model: bus $name runs from [dict get $types $type bit_from] to [dict get $types $type bit_to], the netlist's $msb to $lsb"
        }
        if {[dict get $buses $name direction] ne $direction} {
            fault liberty-pins "$corner model: bus $name is an [dict get $buses $name direction], the netlist's $direction"
        }
        foreach bit [port_bits [list $port]] {
            set bit_name [lindex $bit 0]
            lappend expected $bit_name
            if {![dict exists $pins $bit_name]} {
                fault liberty-pins "$corner model: $bit_name is missing"
            } elseif {[dict get $pins $bit_name direction] ne $direction} {
                fault liberty-pins "$corner model: $bit_name is an [dict get $pins $bit_name direction], the netlist's $direction"
            } elseif {[dict get $pins $bit_name bus] ne $name} {
                fault liberty-pins "$corner model: $bit_name is not a member of bus $name"
            }
        }
    }
    foreach name [dict keys $pins] {
        if {$name ni $expected} { fault liberty-pins "$corner model: $name is not a port of the netlist" }
    }
}
passed liberty-pins "[llength $ports] ports of the netlist, [llength [port_bits $ports]] bits, with their directions and bus widths in both models"

# SS model against FF model
foreach corner {SS FF} {
    set arcs($corner) [lsort -unique [dict get $model($corner) arcs]]
    if {[llength $arcs($corner)] != [llength [dict get $model($corner) arcs]]} {
        fault arcs "the $corner model holds an arc twice"
    }
}
foreach {here there} {SS FF FF SS} {
    foreach arc $arcs($here) {
        if {$arc in $arcs($there)} continue
        lassign $arc pin type related early
        fault arcs "$pin $type from $related[expr {$early ? " (early)" : ""}] is in the $here model only"
    }
}
set kinds [dict create]
foreach arc $arcs(SS) { dict incr kinds [lindex $arc 1] }
passed arcs "[llength $arcs(SS)] arcs alike in both models ([join [lmap {type count} $kinds { string cat $count " " $type }] {, }])"

finish
