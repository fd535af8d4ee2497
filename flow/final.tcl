# Final database, DEF and netlist, then timing on extracted wires

set corners {SS FF}
set clock_tree_built 1
source flow/common.tcl
# The low-power build reads the layout of its power recovery stage, the others the routed one.
load_stage $::env(FINAL_FROM)

# Layout views
# The DEF and the database are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_def $results/6_final.def

# The netlist leaves out fill and taps, which have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $results/6_final.v

read_shift_mode

# Extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach scene [concat $corners [lmap corner $corners { string cat $corner _shift }]] {
    read_spef -corner $scene $results/6_final.spef
}

# Timing on extracted wires
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach scene [concat $corners [lmap corner $corners { string cat $corner _shift }]] {
    puts "scene $scene"
    report_checks -path_delay min_max -scenes $scene -format slack_only
}
report_checks -path_delay max -group_path_count 20 -format end > $reports/final_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/final_hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/final_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area
