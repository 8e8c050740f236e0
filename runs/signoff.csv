name,figure,value
dunstable_ofdm,bench_ifft_cycles,12300
dunstable_ofdm,cell_area_um2,13545.7
dunstable_ofdm,core_area_um2,88851.7
dunstable_ofdm,die_area_um2,91445.8
dunstable_ofdm,excepted_endpoints,4058
dunstable_ofdm,exceptions,48
dunstable_ofdm,hold_slack_ns,0.00904
dunstable_ofdm,max_delays_ns,12.9234
dunstable_ofdm,period_ns,0.88889
dunstable_ofdm,power_mw,115.881
dunstable_ofdm,setup_slack_ns,0.023785
dunstable_ofdm,synth_cells,79370
dunstable_ofdm,timed_endpoints,95243
dunstable_ofdm,wire_length_um,1.40452e+06
