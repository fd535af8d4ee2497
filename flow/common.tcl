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

# Timing views at SS
foreach flavour {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Cells kept out of repair
# The fractional sizes crowd the routing, and scan flops and clock gates are placed by script.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}

# Layout times shift paths together with the functional ones at the core clock, so scan_en
# is freed after the constraints are read and arrives with the clock edge. It then gets a
# buffer tree and the chains get hold repair. test_mode stays held low, since it only
# selects the reset bypass.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock clk [get_ports scan_en]
    source $::platform/setRC.tcl
}

proc load_stage {name} {
    read_db $::results/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::results/$name.odb
}
