# Slack at the registers that the ECO changes, at one corner, for release 1.0 or 1.1

set corner $::env(PATHS_CORNER)
set corners [list $corner]
set clock_tree_built 1
source flow/common.tcl
read_db $results/6_final.odb

# The SDC picks its reference register pin once the parasitics are in place, and the output
# loads are timed right only after a second read.
read_spef $results/6_final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

set report [open $reports/eco_endpoints_$corner.txt w]
foreach pattern {u_input.mark_err* u_ring.out_data_q\[0\]* u_ring.out_data_q\[1\]*} {
    set pin [get_pins $pattern/D]
    if {[llength $pin] != 1} { error "no single data pin matches $pattern/D" }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $report [format "%-32s %s setup %8.1f ps  hold %7.1f ps" [get_full_name $pin] $corner $setup $hold]
}
close $report
puts [exec cat $reports/eco_endpoints_$corner.txt]

# The shift mode's worst setup path ends at the ring's output data, through the frame decode
# that the ID change loads with two more inputs.
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -path_delay max -to [get_pins {u_ring.out_data_q[26]$_DFF_P_/D}] -format full -fields {fanout cap} \
    > $reports/eco_shift_path_$corner.txt
