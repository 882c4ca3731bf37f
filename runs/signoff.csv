name,figure,value
rld_slice,bench_release_latency_cycles,7
rld_slice,bench_rx_gbps,14.747
rld_slice,cell_area_um2,372326
rld_slice,core_area_um2,1.35626e+06
rld_slice,die_area_um2,1.3762e+06
rld_slice,excepted_endpoints,0
rld_slice,exceptions,5
rld_slice,hold_slack_ns,0.036956
rld_slice,period_ns,8.68
rld_slice,power_mw,15.6316
rld_slice,setup_slack_ns,0.219533
rld_slice,synth_cells,12016
rld_slice,timed_endpoints,16036
rld_slice,wire_length_um,1.18264e+06
rld_slice_eco,bench_release_latency_cycles,7
rld_slice_eco,bench_rx_gbps,14.747
rld_slice_eco,cell_area_um2,369091
rld_slice_eco,core_area_um2,1.35626e+06
rld_slice_eco,die_area_um2,1.3762e+06
rld_slice_eco,excepted_endpoints,0
rld_slice_eco,exceptions,5
rld_slice_eco,hold_slack_ns,0.048165
rld_slice_eco,period_ns,8.68
rld_slice_eco,power_mw,15.5863
rld_slice_eco,setup_slack_ns,0.12297
rld_slice_eco,synth_cells,12013
rld_slice_eco,timed_endpoints,16011
rld_slice_eco,wire_length_um,1.11446e+06
rld_top,bench_release_latency_cycles,7
rld_top,bench_rx_gbps,14.747
rld_top,cell_area_um2,838452
rld_top,core_area_um2,7.31571e+06
rld_top,die_area_um2,7.43589e+06
rld_top,excepted_endpoints,374
rld_top,exceptions,12
rld_top,hold_slack_ns,0.026826
rld_top,max_delays_ns,8.68
rld_top,period_ns,8.68
rld_top,power_mw,111.729
rld_top,setup_slack_ns,0.124971
rld_top,synth_cells,22034
rld_top,timed_endpoints,35573
rld_top,wire_length_um,4.47076e+06
rld_top_eco,bench_release_latency_cycles,7
rld_top_eco,bench_rx_gbps,14.747
rld_top_eco,cell_area_um2,804186
rld_top_eco,core_area_um2,7.31571e+06
rld_top_eco,die_area_um2,7.43589e+06
rld_top_eco,excepted_endpoints,376
rld_top_eco,exceptions,12
rld_top_eco,hold_slack_ns,0.013879
rld_top_eco,max_delays_ns,8.68
rld_top_eco,period_ns,8.68
rld_top_eco,power_mw,108.959
rld_top_eco,setup_slack_ns,0.437841
rld_top_eco,synth_cells,22481
rld_top_eco,timed_endpoints,35736
rld_top_eco,wire_length_um,4.07504e+06
