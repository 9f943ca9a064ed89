name,figure,value
cpe_bank,bench_latency_qh_cycles,14
cpe_bank,bench_latency_west_cycles,13
cpe_bank,bench_rate_permille,1000
cpe_bank,bench_skew_in_order_rate_permille,1000
cpe_bank,bench_skew_rate_permille,1000
cpe_bank,cell_area_um2,3388.13
cpe_bank,core_area_um2,7625.98
cpe_bank,die_area_um2,8008.91
cpe_bank,excepted_endpoints,0
cpe_bank,exceptions,4
cpe_bank,hold_slack_ns,0.007072
cpe_bank,period_ns,1.119
cpe_bank,power_mw,23.9664
cpe_bank,setup_slack_ns,-0.001362
cpe_bank,synth_cells,23251
cpe_bank,timed_endpoints,13692
cpe_bank,wire_length_um,184528
