# Two abutted channels at one corner: the ring frame path across their seam, through the
# timing models or through both channels' netlists and parasitics

source tests/top/common.tcl
set corner [require_env TOP_CORNER]
set view [require_env TOP_SEAM_VIEW]
set skew [require_env TOP_SEAM_SKEW]
set platform [require_env PLATFORM_DIR]
set block $::env(DESIGN_NAME)
set block_netlist [require_file TOP_NETLIST]
if {![string is double -strict $skew] || $skew < 0} { error "TOP_SEAM_SKEW is $skew, not a skew in ps" }

# Top netlist
set ports [netlist_ports $block_netlist $block]
set pair_netlist [require_env TOP_WORK]/${block}_pair_${view}_$corner.v
set partners [write_pair_netlist $pair_netlist $block $ports]

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {$view eq "model"} {
    read_lef [require_file TOP_LEF]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
    read_liberty [require_file TOP_LIBERTY]
    read_verilog $pair_netlist
} elseif {$view eq "flat"} {
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    foreach flavour {LVT RVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
    read_verilog $block_netlist
    read_verilog $pair_netlist
} else {
    error "TOP_SEAM_VIEW is $view, neither model nor flat"
}
link_design -hier ${block}_pair
if {$view eq "model"} {
    set model [get_lib_cells */$block]
    if {[llength $model] != 1} { error "[llength $model] timing models of $block are loaded" }
    puts "model [get_full_name $model] at $corner"
}

# Seam bits, as {west pin, east pin}
set seam {}
foreach port $ports {
    lassign $port name direction msb lsb
    if {![dict exists $partners $name]} continue
    foreach bit [port_bits [list $port]] {
        set out [lindex $bit 0]
        regsub {^ring_out_} $out ring_in_ in
        lappend seam [list $out $in]
    }
}

# Nets that cross the channels' boundary
# Each channel's file holds only its own part of such a net, from the pin to its cells, and
# the timer does not join the parts across the hierarchy, so a load's part is dropped. The
# parts are joined at the pin into one top-level net and read after the channels' files.
# Coupling capacitance is taken to ground, as the timer takes it.
proc join_parasitics {spef joins top_ports path} {
    set wanted [dict create]
    dict for {net parts} $joins {
        foreach {instance port} $parts { dict set wanted $port 1 }
    }
    set names [dict create]
    set parts [dict create]
    set header {}
    set file [open $spef]
    while {[gets $file line] >= 0} {
        if {[string match {\*D_NET *} $line]} break
        if {[regexp {^\*(DIVIDER|DELIMITER|BUS_DELIMITER|T_UNIT|C_UNIT|R_UNIT|L_UNIT)\s} $line]} { lappend header $line }
        if {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> key name]} { dict set names $key $name }
    }
    while {$line ne "" || ![eof $file]} {
        if {[regexp {^\*D_NET\s+(\S+)\s} $line -> key]} {
            set net [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
            set lines {}
            while {[gets $file line] >= 0 && $line ne "*END"} { lappend lines $line }
            if {[dict exists $wanted $net]} { dict set parts $net [list $key $lines] }
        }
        if {[gets $file line] < 0} break
    }
    close $file

    set out [open $path w]
    puts $out "*SPEF \"ieee 1481-1999\"\n*DESIGN \"${::block}_pair\"\n[join $header \n]\n"
    dict for {net joined} $joins {
        set conn {}
        set caps [dict create]
        set resistors {}
        set top_port [expr {$net in $top_ports}]
        set junction [expr {$top_port ? $net : "$net:0"}]
        if {$top_port} { lappend conn "*P $net I" }
        set index 0
        foreach {instance port} $joined {
            incr index
            if {![dict exists $parts $port]} { error "$spef has no net of port $port" }
            lassign [dict get $parts $port] key lines
            set section ""
            foreach line $lines {
                if {[regexp {^\*(CONN|CAP|RES)$} $line -> section]} continue
                set node_map [list]
                foreach word [regexp -all -inline {\S+} $line] {
                    if {$word eq $port} {
                        lappend node_map $junction
                    } elseif {[regexp {^(\*[0-9]+):(\S+)$} $word -> owner suffix]} {
                        if {$owner eq $key} {
                            lappend node_map "$net:$index$suffix"
                        } elseif {[dict exists $names $owner]} {
                            lappend node_map "$instance/[dict get $names $owner]:$suffix"
                        } else {
                            lappend node_map "$instance/$owner:$suffix"
                        }
                    } else {
                        lappend node_map $word
                    }
                }
                switch -- $section {
                    CONN {
                        if {[lindex $node_map 0] eq "*I"} { lappend conn [join $node_map] }
                    }
                    CAP {
                        set node [lindex $node_map 1]
                        dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + [lindex $node_map end]}]
                    }
                    RES { lappend resistors [lrange $node_map 1 end] }
                }
            }
        }
        set total 0.0
        dict for {node value} $caps { set total [expr {$total + $value}] }
        puts $out "*D_NET $net $total\n*CONN\n[join $conn \n]\n*CAP"
        set count 0
        dict for {node value} $caps { puts $out "[incr count] $node $value" }
        puts $out "*RES"
        set count 0
        foreach resistor $resistors { puts $out "[incr count] [join $resistor]" }
        puts $out "*END\n"
    }
    close $out
}

if {$view eq "flat"} {
    set spef [require_file TOP_SPEF]
    foreach side {west east} {
        read_spef -path u_$side $spef
    }
    set joins [dict create ring_clk {u_west ring_clk u_east ring_clk}]
    foreach bit $seam {
        lassign $bit out in
        dict set joins seam_[string range $out 9 end] [list u_west $out u_east $in]
    }
    set joined [require_env TOP_WORK]/${block}_pair_$corner.spef
    join_parasitics $spef $joins ring_clk $joined
    read_spef $joined
}

# Ring clock
# The clock is defined at each channel's ring_clk pin, so that the skew between the neighbours
# is a source latency there and the channel's own tree is timed behind it. The pins keep the
# slew of the top port's driver.
set period [dict get [read_result [require_file TOP_FLAT_RESULT]] periods ring_clk]
create_clock -name ring_clk -period $period [get_pins {u_west/ring_clk u_east/ring_clk}]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Test inputs held off in the functional mode
set_case_analysis 0 [get_ports {west_scan_en west_test_mode west_scan_in[*] east_scan_en east_test_mode east_scan_in[*]}]

# Derates
# The model's arcs carry the block's derates already.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$view eq "model"} {
    set_timing_derate -early -cell_delay 1.0 $model
    set_timing_derate -late -cell_delay 1.0 $model
}

# Worst setup and hold slack of the paths through each seam bit, in ps
proc seam_slacks {seam} {
    set slacks [dict create]
    foreach bit $seam {
        lassign $bit out in
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -through [get_pins u_east/$in] -path_delay $delay -group_path_count 1]
            if {![llength $ends]} {
                dict set slacks $in $check INF
                continue
            }
            set end [lindex $ends 0]
            dict set slacks $in $check [get_property $end slack]
            dict set slacks $in ${check}_from [get_full_name [get_property $end startpoint]]
            dict set slacks $in ${check}_to [get_full_name [get_property $end endpoint]]
        }
    }
    return $slacks
}

# The east channel's clock on time, late and early by the skew
set result [dict create corner $corner view $view skew $skew]
foreach {case west east} [list on_time 0 0 east_late 0 $skew east_early $skew 0] {
    set_clock_latency -source -clock ring_clk $west [get_pins u_west/ring_clk]
    set_clock_latency -source -clock ring_clk $east [get_pins u_east/ring_clk]
    set slacks [seam_slacks $seam]
    dict set result $case $slacks
    foreach check {setup hold} {
        set worst INF
        set where ""
        dict for {in entry} $slacks {
            set value [dict get $entry $check]
            if {$value eq "INF"} {
                if {$case eq "on_time"} { fault seam-untimed "$in $check at $corner: no path through the seam" }
            } elseif {$worst eq "INF" || $value < $worst} {
                set worst $value
                set where $in
            }
        }
        dict set result worst $case $check [list $worst $where]
        puts [format "%s %s %s: worst %s slack %s ps at %s" $view $corner $case $check $worst $where]
    }
}

# Worst seam paths with both clocks on time
set_clock_latency -source -clock ring_clk 0 [get_pins {u_west/ring_clk u_east/ring_clk}]
foreach {check delay} {setup max hold min} {
    set in [lindex [dict get $result worst on_time $check] 1]
    report_checks -through [get_pins u_east/$in] -path_delay $delay -format full_clock_expanded \
        -fields {capacitance slew} -digits 2
}

# Verdicts
set lateness [dict create on_time "with both clocks on time" \
    east_late "with the east channel's ring_clk $skew ps late" east_early "with the east channel's ring_clk $skew ps early"]
foreach case {on_time east_late east_early} {
    dict for {in entry} [dict get $result $case] {
        foreach check {setup hold} {
            set value [dict get $entry $check]
            if {$value ne "INF" && $value < 0} {
                fault seam-$check [format "%s at %s %s: %.1f ps from %s" $in $corner [dict get $lateness $case] \
                    $value [dict get $entry ${check}_from]]
            }
        }
    }
}
write_result [require_env TOP_RESULT] $result
puts "seam $view $corner: [llength $seam] bits written to $::env(TOP_RESULT)"
passed seam-untimed "[llength $seam] seam bits timed for setup and hold"
passed seam-setup "no seam bit misses setup with the east channel's ring_clk up to $skew ps early"
passed seam-hold "no seam bit misses hold with the east channel's ring_clk up to $skew ps late"
finish
