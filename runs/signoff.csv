name,figure,value
elbert_tss,bench_cycles,306089
elbert_tss,bench_input_rate_pct,100
elbert_tss,cell_area_um2,1.34527e+06
elbert_tss,core_area_um2,7.24342e+06
elbert_tss,die_area_um2,1.16767e+07
elbert_tss,excepted_endpoints,1932
elbert_tss,exceptions,27
elbert_tss,hold_slack_ns,0.100419
elbert_tss,max_delays_ns,171.555
elbert_tss,multicycles,3
elbert_tss,period_ns,9.259
elbert_tss,power_mw,13.1528
elbert_tss,setup_slack_ns,0
elbert_tss,synth_cells,41968
elbert_tss,timed_endpoints,84228
elbert_tss,wire_length_um,4.68205e+06
