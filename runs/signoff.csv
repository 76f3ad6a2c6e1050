name,figure,value
uft_group,bench_cycles,18651
uft_group,bench_lookup_mlps,1100.1
uft_group,cell_area_um2,3772.43
uft_group,core_area_um2,31282.8
uft_group,die_area_um2,31282.8
uft_group,excepted_endpoints,0
uft_group,exceptions,4
uft_group,hold_slack_ns,0.00854
uft_group,period_ns,0.909
uft_group,power_mw,59.9199
uft_group,setup_slack_ns,0.057403
uft_group,synth_cells,19534
uft_group,timed_endpoints,22436
uft_group,wire_length_um,448701
uft_group-eco,bench_cycles,18651
uft_group-eco,bench_lookup_mlps,1100.1
uft_group-eco,cell_area_um2,3783.63
uft_group-eco,core_area_um2,31282.8
uft_group-eco,die_area_um2,31282.8
uft_group-eco,eco_cells_added_or_moved,158
uft_group-eco,eco_cells_changed,280
uft_group-eco,excepted_endpoints,0
uft_group-eco,exceptions,4
uft_group-eco,hold_slack_ns,0.00821
uft_group-eco,period_ns,0.909
uft_group-eco,power_mw,59.9243
uft_group-eco,setup_slack_ns,0.058346
uft_group-eco,synth_cells,19646
uft_group-eco,timed_endpoints,22436
uft_group-eco,wire_length_um,450173
uft_top,bench_cycles,18651
uft_top,bench_lookup_mlps,1100.1
uft_top,cell_area_um2,3371.68
uft_top,core_area_um2,177166
uft_top,die_area_um2,177166
uft_top,excepted_endpoints,4304
uft_top,exceptions,14
uft_top,hold_slack_ns,0.011679
uft_top,max_delays_ns,0.9
uft_top,multicycles,3
uft_top,period_ns,0.909
uft_top,power_mw,270.343
uft_top,setup_slack_ns,0.059014
uft_top,synth_cells,12335
uft_top,timed_endpoints,20124
uft_top,wire_length_um,793563
uft_top-eco,bench_cycles,18651
uft_top-eco,bench_lookup_mlps,1100.1
uft_top-eco,cell_area_um2,3371.68
uft_top-eco,core_area_um2,177166
uft_top-eco,die_area_um2,177166
uft_top-eco,excepted_endpoints,4304
uft_top-eco,exceptions,14
uft_top-eco,hold_slack_ns,0.011679
uft_top-eco,max_delays_ns,0.9
uft_top-eco,multicycles,3
uft_top-eco,period_ns,0.909
uft_top-eco,power_mw,270.361
uft_top-eco,setup_slack_ns,0.059014
uft_top-eco,synth_cells,12335
uft_top-eco,timed_endpoints,20124
uft_top-eco,wire_length_um,793563
