name,figure,value
uft_group,bench_cycles,18651
uft_group,bench_lookup_mlps,1100.1
uft_group,cell_area_um2,4003.3
uft_group,core_area_um2,31282.8
uft_group,die_area_um2,31282.8
uft_group,excepted_endpoints,0
uft_group,exceptions,4
uft_group,hold_slack_ns,0.013068
uft_group,period_ns,0.909
uft_group,power_mw,60.2769
uft_group,setup_slack_ns,0.015002
uft_group,synth_cells,18127
uft_group,timed_endpoints,22436
uft_group,wire_length_um,453024
