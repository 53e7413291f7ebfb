name,figure,value
txdsp,bench_segment_latency_cycles,17
txdsp,bench_words_per_kcycle,1000
txdsp,cell_area_um2,9010.7
txdsp,core_area_um2,19489.1
txdsp,die_area_um2,20719
txdsp,excepted_endpoints,873
txdsp,exceptions,24
txdsp,hold_slack_ns,0.005083
txdsp,max_delays_ns,0.6
txdsp,period_ns,0.941176
txdsp,power_mw,56.2788
txdsp,setup_slack_ns,0.003105
txdsp,synth_cells,55585
txdsp,timed_endpoints,40840
txdsp,wire_length_um,324511
