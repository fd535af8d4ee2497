# Tap cells and power grid

source flow/common.tcl
load_stage 2_2_macros

# Taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 that carries only
# supply and is fed at the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
# The M6 pairs are centred in the core height, so that none is cut short at the top edge.
set block [ord::get_db_block]
set core_height [expr {double([[$block getCoreArea] dy]) / [$block getDbUnitsPerMicron]}]
set pair [expr {2 * 0.288 + 0.096}]
set pairs [expr {floor(($core_height - $pair) / 5.4)}]
set m6_offset [expr {($core_height - $pairs * 5.4 - $pair) / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0

# M8 and M9 mesh
# Each rail has a bump every 50 um in x and y, with the VSS bumps between the VDD ones, and
# the sign-off configuration feeds the block at the same points. The mesh puts a crossing of
# the rail's own M8 and M9 straps under every bump. A bump between two M8 straps sends its
# whole current along a 1.6 um M9 strap first, which gave half of the drop.
set bump_pitch 50.0
set bumps {VDD {6.28 13.0} VSS {33.08 38.0}}
set bump_points {}

# A bump map of its own lists every bump, for the grid and for sign-off alike. Its first bump
# of each rail then places the straps, and each bump is checked below.
if {[info exists ::env(BUMP_MAP)]} {
    set file [open $::env(BUMP_MAP)]
    set text [read $file]
    close $file
    set bumps [dict create]
    foreach net {VDD VSS} {
        if {![regexp "sources\\.$net\\s*=\\s*\\\[(\[^\n\]*)\\\]\\s*\n" $text -> list]} { error "$::env(BUMP_MAP) has no bumps for $net" }
        foreach {whole layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list] {
            if {$layer ne "M9"} { error "the $net bump at ($x, $y) is on $layer, not on M9" }
            if {![dict exists $bumps $net]} { dict set bumps $net [list $x $y] }
            lassign [dict get $bumps $net] first_x first_y
            if {fmod(abs($x - $first_x), $bump_pitch) > 1e-6 || fmod(abs($y - $first_y), $bump_pitch) > 1e-6} {
                error "the $net bump at ($x, $y) is off the $bump_pitch um grid of its rail"
            }
            lappend bump_points [list $net $x $y]
        }
        if {![dict exists $bumps $net]} { error "$::env(BUMP_MAP) lists no $net bump" }
    }
}
set mesh_pitch 10.0
set mesh_width 1.6
if {fmod($bump_pitch, $mesh_pitch) != 0} { error "the bump pitch is no multiple of the mesh pitch" }
set units [$block getDbUnitsPerMicron]
set core_origin [list [expr {double([[$block getCoreArea] xMin]) / $units}] \
    [expr {double([[$block getCoreArea] yMin]) / $units}]]

# Offset, first net and spacing of a strap pair whose centres pass through the bumps
proc mesh_straps {axis} {
    set origin [lindex $::core_origin $axis]
    foreach net {VDD VSS} {
        set place [expr {fmod(fmod([lindex [dict get $::bumps $net] $axis] - $origin, $::mesh_pitch) + $::mesh_pitch, $::mesh_pitch)}]
        if {$place < $::mesh_width / 2} { set place [expr {$place + $::mesh_pitch}] }
        dict set centre $net $place
    }
    set first [expr {[dict get $centre VDD] <= [dict get $centre VSS] ? "POWER" : "GROUND"}]
    set offset [expr {min([dict get $centre VDD], [dict get $centre VSS])}]
    set spacing [expr {abs([dict get $centre VDD] - [dict get $centre VSS]) - $::mesh_width}]
    if {$spacing < 1.0 || $spacing > $::mesh_pitch - 1.0 - 2 * $::mesh_width} {
        error "the VDD and VSS bumps leave [format %.2f $spacing] um between their straps on axis $axis"
    }
    list -starts_with $first -offset $offset -spacing $spacing
}

# In a row of abutted channels the M8 straps run to the die's east and west edges, where they
# meet those of the neighbouring channels net to net.
set seam [expr {[info exists ::env(FLOORPLAN_FLOW)] && $::env(FLOORPLAN_FLOW) eq "south" ? "-extend_to_boundary" : ""}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch {*}[mesh_straps 1] {*}$seam
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch {*}[mesh_straps 0]

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm apart, which the default array misses.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch break the GDS wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# M5 straps over each macro join its M4 supply rails to the M6 straps above. Its halo is
# half the row cut, so the core straps still reach the rails of the rows next to a macro.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_64x256} \
    -halo [expr {$::env(MACRO_HALO) / 2}] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Bumps on crossings
# Every bump over the core must stand on an M8 to M9 via array of its own net.
set core [$block getCoreArea]
dict for {net bump} $bumps {
    set arrays {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
            if {[[$via getBottomLayer] getName] eq "M8"} { lappend arrays [$box getBox] }
        }
    }
    set points {}
    for {set x [lindex $bump 0]} {$x * $units < [$core xMax]} {set x [expr {$x + $bump_pitch}]} {
        for {set y [lindex $bump 1]} {$y * $units < [$core yMax]} {set y [expr {$y + $bump_pitch}]} {
            lappend points [list $x $y]
        }
    }
    if {[llength $bump_points]} {
        set points [lmap item $bump_points { if {[lindex $item 0] ne $net} continue; lrange $item 1 2 }]
    }
    foreach place $points {
        lassign $place x y
        set point [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
        set landed 0
        foreach array $arrays {
            if {[$array xMin] <= [lindex $point 0] && [lindex $point 0] <= [$array xMax] &&
                [$array yMin] <= [lindex $point 1] && [lindex $point 1] <= [$array yMax]} {
                set landed 1
                break
            }
        }
        if {!$landed} { error "the $net bump at ($x, $y) stands on no M8 to M9 via of its net" }
    }
    puts "$net: every bump over the core stands on an M8 to M9 via array"
}

save_stage 2_3_pdn
