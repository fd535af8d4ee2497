# Static IR drop of each rail with the chip's bump grid moved against the block

set corners TT
set clock_tree_built 1
source flow/common.tcl
read_db $results/6_final.odb
read_constraints
read_spef $results/6_final.spef
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Bumps at each offset
set die [$block getDieArea]
set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
set channel_options {}
if {[info exists ::env(IR_CHANNELS)]} {
    # Channels abut in one row, so the channel pitch is the die width.
    lappend channel_options --channels $::env(IR_CHANNELS) --channel-pitch [expr {[lindex $die_um 2] - [lindex $die_um 0]}]
}
set bump_pitch 50.0
set bumps [exec python3 tests/power/ir_offsets.py $::env(BUMP_MAP) --die {*}$die_um --pitch $bump_pitch {*}$channel_options]

# Mesh resistance
# The database carries no resistance for M8 and M9, which the solver refuses (PSM-0021). They
# take M7's sheet resistance, the value that sign-off's grid analysis gives them too.
set tech [ord::get_db_tech]
set sheet [[$tech findLayer M7] getResistance]
if {$sheet <= 0} { error "M7 has no resistance in the database" }
foreach layer {M8 M9} {
    if {[[$tech findLayer $layer] getResistance] <= 0} { [$tech findLayer $layer] setResistance $sheet }
}

# Instance power
# Vectorless activity spreads the power over the cells, and the cells are then scaled so that
# cells and macros add up to the workload's power at sign-off (IR_POWER_MW). Each macro takes
# the specification's figure.
set macro_mw {fakeregfile_128x64 2.0 fakeram7_64x256 3.0}
set total_mw [expr {[info exists ::env(IR_POWER_MW)] ? $::env(IR_POWER_MW) : ""}]
if {![string is double -strict $total_mw] || $total_mw <= 0} { error "IR_POWER_MW gives no power in mW: '$total_mw'" }
set macros_mw 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $macro_mw $master]} { error "macro [$inst getName] ($master) has no power figure" }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
    set macros_mw [expr {$macros_mw + [dict get $macro_mw $master]}]
    incr macro_count
}
set cell_watts {}
set vectorless_mw 0.0
foreach cell [get_cells *] {
    if {[dict exists $macro_mw [get_property $cell ref_name]]} continue
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    if {$watts <= 0} continue
    lappend cell_watts [get_full_name $cell] $watts
    set vectorless_mw [expr {$vectorless_mw + $watts * 1e3}]
}
set cells_mw [expr {$total_mw - $macros_mw}]
if {$vectorless_mw <= 0 || $cells_mw <= 0} {
    error "no cell power to scale: vectorless $vectorless_mw mW, $total_mw mW less $macros_mw mW of macros"
}
set scale [expr {$cells_mw / $vectorless_mw}]
foreach {name watts} $cell_watts {
    set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
}

# M9 straps of each rail
foreach net {VDD VSS} {
    dict set straps $net {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]
        }
    }
    if {![llength [dict get $straps $net]]} { error "$net has no M9 strap" }
}

# Pads
# A pad is 16 um square and feeds every M9 strap of its net that runs under it. A pad over
# none of them is moved onto the nearest one, and counted.
set pad 16.0
# Supply of the TT corner, at which sign-off runs the power
set supply 0.7
set work_dir $reports/ir_offsets
file mkdir $work_dir
set offsets {}
foreach line [split $bumps "\n"] {
    lassign $line dx dy net x y uses
    set offset "$dx $dy"
    if {[lsearch -exact $offsets $offset] < 0} {
        lappend offsets $offset
        set offset_uses($offset) $uses
        set moved_pads($offset) 0
        set points($offset,VDD) {}
        set points($offset,VSS) {}
    }
    set nearest {}
    foreach strap [dict get $straps $net] {
        lassign $strap x0 y0 x1 y1
        set gap_x [expr {max($x0 - $x, $x - $x1, 0.0)}]
        set gap_y [expr {max($y0 - $y, $y - $y1, 0.0)}]
        if {$gap_x < $pad / 2 && $gap_y < $pad / 2} {
            set nearest {}
            break
        }
        set gap [expr {hypot($gap_x, $gap_y)}]
        if {![llength $nearest] || $gap < [lindex $nearest 0]} {
            set nearest [list $gap [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
        }
    }
    if {[llength $nearest]} {
        lassign $nearest gap x y
        incr moved_pads($offset)
    }
    lappend points($offset,$net) [list $x $y]
}

# Analysis
proc worst_drop {net file} {
    with_output_to_variable report { analyze_power_grid -net $net -vsrc $file }
    puts $report
    if {![regexp {Worstcase IR drop\s*:\s*(\S+)} $report -> drop] || ![string is double -strict $drop]} {
        error "the analysis of $net with $file reported no worst drop"
    }
    if {![regexp {Total power\s*:\s*(\S+)} $report -> watts] || abs($watts * 1e3 - $::total_mw) > 0.01 * $::total_mw} {
        error "the analysis of $net with $file did not take the scaled power of $::total_mw mW"
    }
    if {$drop <= 0} { error "the analysis of $net with $file gave a drop of $drop V" }
    expr {100.0 * $drop / $::supply}
}

set rows {}
foreach offset $offsets {
    lassign $offset dx dy
    set row [list $dx $dy]
    foreach net {VDD VSS} {
        set file $work_dir/${net}_${dx}_${dy}.vsrc
        set handle [open $file w]
        foreach point $points($offset,$net) {
            puts $handle [format "%.3f, %.3f, %.1f, %.3f" {*}$point $pad [expr {$net eq "VDD" ? $supply : 0.0}]]
        }
        close $handle
        lappend row [llength $points($offset,$net)]
    }
    lappend row $moved_pads($offset)
    foreach net {VDD VSS} {
        lappend row [worst_drop $net $work_dir/${net}_${dx}_${dy}.vsrc]
    }
    lappend rows [concat $row [list $offset_uses($offset)]]
}

# Report
set lines {}
lappend lines [format "Estimated static IR drop, %s, with the bump grid moved by each offset" [file normalize $results/6_final.odb]]
lappend lines ""
lappend lines [format "%9s %9s %5s %5s %5s %9s %9s  %s" "x (um)" "y (um)" "VDD" "VSS" "moved" "VDD (%)" "VSS (%)" "offset of"]
set worst {VDD {0 {}} VSS {0 {}}}
foreach row [lsort -real -index 0 [lsort -real -index 1 $rows]] {
    lassign $row dx dy vdd_bumps vss_bumps moved vdd vss uses
    lappend lines [format "%9.3f %9.3f %5d %5d %5d %9.3f %9.3f  %s" $dx $dy $vdd_bumps $vss_bumps $moved $vdd $vss $uses]
    foreach net {VDD VSS} drop [list $vdd $vss] {
        if {$drop > [lindex [dict get $worst $net] 0]} { dict set worst $net [list $drop "($dx, $dy)"] }
    }
    if {$dx == 0 && $dy == 0} { set own [list $vdd $vss] }
}
lappend lines ""
lappend lines [format "own bump map, offset (0, 0): VDD %.3f %%, VSS %.3f %% (estimate)" {*}$own]
foreach net {VDD VSS} own_drop $own {
    lassign [dict get $worst $net] drop place
    lappend lines [format "worst %s of %d offsets: %.3f %% at %s, %.2f times the own map (estimate)" \
        $net [llength $rows] $drop $place [expr {$drop / $own_drop}]]
}
lappend lines ""
lappend lines "This is an estimate, not the sign-off figure. It assumes:"
lappend lines [format "  cell power: vectorless at TT, scaled by %.3f from %.2f mW to %.2f mW" $scale $vectorless_mw $cells_mw]
lappend lines [format "  macro power: %.2f mW on %d macros, each at %s" $macros_mw $macro_count \
    [join [lmap {master figure} $macro_mw { string cat "$figure mW for $master" }] " or "]]
lappend lines [format "  total: %.2f mW (IR_POWER_MW), the workload's power at sign-off" $total_mw]
lappend lines [format "  sources: one %.0f um square pad a bump at %.3f V, on the M9 straps of its net under it" $pad $supply]
lappend lines "    (moved: pads over no strap of their net, moved onto the nearest)"
lappend lines [format "  resistance: M8 and M9 at M7's %.4f ohm per square" $sheet]
set report [open $reports/ir_offsets.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
