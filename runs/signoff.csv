name,figure,value
jessore_pdet,bench_agc_latency_cycles,7
jessore_pdet,bench_cycles_per_adc_sample,12
jessore_pdet,cell_area_um2,761360
jessore_pdet,core_area_um2,3.13284e+06
jessore_pdet,die_area_um2,3.26873e+06
jessore_pdet,excepted_endpoints,5988
jessore_pdet,exceptions,11
jessore_pdet,hold_slack_ns,0.042219
jessore_pdet,max_delays_ns,53.68
jessore_pdet,period_ns,8.68
jessore_pdet,power_mw,10.2012
jessore_pdet,setup_slack_ns,0.419889
jessore_pdet,synth_cells,47221
jessore_pdet,timed_endpoints,27050
jessore_pdet,wire_length_um,2.71653e+06
jessore_pdet_b,bench_agc_latency_cycles,7
jessore_pdet_b,bench_cycles_per_adc_sample,12
jessore_pdet_b,cell_area_um2,761395
jessore_pdet_b,core_area_um2,3.13284e+06
jessore_pdet_b,die_area_um2,3.26873e+06
jessore_pdet_b,eco_changed_pct,0.0178987
jessore_pdet_b,excepted_endpoints,5988
jessore_pdet_b,exceptions,11
jessore_pdet_b,hold_slack_ns,0.042852
jessore_pdet_b,max_delays_ns,53.333
jessore_pdet_b,period_ns,8.333
jessore_pdet_b,power_mw,10.6388
jessore_pdet_b,setup_slack_ns,0.312739
jessore_pdet_b,synth_cells,47221
jessore_pdet_b,timed_endpoints,27050
jessore_pdet_b,wire_length_um,2.71653e+06
