name,figure,value
txdsp,bench_segment_latency_cycles,17
txdsp,bench_words_per_kcycle,1000
txdsp,cell_area_um2,9023.21
txdsp,core_area_um2,19489.1
txdsp,die_area_um2,20719
txdsp,excepted_endpoints,873
txdsp,exceptions,24
txdsp,hold_slack_ns,0.005144
txdsp,max_delays_ns,0.6
txdsp,period_ns,0.941176
txdsp,power_mw,56.2343
txdsp,setup_slack_ns,0.013818
txdsp,synth_cells,55824
txdsp,timed_endpoints,40864
txdsp,wire_length_um,326454
