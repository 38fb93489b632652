name,figure,value
cal_bank,bench_busy_end_ns,13814.1
cal_bank,bench_busy_start_ns,6357.47
cal_bank,bench_capture_start_ns,6357.47
cal_bank,bench_correlation_start_ns,8440.28
cal_bank,bench_idle_end_ns,3785.81
cal_bank,bench_idle_start_ns,734.813
cal_bank,bench_iteration_cycles,3666
cal_bank,bench_lanes_per_bank,2
cal_bank,bench_update_end_ns,8830.81
cal_bank,bench_update_start_ns,8787.42
cal_bank,cell_area_um2,6452.58
cal_bank,core_area_um2,14312
cal_bank,die_area_um2,14834.4
cal_bank,excepted_endpoints,0
cal_bank,exceptions,4
cal_bank,hold_slack_ns,0.008593
cal_bank,period_ns,0.678
cal_bank,power_mw,14.263
cal_bank,setup_slack_ns,0.010445
cal_bank,synth_cells,40003
cal_bank,timed_endpoints,27184
cal_bank,wire_length_um,233988
imd3cal,bench_busy_end_ns,13814.1
imd3cal,bench_busy_start_ns,6357.47
imd3cal,bench_capture_start_ns,6357.47
imd3cal,bench_correlation_start_ns,8440.28
imd3cal,bench_idle_end_ns,3785.81
imd3cal,bench_idle_start_ns,734.813
imd3cal,bench_iteration_cycles,3666
imd3cal,bench_lanes_per_bank,2
imd3cal,bench_update_end_ns,8830.81
imd3cal,bench_update_start_ns,8787.42
imd3cal,cell_area_um2,7534.73
imd3cal,core_area_um2,113077
imd3cal,die_area_um2,113077
imd3cal,excepted_endpoints,376
imd3cal,exceptions,22
imd3cal,hold_slack_ns,0.003467
imd3cal,iteration_cycles_beyond_correlation,3154
imd3cal,max_delays_ns,5.678
imd3cal,period_ns,0.678
imd3cal,power_mw,98.955
imd3cal,setup_slack_ns,0.009006
imd3cal,synth_cells,40768
imd3cal,timed_endpoints,33070
imd3cal,wire_length_um,624876
imd3cal_eco,bench_busy_end_ns,13814.1
imd3cal_eco,bench_busy_start_ns,6357.47
imd3cal_eco,bench_capture_start_ns,6357.47
imd3cal_eco,bench_correlation_start_ns,8440.28
imd3cal_eco,bench_idle_end_ns,3785.81
imd3cal_eco,bench_idle_start_ns,734.813
imd3cal_eco,bench_iteration_cycles,3666
imd3cal_eco,bench_lanes_per_bank,2
imd3cal_eco,bench_update_end_ns,8830.81
imd3cal_eco,bench_update_start_ns,8787.42
imd3cal_eco,cell_area_um2,7545.32
imd3cal_eco,core_area_um2,113077
imd3cal_eco,die_area_um2,113077
imd3cal_eco,excepted_endpoints,376
imd3cal_eco,exceptions,22
imd3cal_eco,hold_slack_ns,0.001591
imd3cal_eco,iteration_cycles_beyond_correlation,3154
imd3cal_eco,max_delays_ns,5.678
imd3cal_eco,period_ns,0.678
imd3cal_eco,power_mw,98.765
imd3cal_eco,setup_slack_ns,0.010064
imd3cal_eco,synth_cells,41008
imd3cal_eco,timed_endpoints,33070
imd3cal_eco,wire_length_um,612623
