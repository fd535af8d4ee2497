# Standard-cell power in the stage turnaround against full load

source [file join [file dirname [info script]] common.tcl]

set settings [read_settings [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]]
set platform [dict get $settings PLATFORM_DIR]
set netlist [require_env IDLE_NETLIST]
set spef [require_env IDLE_SPEF]
set windows [list load [require_env IDLE_LOAD_ACTIVITY] turnaround [require_env IDLE_TURNAROUND_ACTIVITY]]
set work [require_env IDLE_WORK_DIR]
set limit_pct 15.0
if {![info exists ::env(IDLE_PERIOD_NS)] || ![string is double -strict $::env(IDLE_PERIOD_NS)] || $::env(IDLE_PERIOD_NS) <= 0} {
    error "IDLE_PERIOD_NS must give the period of clk in ns"
}
set period_ns $::env(IDLE_PERIOD_NS)

# Views at the typical corner, where sign-off measures power
read_views $platform
suppress_message ORD 2011
foreach flavour {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
# The macros are read without their power tables, as sign-off reads them, and their power is
# left out below. The timer keeps no activity set on a net that a clocked macro output
# drives, so these copies also have their read arcs made combinational. Timing is not used.
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
    exec tclsh flow/macro_liberty.tcl $platform/lib/NLDM/$macro.lib $work/$macro.lib
    set file [open $work/$macro.lib]
    set view [regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} [read $file] "timing_type : combinational"]
    close $file
    set file [open $work/$macro.lib w]
    puts -nonewline $file $view
    close $file
    read_liberty $work/$macro.lib
}
read_verilog $netlist
link_design [dict get $settings DESIGN_NAME]
read_spef $spef
puts "netlist $netlist, parasitics $spef"

# Port drivers and loads
# Only these lines of the SDC are taken. With its clocks the timer would run every clock pin
# at the full rate, behind a closed gate too, whereas all activity here comes from the
# simulation.
set file [open [dict get $settings SDC_FILE]]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_(driving_cell|load)\s} $line]} { eval $line }
}
close $file
set_cmd_units -time ns

# Groups of cells
# The clock tree is every buffer or inverter between the clock ports and the clock pins of the
# flops and clock gates.
set block [ord::get_db_block]
set group [dict create]
foreach inst [$block getInsts] {
    switch [kind_of [$inst getMaster]] {
        block { dict set group [$inst getName] macro }
        gate { dict set group [$inst getName] "clock gates" }
        flop - scan { dict set group [$inst getName] flops }
    }
}
foreach inst [$block getInsts] {
    if {![master_is_sequential [$inst getMaster]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set driver [driver_of [$iterm getNet]]
        while {$driver ne "" && [is_repeater [$driver getInst]] && ![dict exists $group [[$driver getInst] getName]]} {
            dict set group [[$driver getInst] getName] "clock tree"
            set driver [driver_of [[lindex [signal_inputs [$driver getInst]] 0] getNet]]
        }
    }
}

# Gated flops
# Unused spare flops have their clock pins tied and are left out. A spare flop that a fix has
# put to use counts like any other. Every spare counts in the power, used or not.
set used [used_spares $block]
set spares [spare_count $block]
puts "spare cells: [dict size $used] used, [expr {$spares - [dict size $used]}] unused, the unused flops left out of the gated share"
set flops 0
set gated 0
foreach inst [$block getInsts] {
    if {![is_flop $inst] || ([is_spare $inst] && ![dict exists $used [$inst getName]])} continue
    incr flops
    if {[lindex [clock_of $inst] 1]} { incr gated }
}
puts [format "gated flops: %d of %d behind a clock gate, %.1f%%" $gated $flops [expr {$flops ? 100.0 * $gated / $flops : 0}]]

# Power of each window
set inputs [dict create]
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] eq "input"} { dict set inputs [get_full_name $port] $port }
}
set parts {flops "clock gates" "clock tree" logic}
set total [dict create]
foreach {window activity} $windows {
    set file [open $activity]
    gets $file heading
    if {![regexp {^# window \S+ (\S+) (\S+)$} $heading -> start end]} {
        violation activity "$activity does not start with its window"
        continue
    }
    set nets 0
    set missing 0
    set clock_density ""
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name density duty
        if {$name eq "clk"} { set clock_density $density }
        set net [sta::find_net $name]
        if {$net eq "NULL"} {
            incr missing
            continue
        }
        incr nets
        set net_pins [get_pins -quiet -of_objects $net]
        if {[llength $net_pins]} { set_power_activity -pins $net_pins -density $density -duty $duty }
        if {[dict exists $inputs $name]} {
            set_power_activity -input_ports [dict get $inputs $name] -density $density -duty $duty
        }
    }
    close $file
    if {$missing} { violation activity "$missing signals of the $window window are no net of the netlist" }

    # The simulation must have run clk at the period measured for, since power follows the
    # toggle rates of the dump. Two transitions make a period.
    if {$clock_density eq ""} {
        violation clock "the $window window has no activity of clk, so its period cannot be confirmed"
    } else {
        set simulated_ns [expr {$clock_density > 0 ? 2.0 / $clock_density : 0.0}]
        set clock_line [format "clock in the %s window: %.4f ns simulated, %.4f ns measured for" $window $simulated_ns $period_ns]
        puts $clock_line
        if {abs($simulated_ns - $period_ns) > 0.005 * $period_ns} { violation clock $clock_line }
    }

    # Every signal pin of a cell must take its activity from the simulation.
    set pins 0
    set simulated 0
    set power [dict create macro 0.0]
    foreach part $parts { dict set power $part 0.0 }
    foreach inst [$block getInsts] {
        set cell [sta::find_instance [$inst getName]]
        set part [expr {[dict exists $group [$inst getName]] ? [dict get $group [$inst getName]] : "logic"}]
        dict set power $part [expr {[dict get $power $part] + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
        if {$part eq "macro"} continue
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            incr pins
            if {[lindex [get_property $pin activity] 2] eq "user"} { incr simulated }
        }
    }
    set share [expr {$pins ? 100.0 * $simulated / $pins : 0.0}]
    if {$share < 95.0} {
        violation activity [format "%s window: %d of %d cell pins have simulated activity, %.1f%%" $window $simulated $pins $share]
    }
    set cells 0.0
    foreach part $parts { set cells [expr {$cells + [dict get $power $part]}] }
    dict set total $window $cells
    puts "$window window, whole netlist:"
    report_power
    puts [format "%s window %.3f to %.3f ns: %.3f mW in standard cells (flops %.3f, clock gates %.3f, clock tree %.3f, logic %.3f), activity on %.1f%% of %d pins from %d nets" \
        $window $start $end [expr {$cells * 1e3}] {*}[lmap part $parts { expr {[dict get $power $part] * 1e3} }] $share $pins $nets]
}

# Ratio
if {[dict exists $total load] && [dict exists $total turnaround]} {
    set load [dict get $total load]
    set idle [dict get $total turnaround]
    set ratio [expr {$load > 0 ? 100.0 * $idle / $load : 100.0}]
    set figures [format "%.3f of %.3f mW, %.1f%% of full load, at most %.0f%%" [expr {$idle * 1e3}] [expr {$load * 1e3}] $ratio $limit_pct]
    if {$load <= 0 || $ratio > $limit_pct} { violation idle-power $figures }
    passed idle-power $figures
} else {
    violation idle-power "the power of a window is missing"
}

finish
