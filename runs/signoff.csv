name,figure,value
ha_bank,bench_beats_in_per_kcycle,1123
ha_bank,bench_beats_out_per_kcycle,1000
ha_bank,bench_buffered_read_cycles,7
ha_bank,bench_credit_return_cycles,2
ha_bank,bench_cycles,4562
ha_bank,bench_idle_end_ns,1355
ha_bank,bench_idle_start_ns,468
ha_bank,bench_ordered_per_kcycle,995
ha_bank,bench_workload_window_end_ns,3137
ha_bank,bench_workload_window_start_ns,915
ha_bank,cell_area_um2,4108.18
ha_bank,core_area_um2,10989.5
ha_bank,die_area_um2,11451.4
ha_bank,excepted_endpoints,0
ha_bank,exceptions,1
ha_bank,hold_slack_ns,0.00751
ha_bank,period_ns,1.111
ha_bank,power_mw,23.4893
ha_bank,setup_slack_ns,0.017003
ha_bank,synth_cells,27348
ha_bank,timed_endpoints,20390
ha_bank,wire_length_um,205777
porlock_ha,bench_beats_in_per_kcycle,1123
porlock_ha,bench_beats_out_per_kcycle,1000
porlock_ha,bench_buffered_read_cycles,7
porlock_ha,bench_credit_return_cycles,2
porlock_ha,bench_cycles,4562
porlock_ha,bench_idle_end_ns,1355
porlock_ha,bench_idle_start_ns,468
porlock_ha,bench_ordered_per_kcycle,995
porlock_ha,bench_workload_window_end_ns,3137
porlock_ha,bench_workload_window_start_ns,915
porlock_ha,cell_area_um2,5153.37
porlock_ha,core_area_um2,63611.1
porlock_ha,die_area_um2,63611.1
porlock_ha,excepted_endpoints,4
porlock_ha,exceptions,5
porlock_ha,hold_slack_ns,0.002643
porlock_ha,max_delays_ns,1.111
porlock_ha,period_ns,1.111
porlock_ha,power_mw,109.036
porlock_ha,setup_slack_ns,0.00456
porlock_ha,synth_cells,29166
porlock_ha,timed_endpoints,33235
porlock_ha,wire_length_um,454051
