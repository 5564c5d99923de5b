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
tonlesap_fec-base,power_mw,20.9646
tonlesap_fec-base,setup_slack_ns,1.13491
tonlesap_fec-base,synth_cells,32736
tonlesap_fec-base,timed_endpoints,27390
tonlesap_fec-base,wire_length_um,3.11494e+06
tonlesap_fec-reva1,bench_slice_cycles,2296
tonlesap_fec-reva1,cell_area_um2,634663
tonlesap_fec-reva1,core_area_um2,5.146e+06
tonlesap_fec-reva1,die_area_um2,5.25225e+06
tonlesap_fec-reva1,excepted_endpoints,444
tonlesap_fec-reva1,exceptions,7
tonlesap_fec-reva1,hold_slack_ns,0.080058
tonlesap_fec-reva1,max_delays_ns,59.876
tonlesap_fec-reva1,period_ns,9.876
tonlesap_fec-reva1,power_mw,20.9672
tonlesap_fec-reva1,setup_slack_ns,0.868362
tonlesap_fec-reva1,synth_cells,32963
tonlesap_fec-reva1,timed_endpoints,27386
tonlesap_fec-reva1,wire_length_um,3.11985e+06
tonlesap_fec-revc,bench_oldest_wait,7
tonlesap_fec-revc,bench_oldest_wait_rtl,7
tonlesap_fec-revc,bench_slice_cycles,2308
tonlesap_fec-revc,cell_area_um2,640734
tonlesap_fec-revc,core_area_um2,5.146e+06
tonlesap_fec-revc,die_area_um2,5.25225e+06
tonlesap_fec-revc,excepted_endpoints,452
tonlesap_fec-revc,exceptions,7
tonlesap_fec-revc,hold_slack_ns,0.033764
tonlesap_fec-revc,max_delays_ns,59.259
tonlesap_fec-revc,period_ns,9.259
tonlesap_fec-revc,power_mw,22.2709
tonlesap_fec-revc,setup_slack_ns,0.292049
tonlesap_fec-revc,synth_cells,33119
tonlesap_fec-revc,timed_endpoints,27444
tonlesap_fec-revc,wire_length_um,3.15949e+06
tonlesap_fec-revd,bench_oldest_wait,7
tonlesap_fec-revd,bench_oldest_wait_rtl,7
tonlesap_fec-revd,bench_slice_cycles,2308
tonlesap_fec-revd,cell_area_um2,653815
tonlesap_fec-revd,core_area_um2,5.146e+06
tonlesap_fec-revd,die_area_um2,5.25225e+06
tonlesap_fec-revd,excepted_endpoints,452
tonlesap_fec-revd,exceptions,7
tonlesap_fec-revd,hold_slack_ns,0.121593
tonlesap_fec-revd,max_delays_ns,59.259
tonlesap_fec-revd,period_ns,9.259
tonlesap_fec-revd,power_mw,22.8159
tonlesap_fec-revd,setup_slack_ns,0.470667
tonlesap_fec-revd,synth_cells,33076
tonlesap_fec-revd,timed_endpoints,27636
tonlesap_fec-revd,wire_length_um,3.24605e+06
tonlesap_fec-revd1,bench_oldest_wait,7
tonlesap_fec-revd1,bench_oldest_wait_rtl,7
tonlesap_fec-revd1,bench_slice_cycles,2308
tonlesap_fec-revd1,cell_area_um2,653815
tonlesap_fec-revd1,core_area_um2,5.146e+06
tonlesap_fec-revd1,die_area_um2,5.25225e+06
tonlesap_fec-revd1,excepted_endpoints,452
tonlesap_fec-revd1,exceptions,7
tonlesap_fec-revd1,hold_slack_ns,0.121593
tonlesap_fec-revd1,max_delays_ns,59.259
tonlesap_fec-revd1,period_ns,9.259
tonlesap_fec-revd1,power_mw,22.8223
tonlesap_fec-revd1,setup_slack_ns,0.470628
tonlesap_fec-revd1,synth_cells,33171
tonlesap_fec-revd1,timed_endpoints,27636
tonlesap_fec-revd1,wire_length_um,3.26102e+06
tonlesap_fec-reve,bench_oldest_wait,7
tonlesap_fec-reve,bench_oldest_wait_rtl,7
tonlesap_fec-reve,bench_slice_cycles,2308
tonlesap_fec-reve,cell_area_um2,655085
tonlesap_fec-reve,core_area_um2,3.94416e+06
tonlesap_fec-reve,die_area_um2,4.03725e+06
tonlesap_fec-reve,excepted_endpoints,452
tonlesap_fec-reve,exceptions,7
tonlesap_fec-reve,hold_slack_ns,0.101945
tonlesap_fec-reve,max_delays_ns,59.259
tonlesap_fec-reve,period_ns,9.259
tonlesap_fec-reve,power_mw,21.5215
tonlesap_fec-reve,setup_slack_ns,0.416881
tonlesap_fec-reve,synth_cells,33293
tonlesap_fec-reve,timed_endpoints,27644
tonlesap_fec-reve,wire_length_um,3.29684e+06
tonlesap_fec-reve1,bench_oldest_wait,7
tonlesap_fec-reve1,bench_oldest_wait_rtl,7
tonlesap_fec-reve1,bench_slice_cycles,2308
tonlesap_fec-reve1,cell_area_um2,655085
tonlesap_fec-reve1,core_area_um2,3.94416e+06
tonlesap_fec-reve1,die_area_um2,4.03725e+06
tonlesap_fec-reve1,excepted_endpoints,452
tonlesap_fec-reve1,exceptions,7
tonlesap_fec-reve1,hold_slack_ns,0.101964
tonlesap_fec-reve1,max_delays_ns,59.259
tonlesap_fec-reve1,period_ns,9.259
tonlesap_fec-reve1,power_mw,21.5253
tonlesap_fec-reve1,setup_slack_ns,0.416881
tonlesap_fec-reve1,synth_cells,33192
tonlesap_fec-reve1,timed_endpoints,27650
tonlesap_fec-reve1,wire_length_um,3.30195e+06
tonlesap_fec-revf,bench_oldest_wait,7
tonlesap_fec-revf,bench_oldest_wait_rtl,7
tonlesap_fec-revf,bench_slice_cycles,2308
tonlesap_fec-revf,cell_area_um2,684854
tonlesap_fec-revf,core_area_um2,3.94416e+06
tonlesap_fec-revf,die_area_um2,4.03725e+06
tonlesap_fec-revf,excepted_endpoints,452
tonlesap_fec-revf,exceptions,7
tonlesap_fec-revf,hold_slack_ns,0.115655
tonlesap_fec-revf,max_delays_ns,59.259
tonlesap_fec-revf,period_ns,9.259
tonlesap_fec-revf,power_mw,7.45188
tonlesap_fec-revf,setup_slack_ns,0.443326
tonlesap_fec-revf,synth_cells,33912
tonlesap_fec-revf,timed_endpoints,27832
tonlesap_fec-revf,wire_length_um,3.29382e+06
tonlesap_fec-revg,bench_oldest_wait,7
tonlesap_fec-revg,bench_oldest_wait_rtl,7
tonlesap_fec-revg,bench_slice_cycles,2308
tonlesap_fec-revg,cell_area_um2,693391
tonlesap_fec-revg,core_area_um2,2.83934e+06
tonlesap_fec-revg,die_area_um2,2.91841e+06
tonlesap_fec-revg,excepted_endpoints,452
tonlesap_fec-revg,exceptions,7
tonlesap_fec-revg,hold_slack_ns,0.128454
tonlesap_fec-revg,max_delays_ns,59.259
tonlesap_fec-revg,period_ns,9.259
tonlesap_fec-revg,power_mw,7.77654
tonlesap_fec-revg,setup_slack_ns,0.4875
tonlesap_fec-revg,synth_cells,33856
tonlesap_fec-revg,timed_endpoints,27784
tonlesap_fec-revg,wire_length_um,3.60633e+06
tonlesap_fec-revg1,bench_oldest_wait,7
tonlesap_fec-revg1,bench_oldest_wait_rtl,7
tonlesap_fec-revg1,bench_slice_cycles,2308
tonlesap_fec-revg1,cell_area_um2,693449
tonlesap_fec-revg1,core_area_um2,2.83934e+06
tonlesap_fec-revg1,die_area_um2,2.91841e+06
tonlesap_fec-revg1,excepted_endpoints,444
tonlesap_fec-revg1,exceptions,7
tonlesap_fec-revg1,hold_slack_ns,0.128459
tonlesap_fec-revg1,max_delays_ns,59.259
tonlesap_fec-revg1,period_ns,9.259
tonlesap_fec-revg1,power_mw,7.77875
tonlesap_fec-revg1,setup_slack_ns,0.173779
tonlesap_fec-revg1,synth_cells,33936
tonlesap_fec-revg1,timed_endpoints,27780
tonlesap_fec-revg1,wire_length_um,3.60798e+06
tonlesap_fec_eco1-eco1,bench_oldest_wait,7
tonlesap_fec_eco1-eco1,bench_slice_cycles,2308
tonlesap_fec_eco1-eco1,cell_area_um2,637709
tonlesap_fec_eco1-eco1,core_area_um2,5.146e+06
tonlesap_fec_eco1-eco1,die_area_um2,5.25225e+06
tonlesap_fec_eco1-eco1,excepted_endpoints,452
tonlesap_fec_eco1-eco1,exceptions,7
tonlesap_fec_eco1-eco1,hold_slack_ns,0.080008
tonlesap_fec_eco1-eco1,max_delays_ns,59.876
tonlesap_fec_eco1-eco1,period_ns,9.876
tonlesap_fec_eco1-eco1,power_mw,20.9807
tonlesap_fec_eco1-eco1,setup_slack_ns,0.467441
tonlesap_fec_eco1-eco1,synth_cells,32737
tonlesap_fec_eco1-eco1,timed_endpoints,27408
tonlesap_fec_eco1-eco1,wire_length_um,3.15328e+06
tonlesap_fec_eco2-eco2,bench_oldest_wait,7
tonlesap_fec_eco2-eco2,bench_slice_cycles,2308
tonlesap_fec_eco2-eco2,cell_area_um2,637950
tonlesap_fec_eco2-eco2,core_area_um2,5.146e+06
tonlesap_fec_eco2-eco2,die_area_um2,5.25225e+06
tonlesap_fec_eco2-eco2,excepted_endpoints,452
tonlesap_fec_eco2-eco2,exceptions,7
tonlesap_fec_eco2-eco2,hold_slack_ns,0.080008
tonlesap_fec_eco2-eco2,max_delays_ns,59.876
tonlesap_fec_eco2-eco2,period_ns,9.876
tonlesap_fec_eco2-eco2,power_mw,20.9869
tonlesap_fec_eco2-eco2,setup_slack_ns,0.467442
tonlesap_fec_eco2-eco2,synth_cells,32784
tonlesap_fec_eco2-eco2,timed_endpoints,27414
tonlesap_fec_eco2-eco2,wire_length_um,3.15587e+06
