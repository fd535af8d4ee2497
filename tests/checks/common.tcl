# Views, settings and netlist walks shared by the checks

package require json

# Flow settings
# Reads the export lines of make includes, given in the order in which make reads them, so
# that a grade's file sets over the common one. $(NAME) is expanded from earlier lines or the
# environment, and a setting given in the environment or an earlier file wins over a ?= default.
# An undefine line drops the setting.
proc read_settings {paths} {
    set settings [dict create]
    foreach path $paths {
        set settings [read_settings_file $path $settings]
    }
    return $settings
}

proc read_settings_file {path settings} {
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*undefine\s+([A-Za-z_][A-Za-z0-9_]*)\s*$} $line -> name]} {
            dict unset settings $name
            continue
        }
        if {![regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|=)\s*(.*?)\s*$} $line -> name operator value]} continue
        if {$operator eq "?=" && [dict exists $settings $name]} continue
        if {$operator eq "?=" && [info exists ::env($name)]} {
            set value $::env($name)
        }
        while {[regexp {\$\(([A-Za-z_][A-Za-z0-9_]*)\)} $value whole reference]} {
            if {[dict exists $settings $reference]} {
                set replacement [dict get $settings $reference]
            } elseif {[info exists ::env($reference)]} {
                set replacement $::env($reference)
            } else {
                error "$path: $name refers to $reference, which is not set"
            }
            set value [string map [list $whole $replacement] $value]
        }
        dict set settings $name $value
    }
    close $file
    return $settings
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    if {![file exists $::env($name)]} { error "$name names $::env($name), which does not exist" }
    return $::env($name)
}

# Layout views of the kit and of the macros that design.json lists
proc read_views {platform} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    set file [open design.json]
    set design [json::json2dict [read $file]]
    close $file
    foreach macro [dict get $design macros] {
        read_lef $platform/lef/$macro.lef
    }
}

# Results
# Every violation is one line. A check prints its figures when it passes, and the
# listing stops after a few lines per check so that a broken chain does not flood the log.
set violations [dict create]
set order {}

proc violation {check message} {
    if {$check ni $::order} { lappend ::order $check }
    dict lappend ::violations $check $message
}

proc passed {check message} {
    if {$check ni $::order} { lappend ::order $check }
    if {![dict exists $::violations $check]} { puts "ok   $check: $message" }
}

proc finish {} {
    set shown 25
    set total 0
    foreach check $::order {
        if {![dict exists $::violations $check]} continue
        set lines [dict get $::violations $check]
        incr total [llength $lines]
        foreach line [lrange $lines 0 [expr {$shown - 1}]] { puts "FAIL $check: $line" }
        if {[llength $lines] > $shown} { puts "FAIL $check: ... and [expr {[llength $lines] - $shown}] more" }
    }
    if {$total} {
        puts "$total violations"
        exit 1
    }
    puts "no violations"
    exit 0
}

# Netlist walks
# Kinds of cell, found once for each master
proc kind_of {master} {
    set name [$master getName]
    if {[info exists ::kinds($name)]} { return $::kinds($name) }
    set kind logic
    if {[$master isBlock]} {
        set kind block
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        set kind gate
    } else {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
                set kind [expr {[$master findMTerm SI] ne "NULL" ? "scan" : "flop"}]
            }
        }
    }
    set ::kinds($name) $kind
}

proc master_is_sequential {master} {
    expr {[kind_of $master] in {flop scan gate}}
}

proc is_clock_gate {master} {
    expr {[kind_of $master] eq "gate"}
}

proc is_flop {inst} {
    expr {[kind_of [$inst getMaster]] in {flop scan}}
}

proc is_scan_flop {inst} {
    expr {[kind_of [$inst getMaster]] eq "scan"}
}

proc signal_inputs {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend iterms $iterm }
    }
    return $iterms
}

proc signal_outputs {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend iterms $iterm }
    }
    return $iterms
}

# A buffer or an inverter: one signal input, one output, no clock
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [master_is_sequential $master]} { return 0 }
    expr {[llength [signal_inputs $inst]] == 1 && [llength [signal_outputs $inst]] == 1}
}

proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_port_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# The input port behind a net, through buffers and inverters, or "" if logic drives it
proc source_port {net} {
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        set port [input_port_of $net]
        if {$port ne ""} { return $port }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} { return "" }
        set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
    }
    return ""
}

# The clock port of a flop and whether a clock gate lies on the way
proc clock_of {inst} {
    set gated 0
    set iterm ""
    foreach candidate [$inst getITerms] {
        if {[[$candidate getMTerm] getSigType] eq "CLOCK"} { set iterm $candidate }
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        set port [input_port_of $net]
        if {$port ne ""} { return [list $port $gated] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {[is_clock_gate [$cell getMaster]]} {
            set gated 1
            set net [[$cell findITerm CLK] getNet]
        } elseif {[is_repeater $cell]} {
            set net [[lindex [signal_inputs $cell] 0] getNet]
        } else {
            break
        }
    }
    return [list "" $gated]
}

proc micron {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Spare cells
# A spare is used once a fix has rewired it, so that its output drives a load or one of its
# inputs has left the tie net of its group (spare_GROUP_low). The scan pins of a spare flop
# and the scan inputs that it feeds do not count, since a flop that only sits in a chain does
# nothing for the design. A tie cell is used while it holds an input of a used spare or of
# the design low.
proc is_spare {inst} {
    string match spare_* [$inst getName]
}

proc spare_tie_net {inst} {
    if {![regexp {^spare_([a-z]+[0-9]*)_} [$inst getName] -> group]} { return "" }
    return spare_${group}_low
}

proc is_scan_pin {iterm} {
    expr {[is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] in {SI SE}}
}

# Input pins on a net, but for scan inputs, and output ports
proc net_loads {net} {
    set loads {}
    if {$net eq "NULL"} { return $loads }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && !([is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI")} {
            lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list "" [$bterm getName]] }
    }
    return $loads
}

# Used spares and tie cells by name
proc used_spares {block} {
    set used [dict create]
    set ties {}
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        set inputs [signal_inputs $inst]
        if {[llength $inputs] == 0} {
            lappend ties $inst
            continue
        }
        set low [spare_tie_net $inst]
        set rewired 0
        foreach iterm $inputs {
            if {[is_scan_pin $iterm]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $low} { set rewired 1 }
        }
        foreach iterm [signal_outputs $inst] {
            if {[llength [net_loads [$iterm getNet]]]} { set rewired 1 }
        }
        if {$rewired} { dict set used [$inst getName] $inst }
    }
    foreach tie $ties {
        foreach iterm [signal_outputs $tie] {
            foreach load [net_loads [$iterm getNet]] {
                set cell [lindex $load 0]
                if {$cell eq "" || ![is_spare $cell] || [dict exists $used [$cell getName]]} {
                    dict set used [$tie getName] $tie
                }
            }
        }
    }
    return $used
}

proc spare_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[is_spare $inst]} { incr count }
    }
    return $count
}
