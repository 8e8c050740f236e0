name,figure,value
dunstable_ofdm,bench_ifft_cycles,12297
dunstable_ofdm,cell_area_um2,12577.8
dunstable_ofdm,core_area_um2,87568.6
dunstable_ofdm,die_area_um2,90144.1
dunstable_ofdm,excepted_endpoints,4600
dunstable_ofdm,exceptions,48
dunstable_ofdm,hold_slack_ns,0.011778
dunstable_ofdm,max_delays_ns,12.9234
dunstable_ofdm,period_ns,0.88889
dunstable_ofdm,power_mw,113.757
dunstable_ofdm,setup_slack_ns,0.036065
dunstable_ofdm,synth_cells,75355
dunstable_ofdm,timed_endpoints,83712
dunstable_ofdm,wire_length_um,1.41317e+06
