# Reset and crossing bounds of a functional SDC against its clocks

source [file join [file dirname [info script]] common.tcl]

set settings [read_settings [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]]
set platform [dict get $settings PLATFORM_DIR]
set sdc [require_env CHECK_SDC]
set work [require_env CHECK_WORK_DIR]
if {![info exists ::env(CHECK_CORE_PERIOD_PS)] || ![string is double -strict $::env(CHECK_CORE_PERIOD_PS)]} {
    error "CHECK_CORE_PERIOD_PS must give the core clock's period in ps"
}
set core_expected $::env(CHECK_CORE_PERIOD_PS)
set other_periods [expr {[info exists ::env(CHECK_OTHER_PERIODS_PS)] ? $::env(CHECK_OTHER_PERIODS_PS) : ""}]
set derived [expr {[info exists ::env(CHECK_DERIVED_BOUNDS)] && $::env(CHECK_DERIVED_BOUNDS) eq "1"}]

# Views at SS, the sign-off corner of setup
read_views $platform
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
    foreach file [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    set design [require_env CHECK_DEF]
    read_def $design
} else {
    set design [require_env CHECK_NETLIST]
    read_verilog $design
    link_design [dict get $settings DESIGN_NAME]
}
puts "design $design, constraints $sdc"

if {[catch {read_sdc $sdc} message]} {
    violation read "the timer could not read $sdc: $message"
    finish
}

# Clocks as defined
set periods [dict create]
foreach name {clk ring_clk} {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        violation clocks "$sdc defines no clock $name"
        continue
    }
    dict set periods $name [get_property $clock period]
}
if {[dict size $periods] != 2} { finish }
set core_period [dict get $periods clk]
set ring_period [dict get $periods ring_clk]
if {abs($core_period - $core_expected) > 0.001} {
    violation clocks [format "clk has a period of %.3f ps, not the expected %.3f ps" $core_period $core_expected]
}
passed clocks [format "clk %.3f ps (expected %.3f ps), ring_clk %.3f ps" $core_period $core_expected $ring_period]

# Bounds as the timer holds them
# The timer writes its exceptions back, merged and with every variable resolved, and a child
# interpreter reads the set_max_delay commands out of that file. Object queries there return
# each name behind its kind (port:rst_n), and every other command does nothing.
set written $work/constraints_as_read.sdc
write_sdc $written
set bounds {}

proc record_bound {args} {
    set bound [dict create from {} to {} through {} flags {} value [lindex $args end]]
    for {set i 0} {$i < [llength $args] - 1} {incr i} {
        set option [lindex $args $i]
        switch -- $option {
            -from - -rise_from - -fall_from { dict lappend bound from {*}[concat {*}[lindex $args [incr i]]] }
            -to - -rise_to - -fall_to { dict lappend bound to {*}[concat {*}[lindex $args [incr i]]] }
            -through - -rise_through - -fall_through { dict lappend bound through {*}[concat {*}[lindex $args [incr i]]] }
            default { dict lappend bound flags $option }
        }
    }
    lappend ::bounds $bound
}

set reader [interp create -safe]
$reader eval {
    proc unknown {args} {}
    foreach {command kind} {get_ports port get_clocks clock get_pins pin get_cells cell get_nets net} {
        proc $command {args} [format {lmap name [lsearch -all -inline -not -glob [concat {*}$args] -*] { string cat %s: $name }} $kind]
    }
}
interp alias $reader set_max_delay {} record_bound
set file [open $written]
set text [read $file]
close $file
if {[catch {$reader eval $text} message]} {
    violation read "the written constraints $written could not be read back: $message"
    finish
}
interp delete $reader

# Each bound stands for one period of a clock: the core reset and both crossings for one core
# period, the ring reset for one ring period. A bound that is none of these cannot be judged
# here and fails, so that a new one is added to this list with its period.
set kinds [dict create \
    "from rst_n" {clk core} \
    "from ring_rst_n" {ring_clk ring} \
    "clk to ring_clk" {clk core} \
    "ring_clk to clk" {clk core}]
set found [dict create]
foreach bound $bounds {
    set value [dict get $bound value]
    set flags [dict get $bound flags]
    set pairs {}
    if {[llength [dict get $bound through]]} {
        set pairs [list [list [dict get $bound from] [dict get $bound to] through]]
    } elseif {[llength [dict get $bound to]] == 0} {
        foreach from [dict get $bound from] { lappend pairs [list $from "" ""] }
    } else {
        foreach from [dict get $bound from] {
            foreach to [dict get $bound to] { lappend pairs [list $from $to ""] }
        }
    }
    foreach pair $pairs {
        lassign $pair from to through
        lassign {"" "" "" ""} from_kind from_name to_kind to_name
        set key ""
        regexp {^([a-z]+):(.*)$} $from -> from_kind from_name
        regexp {^([a-z]+):(.*)$} $to -> to_kind to_name
        if {$through eq "" && $to eq "" && $from_kind eq "port"} {
            set key "from $from_name"
        } elseif {$through eq "" && $from_kind eq "clock" && $to_kind eq "clock"} {
            set key "$from_name to $to_name"
        }
        if {![dict exists $kinds $key]} {
            violation bounds [format "set_max_delay %s from %s to %s%s stands for no period that this check knows" \
                $value [expr {$from eq "" ? "anywhere" : $from}] [expr {$to eq "" ? "anywhere" : $to}] \
                [expr {$through eq "" ? "" : " through [dict get $bound through]"}]]
            continue
        }
        dict lappend found $key [list $value $flags]
    }
}
dict for {key kind} $kinds {
    lassign $kind clock name
    set period [dict get $periods $clock]
    if {![dict exists $found $key]} {
        violation bounds [format "no set_max_delay %s, which must be one %s period (%.3f ps)" $key $name $period]
        continue
    }
    foreach entry [dict get $found $key] {
        lassign $entry value flags
        set line [format "%s: %.3f ps%s against one %s period of %.3f ps" $key $value \
            [expr {[llength $flags] ? " ([join $flags { }])" : ""}] $name $period]
        puts "bound $line"
        if {![string is double -strict $value] || abs($value - $period) > 0.001} {
            violation bounds "$line, not equal"
        }
    }
    if {[llength [dict get $found $key]] > 1} {
        violation bounds "[llength [dict get $found $key]] bounds $key, where one is expected"
    }
}
passed bounds "[dict size $kinds] bounds, each equal to the period of its clock as defined"

# Periods typed in the text
# Asked for by CHECK_DERIVED_BOUNDS=1, for constraints whose bounds must follow the clock.
# The core period may stand only as the period of create_clock clk, and the periods of the
# other grades nowhere. Comments are left out, and every word that reads as a number counts,
# bit indices too.
if {!$derived} {
    puts "note typed-periods: not asked for (CHECK_DERIVED_BOUNDS is not 1), so the text of $sdc is not searched"
    finish
}
set file [open $sdc]
set number 0
foreach line [split [read $file] \n] {
    incr number
    regsub {(^|;)\s*#.*$} $line {\1} line
    if {[string trim $line] eq ""} continue
    set clock_definition [regexp {^\s*create_clock\s.*-name\s+\{?clk\}?(\s|$)} $line]
    foreach word [split [regsub -all {[][{}();"]} $line " "]] {
        if {![string is double -strict $word]} continue
        if {abs($word - $core_expected) < 0.001 && !$clock_definition} {
            violation typed-periods [format "line %d: %s, the core period, typed outside create_clock clk: %s" $number $word [string trim $line]]
        }
        foreach other $other_periods {
            if {abs($word - $other) < 0.001} {
                violation typed-periods [format "line %d: %s, the period of another grade: %s" $number $word [string trim $line]]
            }
        }
    }
}
close $file
set others [expr {[llength $other_periods] ? "[join $other_periods { and }] ps of the other grades nowhere" : "no other grade's period given"}]
passed typed-periods [format "%s ps only in create_clock clk, %s, in %d lines" $core_expected $others $number]

finish
