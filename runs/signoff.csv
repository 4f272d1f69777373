name,figure,value
llc_bank,bench_cycles,1765
llc_bank,bench_express_latency_max,4
llc_bank,bench_express_latency_min,4
llc_bank,bench_read_hit_gbps,34.15
llc_bank,bench_read_hit_latency_max,12
llc_bank,cell_area_um2,1901.26
llc_bank,core_area_um2,27304.3
llc_bank,die_area_um2,28066.5
llc_bank,excepted_endpoints,0
llc_bank,exceptions,2
llc_bank,hold_slack_ns,0.017916
llc_bank,period_ns,0.937
llc_bank,power_mw,74.5655
llc_bank,setup_slack_ns,0.00767
llc_bank,synth_cells,9315
llc_bank,timed_endpoints,10709
llc_bank,wire_length_um,255554
