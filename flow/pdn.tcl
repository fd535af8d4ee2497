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
# The M8 and M9 offsets put the straps under the bump points that sign-off feeds.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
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
save_stage 2_3_pdn
