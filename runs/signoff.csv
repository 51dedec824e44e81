name,figure,value
utr,bench_burst_cycles_per_1000_outputs,1000
utr,bench_full_burst_cycles_per_1000_outputs,12974
utr,bench_full_burst_switch_cycles,10
utr,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr,bench_grant_switch_cycles,10
utr,bench_traffic_beats,2912
utr,bench_traffic_grants,72
utr,cell_area_um2,677818
utr,core_area_um2,2.79021e+06
utr,die_area_um2,2.86529e+06
utr,excepted_endpoints,12190
utr,exceptions,18
utr,hold_slack_ns,0.065518
utr,max_delays_ns,7.5
utr,period_ns,7.512
utr,power_mw,10.4142
utr,setup_slack_ns,0.443128
utr,synth_cells,28841
utr,timed_endpoints,36005
utr,wire_length_um,2.44072e+06
utr_b,bench_burst_cycles_per_1000_outputs,1000
utr_b,bench_full_burst_cycles_per_1000_outputs,12977
utr_b,bench_full_burst_switch_cycles,10
utr_b,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr_b,bench_grant_switch_cycles,10
utr_b,bench_traffic_beats,2912
utr_b,bench_traffic_grants,72
utr_b,cell_area_um2,686886
utr_b,core_area_um2,2.79021e+06
utr_b,die_area_um2,2.86529e+06
utr_b,excepted_endpoints,12168
utr_b,exceptions,18
utr_b,hold_slack_ns,0.049294
utr_b,max_delays_ns,7.5
utr_b,period_ns,7.512
utr_b,power_mw,9.40605
utr_b,setup_slack_ns,0.687209
utr_b,synth_cells,28995
utr_b,timed_endpoints,36017
utr_b,wire_length_um,2.484e+06
utr_eco,bench_burst_cycles_per_1000_outputs,1000
utr_eco,bench_full_burst_cycles_per_1000_outputs,12974
utr_eco,bench_full_burst_switch_cycles,10
utr_eco,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr_eco,bench_grant_switch_cycles,10
utr_eco,bench_traffic_beats,2912
utr_eco,bench_traffic_grants,72
utr_eco,cell_area_um2,680538
utr_eco,core_area_um2,2.79021e+06
utr_eco,die_area_um2,2.86529e+06
utr_eco,excepted_endpoints,12190
utr_eco,exceptions,18
utr_eco,hold_slack_ns,0.044315
utr_eco,max_delays_ns,7.5
utr_eco,period_ns,7.512
utr_eco,power_mw,10.4551
utr_eco,setup_slack_ns,0.461405
utr_eco,synth_cells,28841
utr_eco,timed_endpoints,36005
utr_eco,wire_length_um,2.44024e+06
utr_meco,bench_burst_cycles_per_1000_outputs,1000
utr_meco,bench_full_burst_cycles_per_1000_outputs,12974
utr_meco,bench_full_burst_switch_cycles,10
utr_meco,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr_meco,bench_grant_switch_cycles,10
utr_meco,bench_traffic_beats,2912
utr_meco,bench_traffic_grants,72
utr_meco,cell_area_um2,680538
utr_meco,core_area_um2,2.79021e+06
utr_meco,die_area_um2,2.86529e+06
utr_meco,excepted_endpoints,12190
utr_meco,exceptions,18
utr_meco,hold_slack_ns,0.044216
utr_meco,max_delays_ns,7.5
utr_meco,period_ns,7.512
utr_meco,power_mw,10.4561
utr_meco,setup_slack_ns,0.461393
utr_meco,synth_cells,28754
utr_meco,timed_endpoints,36005
utr_meco,wire_length_um,2.44195e+06
utr_node,bench_burst_cycles_per_1000_outputs,1000
utr_node,bench_full_burst_cycles_per_1000_outputs,12974
utr_node,bench_full_burst_switch_cycles,10
utr_node,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr_node,bench_grant_switch_cycles,10
utr_node,bench_traffic_beats,2912
utr_node,bench_traffic_grants,72
utr_node,cell_area_um2,687293
utr_node,core_area_um2,2.21555e+06
utr_node,die_area_um2,2.28251e+06
utr_node,excepted_endpoints,12190
utr_node,exceptions,18
utr_node,hold_slack_ns,0.073594
utr_node,max_delays_ns,7.5
utr_node,period_ns,7.512
utr_node,power_mw,10.5928
utr_node,setup_slack_ns,0.595135
utr_node,synth_cells,28754
utr_node,timed_endpoints,36039
utr_node,wire_length_um,2.29221e+06
