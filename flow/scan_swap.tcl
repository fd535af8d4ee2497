# Scan flops in place of the plain ones

source flow/common.tcl
load_stage 2_3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded [split $::env(SCAN_EXCLUDE)]

# Each DFFHQN gets the SDFH of its own size and Vt, with SE on scan_en and SI left open
# until the chains are stitched by location after global placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
        incr kept
        continue
    }
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] ${name}_swap]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
global_connect
puts "scan flops swapped $swapped, plain flops kept $kept"

save_stage 2_4_scan
