# Mean clock arrival at the core registers, the 1,250 MHz layout against the 1.1 GHz one, at one corner

source [file join [file dirname [info script]] common.tcl]

set settings [read_settings [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]]
set corner [expr {[info exists ::env(ARRIVAL_CORNER)] ? $::env(ARRIVAL_CORNER) : ""}]
if {$corner ni {SS FF}} { error "ARRIVAL_CORNER is '$corner', not SS or FF" }
set work [expr {[info exists ::env(ARRIVAL_WORK_DIR)] ? $::env(ARRIVAL_WORK_DIR) : "build/checks/clock_arrival/$corner"}]
file mkdir $work

# Limits in ps
set mean_limit 5.0
set reference_limit 1.0

# The two layouts by role: the 1.1 GHz grade is the reference, the 1,250 MHz grade is measured.
set roles {reference grade}
set labels [dict create reference "1.1 GHz" grade "1,250 MHz"]

# Measuring session of one layout
# One session holds one design, so each layout is read in a child session of its own that
# writes its figures as a Tcl dict. The register set and each register's arrival are the
# sign-off helper's, which the constraints source.
if {[info exists ::env(ARRIVAL_ROLE)]} {
    set role $::env(ARRIVAL_ROLE)
    set prefix [expr {$role eq "reference" ? "ARRIVAL_REFERENCE" : "ARRIVAL_GRADE"}]
    set layout [require_env ${prefix}_DEF]
    set parasitics [require_env ${prefix}_SPEF]
    set constraints [require_env ${prefix}_SDC]
    set macro_dir [require_env ARRIVAL_MACRO_DIR]
    set platform [dict get $settings PLATFORM_DIR]

    # Views of the corner
    read_views $platform
    suppress_message STA 1212
    foreach flavour {LVT RVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    # The SRAM macros are read from the timing-only copies that sign-off reads.
    set file [open design.json]
    set design [json::json2dict [read $file]]
    close $file
    foreach macro [dict get $design macros] {
        if {![file exists $macro_dir/$macro.lib]} { error "$macro_dir/$macro.lib is missing" }
        read_liberty $macro_dir/$macro.lib
    }

    # Layout, parasitics, constraints
    # As in sign-off, the parasitics are in place before the constraints choose their reference
    # register, and are read again because the output loads are timed wrongly until then.
    read_def $layout
    set block [ord::get_db_block]
    if {[$block getName] ne [dict get $settings DESIGN_NAME]} {
        error "$layout holds [$block getName], not [dict get $settings DESIGN_NAME]"
    }
    read_spef $parasitics
    set clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    read_spef $parasitics
    if {[info commands ::clock_arrival::measure] eq ""} {
        error "$constraints does not source the sign-off helper, so the arrival is not sign-off's"
    }
    set period [get_property [get_clocks clk] period]
    set sdc_references [lmap key [lsort [array names ::clock_arrival::chosen clk,*]] { string range $key 4 end }]

    # Unannotated drivers
    # A full adder's unused output or an unused spare has no parasitics and no load. A driver with
    # loads and no parasitics means that the SPEF belongs to another layout; on a clock net it
    # would leave the arrival to the wire load estimate.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set section ""
    set headed [dict create]
    set listed [dict create]
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> number section]} {
            dict set headed $section $number
            dict set listed $section {}
            continue
        }
        if {$section eq "" || ![regexp {^ (\S+)$} $line -> driver]} { error "unparsed line of the annotation report: $line" }
        dict lappend listed $section $driver
    }
    if {[lsort [dict keys $headed]] ne {{partially unannotated} unannotated}} {
        error "the annotation report has the sections [dict keys $headed], not both kinds of driver"
    }
    set clock_nets {}
    set loaded {}
    dict for {section number} $headed {
        if {[llength [dict get $listed $section]] != $number} {
            error "the annotation report counts $number $section drivers and lists [llength [dict get $listed $section]]"
        }
        foreach driver [dict get $listed $section] {
            if {[string first / $driver] < 0} {
                set port [$block findBTerm $driver]
                set net [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? "" : [get_nets -quiet [[$port getNet] getName]]}]
            } else {
                set net [get_nets -quiet -of_objects [get_pins $driver]]
            }
            if {$net eq ""} continue
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {![llength $loads]} continue
            lappend loaded $driver
            foreach load $loads {
                if {[sta::is_clock $load]} {
                    lappend clock_nets "[get_full_name $net] ($section)"
                    break
                }
            }
        }
    }
    if {[llength $clock_nets]} {
        error "clock nets without parasitics in $parasitics: [llength $clock_nets], such as [lrange $clock_nets 0 4]"
    }
    if {[llength $loaded]} {
        error "drivers with loads and no parasitics in $parasitics: [llength $loaded], such as [lrange $loaded 0 4]"
    }

    # Arrivals
    set mean [mean_clock_arrival clk]
    lassign [::clock_arrival::measure clk] name pins means
    if {[dict size $pins] == 0} { error "no register of clk has a propagated clock arrival" }
    if {[dict size $means] != 1} { error "the helper measured the corners [dict keys $means], not $corner alone" }
    set arrivals {}
    dict for {pin corners} $pins { lappend arrivals [expr {[lindex $corners 1] * 1e12}] }
    set count [llength $arrivals]
    set average [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    if {abs($average - $mean) > 0.001} {
        error [format "mean_clock_arrival gives %.4f, its registers average %.4f ps" $mean $average]
    }
    set squares 0.0
    foreach arrival $arrivals { set squares [expr {$squares + ($arrival - $mean) ** 2}] }

    # Reference register
    # This is the pin that at_mean_arrival ranks first, at the rising edge that it ranks by.
    set words [at_mean_arrival clk]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "at_mean_arrival gives no reference register: $words" }
    set reference_pin [lindex $words $at+1]
    set reference_name [get_full_name $reference_pin]
    set rising [::clock_arrival::at_vertex [lindex [$reference_pin vertices] 0] rise 1]
    if {![dict exists $rising clk] || [dict size [dict get $rising clk]] != 1} {
        error "no rising clk arrival at $reference_name: $rising"
    }
    set reference_arrival [expr {[lindex [dict get $rising clk] 1] * 1e12}]

    set result [dict create layout $layout parasitics $parasitics constraints $constraints period $period \
        registers $count mean $mean earliest [tcl::mathfunc::min {*}$arrivals] \
        latest [tcl::mathfunc::max {*}$arrivals] deviation [expr {sqrt($squares / $count)}] \
        reference $reference_name reference_arrival $reference_arrival \
        reference_offset [expr {$reference_arrival - $mean}] sdc_references $sdc_references]
    set file [open $work/$role.result w]
    puts $file $result
    close $file
    puts "$role at $corner: $result"
    exit 0
}

# Both layouts
# Every input must exist, and each child session must end cleanly with its figures.
set threads [expr {max(1, [ord::thread_count] / 2)}]
set sessions [dict create]
if {![info exists ::env(ARRIVAL_MACRO_DIR)] || ![file isdirectory $::env(ARRIVAL_MACRO_DIR)]} {
    violation inputs "ARRIVAL_MACRO_DIR does not name the folder of the macros' timing views"
    set roles {}
}
foreach role $roles {
    set prefix [expr {$role eq "reference" ? "ARRIVAL_REFERENCE" : "ARRIVAL_GRADE"}]
    set missing {}
    foreach kind {DEF SPEF SDC} {
        set name ${prefix}_$kind
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            lappend missing "$name is not set"
        } elseif {![file isfile $::env($name)]} {
            lappend missing "$name names $::env($name), which does not exist"
        }
    }
    if {[llength $missing]} {
        foreach line $missing { violation inputs "[dict get $labels $role] layout: $line" }
        continue
    }
    file delete $work/$role.result
    set ::env(ARRIVAL_ROLE) $role
    dict set sessions $role [open |[list openroad -no_splash -exit -threads $threads \
        [info script] >& $work/$role.log] w]
    unset ::env(ARRIVAL_ROLE)
}

set results [dict create]
dict for {role channel} $sessions {
    set log $work/$role.log
    if {[catch { close $channel } message]} {
        set file [open $log]
        set lines [split [string trim [read $file]] \n]
        close $file
        set errors [lsearch -all -inline -regexp $lines {^(Error|\[ERROR)}]
        set shown [expr {[llength $errors] ? [join [lrange $errors end-1 end] "; "] : [lindex $lines end]}]
        violation session "[dict get $labels $role] layout at $corner failed ($log): $shown"
        continue
    }
    if {![file exists $work/$role.result]} {
        violation session "[dict get $labels $role] layout at $corner wrote no figures ($log)"
        continue
    }
    set file [open $work/$role.result]
    set result [string trim [read $file]]
    close $file
    set keys {layout parasitics constraints period registers mean earliest latest deviation
        reference reference_arrival reference_offset sdc_references}
    if {[catch { dict keys $result } found] || [lsort $found] ne [lsort $keys]} {
        violation session "the figures of the [dict get $labels $role] layout in $work/$role.result are not read"
        continue
    }
    dict set results $role $result
}

# Table
puts [format "%-9s %-6s %6s %9s %9s %9s %9s %8s %9s %8s  %s" layout corner period registers \
    mean earliest latest "std dev" reference offset "reference register"]
dict for {role result} $results {
    set columns [lmap key {period registers mean earliest latest deviation reference_arrival reference_offset reference} {
        dict get $result $key
    }]
    puts [format "%-9s %-6s %6.0f %9d %9.2f %9.2f %9.2f %8.2f %9.2f %+8.3f  %s" [dict get $labels $role] $corner {*}$columns]
}
dict for {role result} $results {
    puts "[dict get $labels $role]: [dict get $result layout], [dict get $result parasitics], [dict get $result constraints]"
}

# Verdict
# Port budgets count from the register that the constraints chose when they were read, so
# that register must be the one the helper ranks first on the finished timing as well.
if {[dict size $results] == 2} {
    set reference [dict get $results reference]
    set grade [dict get $results grade]
    set difference [expr {[dict get $grade mean] - [dict get $reference mean]}]
    set figures [format "%s mean %.2f ps against %.2f ps, %+.2f ps apart, at most %.0f" $corner \
        [dict get $grade mean] [dict get $reference mean] $difference $mean_limit]
    if {abs($difference) > $mean_limit} { violation mean $figures }
    passed mean $figures

    dict for {role result} $results {
        if {[dict get $result sdc_references] ne [list [dict get $result reference]]} {
            violation reference "[dict get $labels $role] layout: the constraints counted from\
                [dict get $result sdc_references], at_mean_arrival now gives [dict get $result reference]"
        }
    }
    set offset [dict get $grade reference_offset]
    set figures [format "%s %s at %+.3f ps from the mean, at most %.0f (1.1 GHz layout's %s at %+.3f ps)" \
        $corner [dict get $grade reference] $offset $reference_limit [dict get $reference reference] \
        [dict get $reference reference_offset]]
    if {abs($offset) > $reference_limit} { violation reference $figures }
    passed reference $figures
} else {
    violation mean "$corner: [dict size $results] of 2 layouts measured, so nothing is compared"
}

foreach check $order {
    if {![dict exists $violations $check]} continue
    foreach line [dict get $violations $check] { puts "FAIL $check: $line" }
}
set verdict [expr {[dict size $violations] ? "FAIL" : "PASS"}]
puts "clock arrival at $corner: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
