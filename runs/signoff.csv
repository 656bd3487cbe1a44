name,figure,value
ha_bank,bench_beats_in_per_kcycle,1129
ha_bank,bench_beats_out_per_kcycle,1005
ha_bank,bench_buffered_read_cycles,7
ha_bank,bench_credit_return_cycles,2
ha_bank,bench_cycles,3102
ha_bank,bench_idle_end_ns,1355
ha_bank,bench_idle_start_ns,468
ha_bank,bench_ordered_per_kcycle,1000
ha_bank,bench_workload_window_end_ns,3137
ha_bank,bench_workload_window_start_ns,915
ha_bank,cell_area_um2,4095.99
ha_bank,core_area_um2,10989.5
ha_bank,die_area_um2,11451.4
ha_bank,excepted_endpoints,0
ha_bank,exceptions,2
ha_bank,hold_slack_ns,0.008226
ha_bank,period_ns,1.111
ha_bank,power_mw,24.2457
ha_bank,setup_slack_ns,0.022575
ha_bank,synth_cells,27344
ha_bank,timed_endpoints,16470
ha_bank,wire_length_um,199982
