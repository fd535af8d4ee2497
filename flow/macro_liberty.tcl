# Timing-only copy of an SRAM macro's Liberty view: tclsh flow/macro_liberty.tcl IN.lib OUT.lib

lassign $argv source target
if {$source eq "" || $target eq ""} {
    puts stderr "usage: tclsh flow/macro_liberty.tcl IN.lib OUT.lib"
    exit 1
}

set file [open $source]
set text [read $file]
close $file

# Power groups
# The kit's views carry power tables of their own, while the specification fixes each
# macro's power for IR analysis, so the copy keeps the timing and drops all power data.
set kept ""
set start 0
set groups 0
while {[regexp -indices -start $start {[ \t]*\m(internal_power|leakage_power)\s*\([^)]*\)\s*\{} $text group]} {
    lassign $group first open
    append kept [string range $text $start [expr {$first - 1}]]
    set depth 1
    set index [expr {$open + 1}]
    while {$depth > 0 && $index < [string length $text]} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { incr depth -1 }
        }
        incr index
    }
    if {$depth > 0} {
        puts stderr "$source: a power group at character $first is not closed"
        exit 1
    }
    if {[string index $text $index] eq "\n"} { incr index }
    set start $index
    incr groups
}
append kept [string range $text $start end]

# Leakage attributes
set leakages [regsub -all -line {^\s*cell_leakage_power\s*:[^;]*;[ \t]*\n} $kept "" kept]

if {$groups == 0} {
    puts stderr "$source: no power group found, so the view is not the one this script expects"
    exit 1
}
if {[regexp {\m(internal_power|leakage_power)\s*\(|\mcell_leakage_power\s*:} $kept]} {
    puts stderr "$source: power data is left after the edit"
    exit 1
}

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $kept
close $file
puts "$target: $groups power groups and $leakages leakage values removed"
