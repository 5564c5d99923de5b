name,figure,value
tonlesap_fec-base,bench_slice_cycles,2296
tonlesap_fec-base,cell_area_um2,634552
tonlesap_fec-base,core_area_um2,5.146e+06
tonlesap_fec-base,die_area_um2,5.25225e+06
tonlesap_fec-base,excepted_endpoints,452
tonlesap_fec-base,exceptions,7
tonlesap_fec-base,hold_slack_ns,0.080008
tonlesap_fec-base,max_delays_ns,59.876
tonlesap_fec-base,period_ns,9.876
tonlesap_fec-base,power_mw,21.5872
tonlesap_fec-base,setup_slack_ns,1.13491
tonlesap_fec-base,synth_cells,32736
tonlesap_fec-base,timed_endpoints,27390
tonlesap_fec-base,wire_length_um,3.11494e+06
