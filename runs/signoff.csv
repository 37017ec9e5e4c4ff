name,figure,value
wbl_lane,bench_cycles,37544
wbl_lane,bench_rx_latency_cycles,16.66
wbl_lane,bench_rx_latency_worst_cycles,20.12
wbl_lane,bench_rx_words_per_cycle,3.7627
wbl_lane,bench_tx_words_per_cycle,3.7618
wbl_lane,cell_area_um2,4069.15
wbl_lane,core_area_um2,6067.61
wbl_lane,die_area_um2,6429.2
wbl_lane,excepted_endpoints,16152
wbl_lane,exceptions,14
wbl_lane,hold_slack_ns,0.004996
wbl_lane,max_delays_ns,6.14078
wbl_lane,period_ns,0.941176
wbl_lane,power_mw,7.93872
wbl_lane,setup_slack_ns,0.00796
wbl_lane,synth_cells,24286
wbl_lane,timed_endpoints,21015
wbl_lane,wire_length_um,204374
wbl_top,bench_cycles,37544
wbl_top,bench_rx_latency_cycles,16.66
wbl_top,bench_rx_latency_worst_cycles,20.12
wbl_top,bench_rx_words_per_cycle,3.7627
wbl_top,bench_tx_words_per_cycle,3.7618
wbl_top,cell_area_um2,6311.3
wbl_top,core_area_um2,82937.6
wbl_top,die_area_um2,84681.4
wbl_top,excepted_endpoints,56
wbl_top,exceptions,11
wbl_top,hold_slack_ns,0.000696
wbl_top,max_delays_ns,1.2
wbl_top,period_ns,0.941176
wbl_top,power_mw,172.833
wbl_top,setup_slack_ns,0.009625
wbl_top,synth_cells,35588
wbl_top,timed_endpoints,42423
wbl_top,wire_length_um,429539
