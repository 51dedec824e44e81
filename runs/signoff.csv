name,figure,value
utr,bench_burst_cycles_per_1000_outputs,1000
utr,bench_full_burst_cycles_per_1000_outputs,12976
utr,bench_full_burst_switch_cycles,10
utr,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr,bench_grant_switch_cycles,10
utr,bench_traffic_beats,2912
utr,bench_traffic_grants,72
utr,cell_area_um2,682361
utr,core_area_um2,2.79021e+06
utr,die_area_um2,2.86529e+06
utr,excepted_endpoints,12140
utr,exceptions,23
utr,hold_slack_ns,0.078768
utr,max_delays_ns,10.5
utr,period_ns,7.512
utr,power_mw,10.5729
utr,setup_slack_ns,0.4795
utr,synth_cells,29069
utr,timed_endpoints,35987
utr,wire_length_um,2.519e+06
utr_b,bench_burst_cycles_per_1000_outputs,1000
utr_b,bench_full_burst_cycles_per_1000_outputs,12975
utr_b,bench_full_burst_switch_cycles,10
utr_b,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr_b,bench_grant_switch_cycles,10
utr_b,bench_traffic_beats,2912
utr_b,bench_traffic_grants,72
utr_b,cell_area_um2,690548
utr_b,core_area_um2,2.79021e+06
utr_b,die_area_um2,2.86529e+06
utr_b,excepted_endpoints,12118
utr_b,exceptions,23
utr_b,hold_slack_ns,0.05115
utr_b,max_delays_ns,10.5
utr_b,period_ns,7.512
utr_b,power_mw,9.38672
utr_b,setup_slack_ns,0.395252
utr_b,synth_cells,29231
utr_b,timed_endpoints,35991
utr_b,wire_length_um,2.50947e+06
utr_eco,bench_burst_cycles_per_1000_outputs,1000
utr_eco,bench_full_burst_cycles_per_1000_outputs,12976
utr_eco,bench_full_burst_switch_cycles,10
utr_eco,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr_eco,bench_grant_switch_cycles,10
utr_eco,bench_traffic_beats,2912
utr_eco,bench_traffic_grants,72
utr_eco,cell_area_um2,685313
utr_eco,core_area_um2,2.79021e+06
utr_eco,die_area_um2,2.86529e+06
utr_eco,excepted_endpoints,12140
utr_eco,exceptions,23
utr_eco,hold_slack_ns,0.070642
utr_eco,max_delays_ns,10.5
utr_eco,period_ns,7.512
utr_eco,power_mw,10.5963
utr_eco,setup_slack_ns,0.482789
utr_eco,synth_cells,29069
utr_eco,timed_endpoints,35987
utr_eco,wire_length_um,2.51372e+06
utr_meco,bench_burst_cycles_per_1000_outputs,1000
utr_meco,bench_full_burst_cycles_per_1000_outputs,12976
utr_meco,bench_full_burst_switch_cycles,10
utr_meco,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr_meco,bench_grant_switch_cycles,10
utr_meco,bench_traffic_beats,2912
utr_meco,bench_traffic_grants,72
utr_meco,cell_area_um2,685313
utr_meco,core_area_um2,2.79021e+06
utr_meco,die_area_um2,2.86529e+06
utr_meco,excepted_endpoints,12140
utr_meco,exceptions,23
utr_meco,hold_slack_ns,0.070642
utr_meco,max_delays_ns,10.5
utr_meco,period_ns,7.512
utr_meco,power_mw,10.5972
utr_meco,setup_slack_ns,0.478722
utr_meco,synth_cells,29047
utr_meco,timed_endpoints,35987
utr_meco,wire_length_um,2.51777e+06
utr_node,bench_burst_cycles_per_1000_outputs,1000
utr_node,bench_full_burst_cycles_per_1000_outputs,12976
utr_node,bench_full_burst_switch_cycles,10
utr_node,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr_node,bench_grant_switch_cycles,10
utr_node,bench_traffic_beats,2912
utr_node,bench_traffic_grants,72
utr_node,cell_area_um2,684181
utr_node,core_area_um2,2.21555e+06
utr_node,die_area_um2,2.28251e+06
utr_node,excepted_endpoints,12140
utr_node,exceptions,23
utr_node,hold_slack_ns,0.08056
utr_node,max_delays_ns,10.5
utr_node,period_ns,7.512
utr_node,power_mw,10.6108
utr_node,setup_slack_ns,0.449683
utr_node,synth_cells,29047
utr_node,timed_endpoints,36027
utr_node,wire_length_um,2.32718e+06
