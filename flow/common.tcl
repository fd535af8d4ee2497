# Views and helpers shared by the layout stages

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

# Layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

# Timing views
# Placement times SS alone. The stages from the clock tree on set corners to {SS FF}
# before sourcing this file, so that hold is repaired where it is worst.
if {![info exists corners]} { set corners SS }
if {[llength $corners] > 1} { define_corners {*}$corners }
set liberty_files [dict create]
foreach corner $corners {
    foreach flavour {LVT RVT SLVT} {
        dict lappend liberty_files $corner \
            $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    # The SRAM macros have one view, which serves every corner with the SDC's 10% derate.
    dict lappend liberty_files $corner \
        $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x256.lib
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach file [dict get $liberty_files $corner] {
        read_liberty {*}$scene $file
    }
}

# Cells kept out of repair
# The fractional sizes crowd the routing, and scan flops and clock gates are placed by script.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}
# The SRAM inputs need about 50 ps of hold at every corner, which takes chains of BUFx2 that
# crowd the macros' pin edges. The delay cells give the same delay in one cell.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# Layout times shift paths together with the functional ones at the core clock, so scan_en
# is freed after the constraints are read and arrives with the clock edge. It then gets a
# buffer tree and the chains get hold repair. test_mode stays held low, since it only
# selects the reset bypass. Once the tree stands, scan_en counts from the registers' mean
# clock arrival as the other ports do, or every scan flop would ask for hold buffers.
proc read_constraints {} {
    read_sdc -mode func $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 {*}[at_mean_arrival clk] [get_ports scan_en]
    source $::platform/setRC.tcl
    # Clock wires are estimated on M5, where the tree's upper levels run (19 ohm/um against
    # the platform's 51).
    set_wire_rc -clock -layer M5
}

# Once the tree stands, hold is also repaired in scan shift, where sign-off times the scan
# ports, the resets and the paths between the two clock trees, which share one source. The
# stages read this mode only after setup repair, because in shift the resets reach the ready
# outputs through the synchronizer bypass within no budget, and setup repair would spend the
# whole netlist on those paths.
proc read_shift_mode {} {
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    foreach corner $::corners {
        define_scene ${corner}_shift -mode shift -liberty [dict get $::liberty_files $corner]
    }
    set_propagated_clock [all_clocks]
    set_mode func
}

proc load_stage {name} {
    read_db $::results/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::results/$name.odb
}
