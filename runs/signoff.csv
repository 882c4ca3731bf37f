name,figure,value
rld_slice,bench_release_latency_cycles,7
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
rld_top,bench_release_latency_cycles,7
rld_top,bench_rx_gbps,14.747
rld_top,cell_area_um2,804186
rld_top,core_area_um2,7.31571e+06
rld_top,die_area_um2,7.43589e+06
rld_top,excepted_endpoints,376
rld_top,exceptions,12
rld_top,hold_slack_ns,0.013851
rld_top,max_delays_ns,8.68
rld_top,period_ns,8.68
rld_top,power_mw,108.439
rld_top,setup_slack_ns,0.437841
rld_top,synth_cells,22481
rld_top,timed_endpoints,35736
rld_top,wire_length_um,4.07504e+06
