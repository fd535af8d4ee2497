# A chip top that holds one prm, read from the abstract and one corner's timing model

source tests/top/common.tcl
set corner [require_env TOP_CORNER]
set platform [require_env PLATFORM_DIR]
set flat [read_result [require_file TOP_FLAT_RESULT]]
set block $::env(DESIGN_NAME)

# Top netlist
# Every port of the block goes to a top port of the same name.
set ports [netlist_ports [require_file TOP_NETLIST] $block]
set names [lmap port $ports { lindex $port 0 }]
set top_netlist [require_env TOP_WORK]/${block}_top_$corner.v
set file [open $top_netlist w]
puts $file "module ${block}_top ([join $names {, }]);"
foreach port $ports {
    lassign $port name direction msb lsb
    puts $file [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $file "  $block u_$block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $file "endmodule"
close $file

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [require_file TOP_LEF]
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
read_liberty [require_file TOP_LIBERTY]
read_verilog $top_netlist
link_design ${block}_top
set model [get_lib_cells */$block]
if {[llength $model] != 1} { error "[llength $model] timing models of $block are loaded" }
puts "model [get_full_name $model] at $corner"

# Clocks
# The top runs the block's clocks at the periods that its SDC gives them.
set core_period [dict get $flat periods clk]
set ring_period [dict get $flat periods ring_clk]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs held off in the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
# The model's arcs carry the block's derates already, so its cell takes none here.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 1.0 $model
set_timing_derate -late -cell_delay 1.0 $model

# Port budgets
# The block counts each budget from its reference register, and the top's clocks are ideal up
# to the block's pins, so every budget moves by that register's arrival in the flat session,
# the late one for an input's setup and an output's hold and the early one for the other two.
foreach bit [port_bits $ports] {
    lassign $bit name direction
    set budget [port_budget $name]
    if {![llength $budget]} continue
    lassign $budget clock input output
    set early [dict get $flat reference $clock early]
    set late [dict get $flat reference $clock late]
    set port [get_ports $name]
    if {$direction eq "input"} {
        set_input_delay -clock $clock -max [expr {$late + $input}] $port
        set_input_delay -clock $clock -min $early $port
    } else {
        set_output_delay -clock $clock -max [expr {$output - $early}] $port
        set_output_delay -clock $clock -min [expr {-$late}] $port
    }
}

# Resets
# Both resets keep the block's bounds to the synchronizers and have no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Timing
report_worst_slack -max
report_worst_slack -min
set result [dict create corner $corner model [get_full_name $model]]
dict set result ports [port_timing [port_bits $ports]]
foreach clock {clk ring_clk} {
    set pin [get_pins u_$block/$clock]
    dict set result clock_pins $clock [dict create early [rise_arrival $pin early] late [rise_arrival $pin late]]
}
write_result [require_env TOP_RESULT] $result
puts "top $corner: [dict size [dict get $result ports]] ports written to $::env(TOP_RESULT)"
