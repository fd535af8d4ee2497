# Hand-off views of the routed block at one corner

# A session holds one corner only. With both loaded, the fast model took the slow corner's
# clock-to-output delays.
set corner $::env(HANDOFF_CORNER)
set corners [list $corner]
set clock_tree_built 1
source flow/common.tcl
read_db $results/6_final.odb
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Abstract
# Extraction drops the router's patches from the database, so the abstract is written first.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$::env(DESIGN_NAME).lef
}

# Parasitics
# The kit has one set of extraction rules, so every corner's file holds the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$::env(DESIGN_NAME)_$corner.spef

# Functional constraints without input drivers
# The model must not carry the drivers that the SDC puts on the inputs, or every arc from
# an input includes the delay of a BUFx4 at this corner.
set source [open $::env(SDC_FILE)]
set undriven [open $results/handoff_func_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} { puts $undriven $line }
}
close $source
close $undriven
read_sdc $results/handoff_func_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $handoff/$::env(DESIGN_NAME)_$corner.spef

# Timing model
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
    $handoff/$::env(DESIGN_NAME)_$corner.lib

# Constraints of both modes
# The SDC files ask the sign-off command's SDC procedures for the mean clock arrival. The copies written here
# hold its answers for this layout, so they can be read without it.
if {$corner eq "SS"} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    foreach mode {func shift} {
        write_sdc -mode $mode $handoff/$::env(DESIGN_NAME)_$mode.sdc
    }
}
