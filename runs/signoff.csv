name,figure,value
utr,bench_burst_cycles_per_1000_outputs,1000
utr,bench_full_burst_cycles_per_1000_outputs,12976
utr,bench_full_burst_switch_cycles,10
utr,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr,bench_grant_switch_cycles,10
utr,bench_traffic_beats,2912
utr,bench_traffic_grants,72
utr,cell_area_um2,679466
utr,core_area_um2,2.79021e+06
utr,die_area_um2,2.86529e+06
utr,excepted_endpoints,12108
utr,exceptions,21
utr,hold_slack_ns,0.025592
utr,max_delays_ns,10.5
utr,period_ns,7.512
utr,power_mw,10.5413
utr,setup_slack_ns,0.517791
utr,synth_cells,29208
utr,timed_endpoints,35939
utr,wire_length_um,2.52627e+06
utr_b,bench_burst_cycles_per_1000_outputs,1000
utr_b,bench_full_burst_cycles_per_1000_outputs,12975
utr_b,bench_full_burst_switch_cycles,10
utr_b,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr_b,bench_grant_switch_cycles,10
utr_b,bench_traffic_beats,2912
utr_b,bench_traffic_grants,72
utr_b,cell_area_um2,691871
utr_b,core_area_um2,2.79021e+06
utr_b,die_area_um2,2.86529e+06
utr_b,excepted_endpoints,12084
utr_b,exceptions,21
utr_b,hold_slack_ns,0.049457
utr_b,max_delays_ns,10.5
utr_b,period_ns,7.512
utr_b,power_mw,9.69759
utr_b,setup_slack_ns,0.345275
utr_b,synth_cells,29107
utr_b,timed_endpoints,35951
utr_b,wire_length_um,2.51948e+06
utr_eco,bench_burst_cycles_per_1000_outputs,1000
utr_eco,bench_full_burst_cycles_per_1000_outputs,12976
utr_eco,bench_full_burst_switch_cycles,10
utr_eco,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr_eco,bench_grant_switch_cycles,10
utr_eco,bench_traffic_beats,2912
utr_eco,bench_traffic_grants,72
utr_eco,cell_area_um2,681596
utr_eco,core_area_um2,2.79021e+06
utr_eco,die_area_um2,2.86529e+06
utr_eco,excepted_endpoints,12108
utr_eco,exceptions,21
utr_eco,hold_slack_ns,0.003575
utr_eco,max_delays_ns,10.5
utr_eco,period_ns,7.512
utr_eco,power_mw,10.5631
utr_eco,setup_slack_ns,0.499428
utr_eco,synth_cells,29208
utr_eco,timed_endpoints,35939
utr_eco,wire_length_um,2.52716e+06
utr_meco,bench_burst_cycles_per_1000_outputs,1000
utr_meco,bench_full_burst_cycles_per_1000_outputs,12976
utr_meco,bench_full_burst_switch_cycles,10
utr_meco,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr_meco,bench_grant_switch_cycles,10
utr_meco,bench_traffic_beats,2912
utr_meco,bench_traffic_grants,72
utr_meco,cell_area_um2,681596
utr_meco,core_area_um2,2.79021e+06
utr_meco,die_area_um2,2.86529e+06
utr_meco,excepted_endpoints,12108
utr_meco,exceptions,21
utr_meco,hold_slack_ns,0.003575
utr_meco,max_delays_ns,10.5
utr_meco,period_ns,7.512
utr_meco,power_mw,10.5644
utr_meco,setup_slack_ns,0.499439
utr_meco,synth_cells,29081
utr_meco,timed_endpoints,35939
utr_meco,wire_length_um,2.52975e+06
utr_node,bench_burst_cycles_per_1000_outputs,1000
utr_node,bench_full_burst_cycles_per_1000_outputs,12976
utr_node,bench_full_burst_switch_cycles,10
utr_node,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr_node,bench_grant_switch_cycles,10
utr_node,bench_traffic_beats,2912
utr_node,bench_traffic_grants,72
utr_node,cell_area_um2,696737
utr_node,core_area_um2,2.21555e+06
utr_node,die_area_um2,2.28251e+06
utr_node,excepted_endpoints,12108
utr_node,exceptions,21
utr_node,hold_slack_ns,0.090802
utr_node,max_delays_ns,10.5
utr_node,period_ns,7.512
utr_node,power_mw,10.9115
utr_node,setup_slack_ns,0.581861
utr_node,synth_cells,29081
utr_node,timed_endpoints,35985
utr_node,wire_length_um,2.39533e+06
