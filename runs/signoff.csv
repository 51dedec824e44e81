name,figure,value
utr,bench_burst_cycles_per_1000_outputs,1000
utr,bench_full_burst_cycles_per_1000_outputs,12976
utr,bench_full_burst_switch_cycles,10
utr,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr,bench_grant_switch_cycles,10
utr,cell_area_um2,661479
utr,core_area_um2,2.79021e+06
utr,die_area_um2,2.86529e+06
utr,excepted_endpoints,12190
utr,exceptions,18
utr,hold_slack_ns,0.085394
utr,max_delays_ns,7.5
utr,period_ns,7.512
utr,power_mw,10.6707
utr,setup_slack_ns,0.44192
utr,synth_cells,28841
utr,timed_endpoints,36005
utr,wire_length_um,2.39477e+06
utr_eco,bench_burst_cycles_per_1000_outputs,1000
utr_eco,bench_full_burst_cycles_per_1000_outputs,12976
utr_eco,bench_full_burst_switch_cycles,10
utr_eco,bench_full_burst_tail_cycles_per_1000_outputs,1000
utr_eco,bench_grant_switch_cycles,10
utr_eco,cell_area_um2,662084
utr_eco,core_area_um2,2.79021e+06
utr_eco,die_area_um2,2.86529e+06
utr_eco,excepted_endpoints,12190
utr_eco,exceptions,18
utr_eco,hold_slack_ns,0.058241
utr_eco,max_delays_ns,7.5
utr_eco,period_ns,7.512
utr_eco,power_mw,10.6782
utr_eco,setup_slack_ns,0.460979
utr_eco,synth_cells,28841
utr_eco,timed_endpoints,36005
utr_eco,wire_length_um,2.39252e+06
