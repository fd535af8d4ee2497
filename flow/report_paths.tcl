# Worst paths of the routed layout at one corner, with their path groups

# A session holds one corner only, because with several loaded the delays mix.
set corner $::env(PATHS_CORNER)
set corners [list $corner]
set clock_tree_built 1
source flow/common.tcl
read_db $results/6_final.odb

# Parasitics and functional constraints
# The SDC takes the port delays from a register pin that stands for the mean clock arrival,
# and chooses it when it is read, so the parasitics must be in place by then. They are read once
# more afterwards, because the output loads that the SDC sets are timed wrongly until then.
read_spef $::env(PATHS_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Unannotated nets
# A driver without loads, such as a full adder's unused CON output, has no parasitics. Any other
# unannotated driver means that the SPEF belongs to another layout.
set unannotated_file $reports/paths_unannotated_$corner.txt
report_parasitic_annotation -report_unannotated > $unannotated_file
set unannotated [open $unannotated_file]
set loaded_drivers {}
foreach line [split [read $unannotated] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded_drivers $name
    }
}
close $unannotated
file delete $unannotated_file
if {[llength $loaded_drivers]} {
    error "[llength $loaded_drivers] drivers with loads have no parasitics in $::env(PATHS_SPEF),\
        such as [lrange $loaded_drivers 0 4]"
}

# Path groups
# The three named groups are disjoint by their start and end points. A path from an input port
# is a port path wherever it ends, and one from an SRAM's clock pin a macro read wherever it
# ends. Register to register paths are what remains, in the timer's own groups by clock.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set macros [get_cells $macros]
set macro_clocks [get_pins -of_objects $macros -filter "is_clock"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && !is_clock"]
set macro_clock_names [dict create]
foreach pin $macro_clocks { dict set macro_clock_names [get_full_name $pin] 1 }
set register_clocks {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $macro_clock_names [get_full_name $pin]]} { lappend register_clocks $pin }
}

group_path -name macro_read -from $macro_clocks
group_path -name macro_write -from $register_clocks -to $macro_inputs
group_path -name port -from [all_inputs -no_clocks]
group_path -name port -from $register_clocks -to [all_outputs]

set group_names [dict create register "register to register" macro_read "macro read" \
    macro_write "macro write" port port]
set register_groups {}
foreach group [sta::path_group_names] {
    if {![dict exists $group_names $group]} { lappend register_groups $group }
}

# Path measures
# The timer drops its path objects at the next search, so each path is read into a dict at
# once. Depth counts the cells between the launching and the capturing one. The largest cell
# delay includes the launching register's or macro's clock to output arc.
proc instance_of {pin} {
    if {[get_property $pin is_port]} { return "" }
    get_full_name [get_property $pin instance]
}

proc object_of {pin} {
    if {[get_property $pin is_port]} { return [list get_ports [get_full_name $pin]] }
    list get_pins [get_full_name $pin]
}

proc describe_path {path_end min_max} {
    set points [get_property $path_end points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    set start [instance_of $start_pin]
    set end [instance_of $end_pin]
    set group [$path_end path_group_name]
    if {![dict exists $::group_names $group]} { set group register }
    set path [dict create min_max $min_max slack [get_property $path_end slack] \
        group [dict get $::group_names $group] end [get_full_name $end_pin] \
        to [object_of $end_pin] cell_delay 0.0 cell "" wire_delay 0.0 wire ""]

    if {$start eq ""} {
        dict set path start [get_full_name $start_pin]
        dict set path from [object_of $start_pin]
    } else {
        dict set path start $start
        dict set path from [list get_cells $start]
        foreach clock_pin [get_pins -of_objects [get_cells $start] -filter "is_register_clock"] {
            dict set path cell_delay [expr {[get_property [lindex $points 0] arrival] \
                - [get_property $clock_pin arrival_${min_max}_rise]}]
            dict set path cell [get_property [get_cells $start] ref_name]
        }
    }

    set cells [dict create]
    set previous_instance $start
    set previous_arrival [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set instance [instance_of $pin]
        set delay [expr {[get_property $point arrival] - $previous_arrival}]
        if {$instance ne "" && $instance eq $previous_instance} {
            if {$delay > [dict get $path cell_delay]} {
                dict set path cell_delay $delay
                dict set path cell [get_property [get_cells $instance] ref_name]
            }
        } elseif {$delay > [dict get $path wire_delay]} {
            dict set path wire_delay $delay
            dict set path wire [get_full_name [get_property $pin net]]
        }
        if {$instance ne "" && $instance ne $start && $instance ne $end} {
            dict set cells $instance 1
        }
        set previous_instance $instance
        set previous_arrival [get_property $point arrival]
    }
    dict set path depth [dict size $cells]
    return $path
}

# Worst paths
# The worst hold paths are often scan hops, a flop's output straight into the next flop's SI,
# which the timer checks in this mode too. The hold paths into functional pins are listed apart.
proc worst_paths {min_max functional} {
    set paths {}
    set every_endpoint [sta::endpoint_count]
    foreach path_end [find_timing_paths -path_delay $min_max -group_path_count $every_endpoint \
            -endpoint_path_count 1 -sort_by_slack] {
        if {$functional && [get_property [get_property $path_end endpoint] name] eq "SI"} continue
        lappend paths [describe_path $path_end $min_max]
        if {[llength $paths] == 5} break
    }
    return $paths
}

# The register group stands for the timer's own groups, which are searched together.
proc group_worst_paths {min_max} {
    set paths [dict create]
    dict for {group name} $::group_names {
        set searched [expr {$group eq "register" ? $::register_groups : [list $group]}]
        foreach path_end [find_timing_paths -path_delay $min_max -path_group $searched \
                -group_path_count 1 -sort_by_slack] {
            dict set paths $group [describe_path $path_end $min_max]
            break
        }
    }
    return $paths
}

set setup_by_group [group_worst_paths max]
set hold_by_group [group_worst_paths min]
set listings [dict create]
dict set listings "Five worst setup paths" [worst_paths max 0]
dict set listings "Five worst hold paths" [worst_paths min 0]
dict set listings "Five worst hold paths into functional pins" [worst_paths min 1]
dict set listings "Worst setup path of each group" [dict values $setup_by_group]

# Report
set report_file $reports/paths_$corner.rpt
set report [open $report_file w]
puts $report "Worst paths of $::env(DESIGN_NAME) at $corner, functional mode"
puts $report "Layout $results/6_final.odb"
puts $report "Parasitics $::env(PATHS_SPEF)"
puts $report "Constraints $::env(SDC_FILE)"
puts $report ""

puts $report [format "%-22s %12s %12s" "Path group" "Setup (ps)" "Hold (ps)"]
dict for {group name} $group_names {
    set row [list $name]
    foreach by_group [list $setup_by_group $hold_by_group] {
        if {[dict exists $by_group $group]} {
            lappend row [format %.2f [dict get $by_group $group slack]]
        } else {
            lappend row none
        }
    }
    puts $report [format "%-22s %12s %12s" {*}$row]
}
puts $report ""

dict for {title paths} $listings {
    puts $report "$title at $corner"
    set number 0
    foreach path $paths {
        dict with path {
            puts $report "[incr number]. slack [format %.2f $slack] ps, $group"
            puts $report "   start $start"
            puts $report "   end $end"
            puts $report "   logic depth $depth,\
                largest cell delay [format %.1f $cell_delay] ps ($cell),\
                largest wire delay [format %.1f $wire_delay] ps ($wire)"
        }
    }
    puts $report ""
}
close $report

# Full paths
dict for {title paths} $listings {
    foreach path $paths {
        report_checks -path_delay [dict get $path min_max] -from [{*}[dict get $path from]] \
            -to [{*}[dict get $path to]] -format full_clock_expanded \
            -fields {input_pin slew capacitance fanout} -digits 2 >> $report_file
    }
}
