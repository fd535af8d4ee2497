# Netlist of the placed design

source flow/common.tcl
read_db $results/3_3_place.odb

# Taps and other cells without logic stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $results/3_3_place.v
