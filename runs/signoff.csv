name,figure,value
cpe,bench_latency_qh_cycles,14
cpe,bench_latency_west_cycles,13
cpe,bench_rate_permille,1000
cpe,bench_skew_in_order_rate_permille,1000
cpe,bench_skew_rate_permille,1000
cpe,cell_area_um2,5368.08
cpe,core_area_um2,88650.4
cpe,die_area_um2,92238.9
cpe,excepted_endpoints,312
cpe,exceptions,18
cpe,hold_slack_ns,0.008804
cpe,max_delays_ns,9.119
cpe,period_ns,1.119
cpe,power_mw,239.997
cpe,setup_slack_ns,0.009267
cpe,synth_cells,32140
cpe,timed_endpoints,22486
cpe,wire_length_um,326460
cpe_bank,bench_rate_permille,1000
cpe_bank,cell_area_um2,3432.5
cpe_bank,core_area_um2,7625.98
cpe_bank,die_area_um2,8008.91
cpe_bank,excepted_endpoints,0
cpe_bank,exceptions,4
cpe_bank,hold_slack_ns,0.008102
cpe_bank,period_ns,1.119
cpe_bank,power_mw,28.1723
cpe_bank,setup_slack_ns,0.000722
cpe_bank,synth_cells,23251
cpe_bank,timed_endpoints,13692
cpe_bank,wire_length_um,189465
cpe_eco,bench_latency_qh_cycles,14
cpe_eco,bench_latency_west_cycles,13
cpe_eco,bench_rate_permille,1000
cpe_eco,bench_skew_in_order_rate_permille,1000
cpe_eco,bench_skew_rate_permille,1000
cpe_eco,cell_area_um2,5369.26
cpe_eco,core_area_um2,88650.4
cpe_eco,die_area_um2,92238.9
cpe_eco,excepted_endpoints,369
cpe_eco,exceptions,19
cpe_eco,hold_slack_ns,0.008962
cpe_eco,max_delays_ns,19.119
cpe_eco,period_ns,1.119
cpe_eco,power_mw,239.998
cpe_eco,setup_slack_ns,0.009475
cpe_eco,synth_cells,31989
cpe_eco,timed_endpoints,22493
cpe_eco,wire_length_um,326626
