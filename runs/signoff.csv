name,figure,value
bpe,bench_app_close_to_llr,15
bpe,bench_bist_cycles,2496
bpe,bench_burst_cycles,2588
bpe,bench_burst_cycles_slow_decoder,2588
bpe,bench_lanes,2
bpe,burst_cycles_four_lanes,1294
bpe,cell_area_um2,946901
bpe,core_area_um2,2.85839e+06
bpe,die_area_um2,2.93412e+06
bpe,excepted_endpoints,2514
bpe,exceptions,16
bpe,hold_slack_ns,0.023342
bpe,max_delays_ns,47.5
bpe,period_ns,7.5
bpe,power_mw,81.7372
bpe,setup_slack_ns,-0.817994
bpe,synth_cells,90609
bpe,timed_endpoints,47530
bpe,wire_length_um,2.90996e+06
