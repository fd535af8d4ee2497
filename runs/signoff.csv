name,figure,value
prm,bench_cycles,24910
prm,bench_idle_end_ns,16157.9
prm,bench_idle_start_ns,13657.3
prm,bench_load_end_ns,11798.4
prm,bench_load_start_ns,8992.28
prm,bench_status_refresh_ring_cycles,13
prm,bench_sustained_lane_pct,99.81
prm,bench_sustained_pixels_per_cycle,7.984
prm,cell_area_um2,8336.16
prm,core_area_um2,23481.6
prm,die_area_um2,24162.3
prm,excepted_endpoints,722
prm,exceptions,16
prm,hold_slack_ns,0.006237
prm,max_delays_ns,10.909
prm,period_ns,0.909
prm,power_mw,34.5644
prm,setup_slack_ns,0.039316
prm,synth_cells,45124
prm,timed_endpoints,47616
prm,wire_length_um,390661
prm_1250,bench_cycles,26492
prm_1250,bench_idle_end_ns,15430.8
prm_1250,bench_idle_start_ns,12930.8
prm_1250,bench_load_end_ns,11294.8
prm_1250,bench_load_start_ns,8825.2
prm_1250,bench_status_refresh_ring_cycles,13
prm_1250,bench_sustained_lane_pct,99.81
prm_1250,bench_sustained_pixels_per_cycle,7.984
prm_1250,cell_area_um2,8405.02
prm_1250,core_area_um2,23481.6
prm_1250,die_area_um2,24162.3
prm_1250,excepted_endpoints,722
prm_1250,exceptions,16
prm_1250,hold_slack_ns,0.00791
prm_1250,max_delays_ns,10.8
prm_1250,period_ns,0.8
prm_1250,power_mw,38.7025
prm_1250,setup_slack_ns,0.027968
prm_1250,synth_cells,44599
prm_1250,timed_endpoints,47616
prm_1250,wire_length_um,395917
prm_eco1,bench_cycles,24910
prm_eco1,bench_idle_end_ns,16157.9
prm_eco1,bench_idle_start_ns,13657.3
prm_eco1,bench_load_end_ns,11798.4
prm_eco1,bench_load_start_ns,8992.28
prm_eco1,bench_status_refresh_ring_cycles,13
prm_eco1,bench_sustained_lane_pct,99.81
prm_eco1,bench_sustained_pixels_per_cycle,7.984
prm_eco1,cell_area_um2,8372.36
prm_eco1,core_area_um2,23481.6
prm_eco1,die_area_um2,24162.3
prm_eco1,excepted_endpoints,722
prm_eco1,exceptions,16
prm_eco1,hold_slack_ns,0.001689
prm_eco1,max_delays_ns,10.909
prm_eco1,period_ns,0.909
prm_eco1,power_mw,34.466
prm_eco1,setup_slack_ns,0.042314
prm_eco1,synth_cells,45587
prm_eco1,timed_endpoints,47616
prm_eco1,wire_length_um,391589
prm_lp,bench_cycles,24910
prm_lp,bench_idle_end_ns,16157.9
prm_lp,bench_idle_start_ns,13657.3
prm_lp,bench_load_end_ns,11798.4
prm_lp,bench_load_start_ns,8992.28
prm_lp,bench_status_refresh_ring_cycles,13
prm_lp,bench_sustained_lane_pct,99.81
prm_lp,bench_sustained_pixels_per_cycle,7.984
prm_lp,cell_area_um2,8136.25
prm_lp,cell_power_mw,10.3402
prm_lp,core_area_um2,23481.6
prm_lp,die_area_um2,24162.3
prm_lp,excepted_endpoints,722
prm_lp,exceptions,16
prm_lp,hold_slack_ns,0.009106
prm_lp,max_delays_ns,10.909
prm_lp,period_ns,0.909
prm_lp,power_mw,32.6167
prm_lp,setup_slack_ns,0.023206
prm_lp,synth_cells,43470
prm_lp,timed_endpoints,47888
prm_lp,wire_length_um,391544
prm_portrait,bench_cycles,24910
prm_portrait,bench_idle_end_ns,16157.9
prm_portrait,bench_idle_start_ns,13657.3
prm_portrait,bench_load_end_ns,11798.4
prm_portrait,bench_load_start_ns,8992.28
prm_portrait,bench_status_refresh_ring_cycles,13
prm_portrait,bench_sustained_lane_pct,99.81
prm_portrait,bench_sustained_pixels_per_cycle,7.984
prm_portrait,cell_area_um2,8186.2
prm_portrait,cell_power_mw,10.1178
prm_portrait,core_area_um2,23198.6
prm_portrait,die_area_um2,23875.3
prm_portrait,excepted_endpoints,722
prm_portrait,exceptions,16
prm_portrait,hold_slack_ns,0.012886
prm_portrait,max_delays_ns,10.909
prm_portrait,period_ns,0.909
prm_portrait,power_mw,32.2848
prm_portrait,setup_slack_ns,0.021698
prm_portrait,synth_cells,43470
prm_portrait,timed_endpoints,47888
prm_portrait,wire_length_um,378732
