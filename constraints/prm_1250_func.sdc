# Berneray-PRM functional mode of the 1,250 MHz grade, times in ps and loads in fF

# Clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
# Bounds of one core period below follow the clock as defined here.
set core_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs held off
# Scan shift is a mode of its own, so the scan enable stays low in functional timing.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are bypassed only in test mode.
set_case_analysis 0 [get_ports test_mode]
# The chains' inputs are tied off in the system, and no flop reads them while scan_en is low.
set_case_analysis 0 [get_ports scan_in[*]]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl

# Pixels in
set core_edge [at_mean_arrival clk]
set pixel_inputs [get_ports {pix_valid pix_dose[*] pix_row_last pix_stripe_last}]
set_input_delay {*}$core_edge -max 410 $pixel_inputs
set_input_delay {*}$core_edge -min 0 $pixel_inputs
set_output_delay {*}$core_edge -max 365 [get_ports pix_ready]
set_output_delay {*}$core_edge -min 0 [get_ports pix_ready]

# Doses out
set_input_delay {*}$core_edge -max 410 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]
set dose_outputs [get_ports {out_valid out_dose[*] out_row_last out_stripe_last}]
set_output_delay {*}$core_edge -max 365 $dose_outputs
set_output_delay {*}$core_edge -min 0 $dose_outputs

# Metrology trace
set trace_inputs [get_ports {trace_valid trace_x[*] trace_y[*]}]
set_input_delay {*}$core_edge -max 500 $trace_inputs
set_input_delay {*}$core_edge -min 0 $trace_inputs
set_output_delay {*}$core_edge -max 365 [get_ports trace_ready]
set_output_delay {*}$core_edge -min 0 [get_ports trace_ready]

# Register ring
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_node_id[*] ring_in_valid ring_in_write ring_in_ack ring_in_addr[*] ring_in_data[*]}]
set_input_delay {*}$ring_edge -max 5000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_write ring_out_ack ring_out_addr[*] ring_out_data[*]}]
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Resets
# Both resets are asserted asynchronously and released through two-flop synchronizers,
# so they get a bound to the synchronizers' clear pins in place of a port budget.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# The ring reset alike, bounded by one ring period.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Scan ports
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_edge -max 365 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_output_delay {*}$ring_edge -max 5000 [get_ports scan_out[15]]
set_output_delay {*}$ring_edge -min 0 [get_ports scan_out[15]]
# In functional mode each chain's last flop only shows its own functional state on
# scan_out, which nothing outside samples, so these outputs are not timed here.
set_false_path -to [get_ports scan_out[*]]

# Core and ring crossings
# The ring FIFO's Gray pointers, its words and the status mirror cross between the two
# asynchronous clocks. Each path is bounded by one core period, so a pointer never shows
# two steps at once to its reader, and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from the ring to the core.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
