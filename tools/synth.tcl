# gatesyn script: prm at the slow corner, three Vt flavours

set platform $::env(PLATFORM_DIR)
set results $::env(SYNTH_DIR)
file mkdir $results
set_thread_count $::env(THREADS)

# Standard cells at SS
# LVT comes first because the RTL instantiates its clock gate, and it also sets the units (ps, fF).
foreach flavour {LVT RVT SLVT} {
    read_liberty [list \
        $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}

# SRAM macros, last because their Liberty is in ns and pF
read_liberty [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x256.lib]

# Wires from the layout views
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeram7_64x256.lef]

# Cells kept out
# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
# The fractional sizes are barred for routing density, as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICGx*DC_* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN_TOP) [split $::env(RTL_FILES)]
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Clock gates kept, also those that are always enabled
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} { lappend gates $cell }
}
if {[llength $gates]} { set_dont_touch $gates }

set goal {}
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} { set goal [list -goal $::env(SYNTH_GOAL)] }
synthesize -effort $::env(SYNTH_EFFORT) {*}$goal -stages $results/stages

write_netlist $results/prm.v

# Vt mix
# SLVT may make up at most 35% of the cells. The SS libraries already price its leakage, and
# a netlist over the share stops the build here rather than in sign-off.
set mix [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} { dict incr mix $flavour }
}
set counted 0
dict for {flavour count} $mix { incr counted $count }
set report [open $results/vt_mix.txt w]
dict for {flavour count} $mix {
    puts $report [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $counted}]]
}
close $report
set slvt_share [expr {100.0 * [dict get $mix SL] / $counted}]
if {$slvt_share > 35.0} { error [format "SLVT is %.1f%% of the cells, over 35%%" $slvt_share] }
report_results > $results/results.txt
report_cell_usage > $results/cells.txt
report_checks -path_count 20 > $results/paths.txt
report_estimate -path_count 4 > $results/estimate.txt
report_self_check > $results/self_check.txt
