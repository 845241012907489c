name,figure,value
bpe,bench_app_close_to_llr,11
bpe,bench_bist_cycles,2464
bpe,bench_burst_cycles,2624
bpe,bench_burst_cycles_slow_decoder,2642
bpe,bench_lanes,2
bpe,burst_cycles_four_lanes,1312
bpe,cell_area_um2,842009
bpe,core_area_um2,2.79628e+06
bpe,die_area_um2,2.87103e+06
bpe,excepted_endpoints,2378
bpe,exceptions,16
bpe,hold_slack_ns,0.053204
bpe,max_delays_ns,47.5
bpe,period_ns,7.5
bpe,power_mw,68.0996
bpe,setup_slack_ns,0.42516
bpe,synth_cells,49336
bpe,timed_endpoints,47188
bpe,wire_length_um,2.61114e+06
