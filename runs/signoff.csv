name,figure,value
rld_slice,bench_release_latency_cycles,6
rld_slice,bench_rx_gbps,14.747
rld_slice,cell_area_um2,365348
rld_slice,core_area_um2,1.35626e+06
rld_slice,die_area_um2,1.3762e+06
rld_slice,excepted_endpoints,0
rld_slice,exceptions,5
rld_slice,hold_slack_ns,0.025228
rld_slice,period_ns,8.68
rld_slice,power_mw,15.4564
rld_slice,setup_slack_ns,0.139596
rld_slice,synth_cells,11899
rld_slice,timed_endpoints,15986
rld_slice,wire_length_um,1.08272e+06
