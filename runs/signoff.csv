name,figure,value
wbl_lane,bench_cycles,21378
wbl_lane,bench_rx_latency_cycles,14.72
wbl_lane,bench_rx_words_per_cycle,3.7637
wbl_lane,bench_tx_words_per_cycle,3.763
wbl_lane,cell_area_um2,3952.45
wbl_lane,core_area_um2,5937.44
wbl_lane,die_area_um2,6295.29
wbl_lane,excepted_endpoints,16114
wbl_lane,exceptions,13
wbl_lane,hold_slack_ns,-0.046356
wbl_lane,max_delays_ns,6.14078
wbl_lane,period_ns,0.941176
wbl_lane,power_mw,7.38369
wbl_lane,setup_slack_ns,0.017618
wbl_lane,synth_cells,23137
wbl_lane,timed_endpoints,20733
wbl_lane,wire_length_um,190379
