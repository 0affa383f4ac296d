name,figure,value
jessore_pdet,bench_agc_latency_cycles,7
jessore_pdet,bench_cycles_per_adc_sample,12
jessore_pdet,cell_area_um2,746586
jessore_pdet,core_area_um2,3.13284e+06
jessore_pdet,die_area_um2,3.26873e+06
jessore_pdet,excepted_endpoints,5990
jessore_pdet,exceptions,11
jessore_pdet,hold_slack_ns,0.050889
jessore_pdet,max_delays_ns,53.68
jessore_pdet,period_ns,8.68
jessore_pdet,power_mw,10.2
jessore_pdet,setup_slack_ns,0.377601
jessore_pdet,synth_cells,47221
jessore_pdet,timed_endpoints,27051
jessore_pdet,wire_length_um,2.70743e+06
jessore_pdet_b,bench_agc_latency_cycles,7
jessore_pdet_b,bench_cycles_per_adc_sample,12
jessore_pdet_b,cell_area_um2,746615
jessore_pdet_b,core_area_um2,3.13284e+06
jessore_pdet_b,die_area_um2,3.26873e+06
jessore_pdet_b,eco_changed_pct,0.029413
jessore_pdet_b,excepted_endpoints,5990
jessore_pdet_b,exceptions,11
jessore_pdet_b,hold_slack_ns,0.050837
jessore_pdet_b,max_delays_ns,53.333
jessore_pdet_b,period_ns,8.333
jessore_pdet_b,power_mw,10.6376
jessore_pdet_b,setup_slack_ns,0.359619
jessore_pdet_b,synth_cells,47221
jessore_pdet_b,timed_endpoints,27051
jessore_pdet_b,wire_length_um,2.70744e+06
