name,figure,value
dunstable_ofdm,bench_ifft_cycles,12297
dunstable_ofdm,cell_area_um2,13290.5
dunstable_ofdm,core_area_um2,87568.6
dunstable_ofdm,die_area_um2,90144.1
dunstable_ofdm,excepted_endpoints,4602
dunstable_ofdm,exceptions,48
dunstable_ofdm,hold_slack_ns,0.021686
dunstable_ofdm,max_delays_ns,12.9234
dunstable_ofdm,period_ns,0.88889
dunstable_ofdm,power_mw,114.473
dunstable_ofdm,setup_slack_ns,0.0611
dunstable_ofdm,synth_cells,75924
dunstable_ofdm,timed_endpoints,83903
dunstable_ofdm,wire_length_um,1.47094e+06
dunstable_ofdm_eco,bench_ifft_cycles,12297
dunstable_ofdm_eco,cell_area_um2,12591.7
dunstable_ofdm_eco,core_area_um2,87568.6
dunstable_ofdm_eco,die_area_um2,90144.1
dunstable_ofdm_eco,excepted_endpoints,4578
dunstable_ofdm_eco,exceptions,48
dunstable_ofdm_eco,hold_slack_ns,0.011777
dunstable_ofdm_eco,max_delays_ns,12.9234
dunstable_ofdm_eco,period_ns,0.88889
dunstable_ofdm_eco,power_mw,113.782
dunstable_ofdm_eco,setup_slack_ns,0.036066
dunstable_ofdm_eco,synth_cells,75358
dunstable_ofdm_eco,timed_endpoints,83751
dunstable_ofdm_eco,wire_length_um,1.41739e+06
