name,figure,value
llc_bank,cell_area_um2,1734.16
llc_bank,core_area_um2,27304.3
llc_bank,die_area_um2,28066.5
llc_bank,excepted_endpoints,0
llc_bank,exceptions,2
llc_bank,hold_slack_ns,0.013246
llc_bank,period_ns,0.937
llc_bank,power_mw,78.9038
llc_bank,setup_slack_ns,0.011359
llc_bank,synth_cells,9315
llc_bank,timed_endpoints,10709
llc_bank,wire_length_um,253742
llc_slice,bench_cycles,1760
llc_slice,bench_express_latency_max,4
llc_slice,bench_express_latency_min,4
llc_slice,bench_read_hit_gbps,34.15
llc_slice,bench_read_hit_latency_max,12
llc_slice,bench_ring_wait_max,39
llc_slice,cell_area_um2,11250.2
llc_slice,core_area_um2,186341
llc_slice,die_area_um2,188293
llc_slice,excepted_endpoints,8
llc_slice,exceptions,5
llc_slice,hold_slack_ns,0.008389
llc_slice,max_delays_ns,0.937
llc_slice,period_ns,0.937
llc_slice,power_mw,400.595
llc_slice,setup_slack_ns,0.005121
llc_slice,synth_cells,47202
llc_slice,timed_endpoints,95248
llc_slice,wire_length_um,1.10025e+06
llc_slice_eco,bench_cycles,1765
llc_slice_eco,bench_express_latency_max,4
llc_slice_eco,bench_express_latency_min,4
llc_slice_eco,bench_read_hit_gbps,34.15
llc_slice_eco,bench_read_hit_latency_max,12
llc_slice_eco,bench_ring_wait_max,39
llc_slice_eco,cell_area_um2,9960.55
llc_slice_eco,core_area_um2,186341
llc_slice_eco,die_area_um2,188293
llc_slice_eco,excepted_endpoints,8
llc_slice_eco,exceptions,5
llc_slice_eco,hold_slack_ns,0.01119
llc_slice_eco,max_delays_ns,0.937
llc_slice_eco,period_ns,0.937
llc_slice_eco,power_mw,398.968
llc_slice_eco,setup_slack_ns,0.009054
llc_slice_eco,synth_cells,41430
llc_slice_eco,timed_endpoints,89091
llc_slice_eco,wire_length_um,960938
