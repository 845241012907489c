name,figure,value
bpe,bench_app_close_to_llr,15
bpe,bench_bist_cycles,2496
bpe,bench_burst_cycles,2588
bpe,bench_burst_cycles_slow_decoder,2588
bpe,bench_lanes,2
bpe,burst_cycles_four_lanes,1294
bpe,cell_area_um2,860238
bpe,core_area_um2,2.79628e+06
bpe,die_area_um2,2.87103e+06
bpe,excepted_endpoints,2508
bpe,exceptions,16
bpe,hold_slack_ns,0.070564
bpe,max_delays_ns,47.5
bpe,period_ns,7.5
bpe,power_mw,66.1957
bpe,setup_slack_ns,0.360171
bpe,synth_cells,49726
bpe,timed_endpoints,47671
bpe,wire_length_um,2.68003e+06
