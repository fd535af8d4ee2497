# Outline, rows, tracks and pins

source flow/common.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# Size from the synthesized cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]

# The die, not the core, is held to the aspect ratio, so the margin enters the solution.
set margin $::env(CORE_MARGIN)
set aspect $::env(DIE_ASPECT)
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set flow [expr {[info exists ::env(FLOORPLAN_FLOW)] ? $::env(FLOORPLAN_FLOW) : "east"}]
if {$flow eq "east"} {
    set linear [expr {2.0 * $margin * ($aspect - 1.0)}]
    set height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
    set core_height [expr {ceil($height / $row_height) * $row_height}]
    set die_height [expr {$core_height + 2 * $margin}]
    set core_width [expr {ceil(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]
    set die_width [expr {$core_width + 2 * $margin}]
} elseif {$flow eq "south"} {
    # A portrait die is as tall as the aspect ratio asks, in whole rows, and is widened in
    # steps of DIE_WIDTH_STEP until the cells fill no more of the core than CORE_UTILIZATION.
    set step $::env(DIE_WIDTH_STEP)
    set steps [expr {int(floor(sqrt($core_area / $aspect) / $step))}]
    while 1 {
        set die_width [expr {$steps * $step}]
        set core_width [expr {$die_width - 2 * $margin}]
        set core_height [expr {ceil(($aspect * $die_width - 2 * $margin) / $row_height - 1e-9) * $row_height}]
        set die_height [expr {$core_height + 2 * $margin}]
        if {$core_width * $core_height >= $core_area} break
        incr steps
    }
} else {
    error "FLOORPLAN_FLOW is $flow, neither east nor south"
}

# A grade that must fit another grade's slot takes that outline as given.
if {[info exists ::env(DIE_WIDTH)]} {
    set die_width $::env(DIE_WIDTH)
    set die_height $::env(DIE_HEIGHT)
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
}
puts [format "cells and macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Pins
set map_master [[ord::get_db] findMaster fakeram7_64x256]
set map_width [expr {double([$map_master getWidth]) / $dbu}]
set map_height [expr {double([$map_master getHeight]) / $dbu}]
if {$flow eq "east"} {
    # Pixels enter on the west between the two map macros, which take the west corners.
    set west_low [expr {$margin + $map_height + 2}]
    set west_high [expr {$die_height - $margin - $map_height - 2}]
    set_io_pin_constraint -pin_names [get_ports pix_*] -region left:$west_low-$west_high
    set_io_pin_constraint -pin_names [get_ports out_*] -region right:*

    # No pin may stand above or below a map macro. Its wires would have to leave along the
    # 1 um margin between the macro and the die edge, where the global route overflowed.
    set south_start [expr {$margin + double([$map_master getWidth]) / $dbu + $::env(MACRO_PIN_HALO) + 2}]
    set corner_gap 2
    set centre [expr {$die_width / 2}]

    # The trace buffer sits at the north centre, under the trace pins.
    set_io_pin_constraint -pin_names [get_ports trace_*] -region top:[expr {$centre - 12}]-[expr {$centre + 12}]

    # The clock and reset sit at the south centre. The ring pins lie west of them, over the ring
    # node and map loader, and the test pins anywhere east of the south map.
    set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region bottom:[expr {$centre - 2}]-[expr {$centre + 2}]
    set_io_pin_constraint -pin_names [get_ports ring_*] -region bottom:$south_start-[expr {$centre - 3}]
    set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region bottom:$south_start-[expr {$die_width - $corner_gap}]
    # Pins stand at least eight tracks apart, which still fits the pixel pins between the maps
    # and keeps the ring pins from bunching at the west end of their stretch.
    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance $corner_gap \
        -min_distance 8 -min_distance_in_tracks
} else {
    # Pixels and trace enter on the north between the two map macros, which take the north
    # corners, with the pixel pins over the input stage and the trace pins east of them.
    set corner_gap 2
    set centre [expr {$die_width / 2}]
    set north_low [expr {$margin + $map_width + $::env(MACRO_PIN_HALO) + 2}]
    set north_high [expr {$die_width - $north_low}]
    set pixel_share [expr {double([llength [get_ports pix_*]]) / ([llength [get_ports pix_*]] + [llength [get_ports trace_*]])}]
    set split [expr {$north_low + $pixel_share * ($north_high - $north_low)}]
    set_io_pin_constraint -pin_names [get_ports pix_*] -region top:$north_low-$split
    set_io_pin_constraint -pin_names [get_ports trace_*] -region top:[expr {$split + 0.4}]-$north_high

    # The ring's frame fields cross the abutted edges, in on the west and out on the east,
    # each output at the height and on the layer of its input, so that the neighbouring
    # channel takes it without a wire. They stand at the south end of the edges, beside the
    # ring node, eight M4 tracks apart.
    set ring_layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_H)]
    lassign [[[ord::get_db_block] findTrackGrid $ring_layer] getGridPatternY 0] track_origin track_count track_pitch
    set pin_depth [expr {2 * [$ring_layer getWidth]}]
    set pin_size [list [expr {double(2 * $pin_depth) / $dbu}] [expr {double([$ring_layer getWidth]) / $dbu}]]
    set track [expr {int(ceil(($::env(RING_PIN_BOTTOM) * $dbu - $track_origin) / double($track_pitch)))}]
    set ring_inputs [lsort -dictionary [lmap port [get_ports ring_in_*] { get_full_name $port }]]
    foreach input $ring_inputs {
        set output [string map {ring_in_ ring_out_} $input]
        if {[get_ports -quiet $output] eq ""} { error "$input has no partner $output" }
        set y [expr {double($track_origin + $track * $track_pitch) / $dbu}]
        set inset [expr {[lindex $pin_size 0] / 2}]
        place_pin -pin_name $input -layer $::env(IO_PLACER_H) -location [list $inset $y] -pin_size $pin_size
        place_pin -pin_name $output -layer $::env(IO_PLACER_H) -location [list [expr {$die_width - $inset}] $y] -pin_size $pin_size
        incr track 8
    }
    if {[llength [get_ports ring_out_*]] != [llength $ring_inputs]} { error "the ring has more outputs than inputs" }

    # Doses leave on the south over the output stage, with the clock and reset at the centre.
    # The ring's clock, reset and node number enter at the west end, beside the ring node,
    # since the seams between channels carry only the frame fields.
    set south_start [expr {$corner_gap + 0.5}]
    set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region bottom:[expr {$centre - 2}]-[expr {$centre + 2}]
    set_io_pin_constraint -pin_names [get_ports {ring_clk ring_rst_n ring_node_id*}] -region bottom:$south_start-[expr {$south_start + 4}]
    set_io_pin_constraint -pin_names [get_ports out_*] -region bottom:[expr {$south_start + 5}]-[expr {$die_width - $corner_gap}]
    set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region bottom:[expr {$south_start + 5}]-[expr {$die_width - $corner_gap}]
    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance $corner_gap \
        -min_distance 8 -min_distance_in_tracks
}

# The 1.1 GHz grade's pins stand where they were placed at RTL freeze, from the pin table, since
# the placer above also weighs the netlist and would move some after any change of the RTL.
if {[info exists ::env(PIN_TABLE)]} {
    set table [open $::env(PIN_TABLE)]
    set placed 0
    foreach line [split [read $table] \n] {
        if {![string match "place_pin *" $line]} continue
        eval $line
        incr placed
    }
    close $table
    set signal_pins [llength [get_ports *]]
    if {$placed != $signal_pins} { error "$placed pins in $::env(PIN_TABLE) for $signal_pins ports" }
    puts "pins: $placed taken from $::env(PIN_TABLE)"
}

# A grade in another grade's slot takes every signal pin of that layout as it stands, since
# the placer above also weighs the netlist and would move some.
if {[info exists ::env(PIN_REFERENCE_DEF)]} {
    set reference [open $::env(PIN_REFERENCE_DEF)]
    set in_pins 0
    set moved 0
    foreach line [split [read $reference] \n] {
        if {[regexp {^PINS } $line]} { set in_pins 1 }
        if {[regexp {^END PINS} $line]} { break }
        if {!$in_pins} continue
        if {[regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
            set special [string match *SPECIAL* $line]
            set shape ""
        }
        if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            set shape [list $layer $x1 $y1 $x2 $y2]
        }
        if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient] && !$special} {
            if {$orient ne "N" || $shape eq ""} { error "pin $pin of $::env(PIN_REFERENCE_DEF) is not an upright single shape" }
            lassign $shape layer x1 y1 x2 y2
            place_pin -pin_name $pin -layer $layer -placed_status \
                -location [list [expr {($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]] \
                -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
            incr moved
        }
    }
    close $reference
    set signal_pins [llength [get_ports *]]
    if {$moved != $signal_pins} { error "$moved pins taken from $::env(PIN_REFERENCE_DEF) for $signal_pins ports" }
    puts "pins: $moved taken from $::env(PIN_REFERENCE_DEF)"
}

report_design_area
save_stage 2_1_floorplan
