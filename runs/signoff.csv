name,figure,value
qps_slice,bench_slice_descriptors_per_kcycle,499
qps_slice,bench_slice_latency_cycles,10
qps_slice,cell_area_um2,4591.96
qps_slice,core_area_um2,12830.4
qps_slice,die_area_um2,13102.4
qps_slice,excepted_endpoints,0
qps_slice,exceptions,4
qps_slice,hold_slack_ns,0.002732
qps_slice,period_ns,1.111
qps_slice,power_mw,38.3505
qps_slice,setup_slack_ns,0.002633
qps_slice,synth_cells,24753
qps_slice,timed_endpoints,19376
qps_slice,wire_length_um,181008
qps_top,bench_descriptors_per_kcycle,1000
qps_top,bench_latency_cycles,19
qps_top,bench_reserve_descriptors_per_kcycle,752
qps_top,bench_storm_acceptance_permille,999
qps_top,cell_area_um2,3612.2
qps_top,core_area_um2,118144
qps_top,die_area_um2,119774
qps_top,excepted_endpoints,376
qps_top,exceptions,31
qps_top,hold_slack_ns,0.002814
qps_top,max_delays_ns,11.111
qps_top,period_ns,1.111
qps_top,power_mw,177.452
qps_top,setup_slack_ns,0.068226
qps_top,synth_cells,18818
qps_top,timed_endpoints,20980
qps_top,wire_length_um,345506
