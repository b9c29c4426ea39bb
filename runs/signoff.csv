name,figure,value
fsync,bench_aggregate_gbaud,32
fsync,bench_cycles,6434
fsync,bench_virus_toggle_pct,99.59
fsync,bench_window_end_ns,6434
fsync,bench_window_start_ns,5410
fsync,cell_area_um2,3959.16
fsync,core_area_um2,100204
fsync,die_area_um2,101687
fsync,excepted_endpoints,8
fsync,exceptions,8
fsync,hold_slack_ns,0.014073
fsync,max_delays_ns,3
fsync,period_ns,1
fsync,power_mw,187.177
fsync,setup_slack_ns,0.051375
fsync,synth_cells,17666
fsync,timed_endpoints,22912
fsync,wire_length_um,402315
fsync_subcarrier,bench_aggregate_gbaud,32
fsync_subcarrier,bench_cycles,6434
fsync_subcarrier,bench_virus_toggle_pct,99.59
fsync_subcarrier,bench_window_end_ns,6434
fsync_subcarrier,bench_window_start_ns,5410
fsync_subcarrier,cell_area_um2,7244.07
fsync_subcarrier,core_area_um2,19168.4
fsync_subcarrier,die_area_um2,20463.8
fsync_subcarrier,excepted_endpoints,0
fsync_subcarrier,exceptions,4
fsync_subcarrier,hold_slack_ns,0.015597
fsync_subcarrier,period_ns,1
fsync_subcarrier,power_mw,43.011
fsync_subcarrier,setup_slack_ns,0.011818
fsync_subcarrier,synth_cells,50621
fsync_subcarrier,timed_endpoints,25870
fsync_subcarrier,wire_length_um,315959
