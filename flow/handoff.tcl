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

# Scan outputs
# The model writer drops exceptions that name an endpoint, so the false path to scan_out would
# come back as clock-to-output arcs. Their port buffers are disabled instead, which leaves
# scan_out without arcs, as the functional SDC leaves it untimed.
foreach port [get_ports {scan_out[*]}] {
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    set_disable_timing [get_cells -of_objects $driver]
}

# Timing model
report_worst_slack -max
report_worst_slack -min
set model $handoff/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $model

# Derates in the delay arcs
# The model writer puts the SDC's derates into the setup and hold arcs but not into the
# clock-to-output arcs, which then read 5% short late and 5% long early, so a top would see
# too much slack at the outputs. Those arcs are scaled afterwards by the SDC's own factors.
# Clock tree paths keep the nominal latency.
set derate [dict create]
set source [open $::env(SDC_FILE)]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind value]} {
        dict set derate $side $kind $value
    }
}
close $source
foreach side {early late} {
    if {![dict exists $derate $side cell] || ![dict exists $derate $side net]
        || [dict get $derate $side cell] != [dict get $derate $side net]} {
        error "handoff: the SDC needs one $side derate for cells and nets alike, found [dict get $derate]"
    }
}

source $::env(MODEL_HOOKS)
scale_model_delays $model [dict get $derate early cell] [dict get $derate late cell]

# Paths from one output of a cell to another
# The model writer does not follow the full adder's arc from its carry output to its sum
# output, so a port whose worst path takes it gets too kind an arc (trace_valid by 2.6 ps at
# SS). Such a port's arcs move by the distance to the worst path that the writer follows.
shift_model_arcs $model [skipped_arc_shifts]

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
