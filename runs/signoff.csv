name,figure,value
elbert_tss,bench_cycles,306129
elbert_tss,bench_input_rate_pct,100
elbert_tss,cell_area_um2,1.44366e+06
elbert_tss,core_area_um2,7.57262e+06
elbert_tss,core_utilization,0.530182
elbert_tss,die_area_um2,1.20937e+07
elbert_tss,excepted_endpoints,1938
elbert_tss,exceptions,27
elbert_tss,hold_slack_ns,0.085608
elbert_tss,max_delays_ns,171.555
elbert_tss,multicycles,3
elbert_tss,period_ns,9.259
elbert_tss,power_mw,14.407
elbert_tss,setup_slack_ns,0
elbert_tss,synth_cells,47039
elbert_tss,timed_endpoints,89073
elbert_tss,wire_length_um,5.19792e+06
