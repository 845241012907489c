name,figure,value
bpe,bench_app_close_to_llr,15
bpe,bench_bist_cycles,2496
bpe,bench_burst_cycles,2588
bpe,bench_burst_cycles_slow_decoder,2588
bpe,bench_lanes,2
bpe,burst_cycles_four_lanes,1294
bpe,cell_area_um2,889501
bpe,core_area_um2,2.79628e+06
bpe,die_area_um2,2.87103e+06
bpe,excepted_endpoints,2504
bpe,exceptions,16
bpe,hold_slack_ns,0.051374
bpe,max_delays_ns,47.5
bpe,period_ns,7.5
bpe,power_mw,78.1165
bpe,setup_slack_ns,0.380115
bpe,synth_cells,92585
bpe,timed_endpoints,47476
bpe,wire_length_um,2.76873e+06
