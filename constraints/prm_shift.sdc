# Berneray-PRM scan shift mode, times in ps and loads in fF

# Clocks
# The tester drives both clocks from one 100 MHz source in shift, so they are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift held on
# Shift timing covers the chains alone, with every clock gate opened by its test enable.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so both resets act directly.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while it shifts. With test mode on, a reset input reaches
# the port handshakes through gates alone, and no such path can fit 5 ns in and 5 ns out.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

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

# Core ports and core chains
# Chains 0 to 14 hold core flops and chain 15 the ring flops.
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {pix_valid pix_dose[*] pix_row_last pix_stripe_last out_ready trace_valid trace_x[*] trace_y[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_edge -max 5000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set core_outputs [get_ports {pix_ready out_valid out_dose[*] out_row_last out_stripe_last trace_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Ring ports and ring chains
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_node_id[*] ring_in_valid ring_in_write ring_in_ack ring_in_addr[*] ring_in_data[*] scan_in[15]}]
set_input_delay {*}$ring_edge -max 5000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_write ring_out_ack ring_out_addr[*] ring_out_data[*] scan_out[15]}]
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs
