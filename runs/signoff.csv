name,figure,value
kenmare_kf,bench_power_from_ns,106915
kenmare_kf,bench_power_to_ns,196605
kenmare_kf,bench_round_cycles,1344
kenmare_kf,bench_update_cycles,168
kenmare_kf,cell_area_um2,828466
kenmare_kf,core_area_um2,2.17151e+06
kenmare_kf,die_area_um2,2.30287e+06
kenmare_kf,excepted_endpoints,10
kenmare_kf,exceptions,7
kenmare_kf,hold_slack_ns,0.050639
kenmare_kf,max_delays_ns,8.333
kenmare_kf,period_ns,8.333
kenmare_kf,power_mw,32.0232
kenmare_kf,setup_slack_ns,0.82479
kenmare_kf,synth_cells,36582
kenmare_kf,timed_endpoints,35145
kenmare_kf,wire_length_um,4.06189e+06
kenmare_kf-saturation,bench_power_from_ns,106915
kenmare_kf-saturation,bench_power_to_ns,196605
kenmare_kf-saturation,bench_round_cycles,1344
kenmare_kf-saturation,bench_update_cycles,168
kenmare_kf-saturation,cell_area_um2,790868
kenmare_kf-saturation,core_area_um2,2.17151e+06
kenmare_kf-saturation,die_area_um2,2.30287e+06
kenmare_kf-saturation,excepted_endpoints,10
kenmare_kf-saturation,exceptions,7
kenmare_kf-saturation,hold_slack_ns,0.012129
kenmare_kf-saturation,max_delays_ns,8.333
kenmare_kf-saturation,period_ns,8.333
kenmare_kf-saturation,power_mw,40.2369
kenmare_kf-saturation,setup_slack_ns,0.056627
kenmare_kf-saturation,synth_cells,36030
kenmare_kf-saturation,timed_endpoints,30940
kenmare_kf-saturation,wire_length_um,4.07908e+06
kenmare_kf_130,bench_power_from_ns,106915
kenmare_kf_130,bench_power_to_ns,196605
kenmare_kf_130,bench_round_cycles,1344
kenmare_kf_130,bench_update_cycles,168
kenmare_kf_130,cell_area_um2,828466
kenmare_kf_130,core_area_um2,2.17151e+06
kenmare_kf_130,die_area_um2,2.30287e+06
kenmare_kf_130,excepted_endpoints,10
kenmare_kf_130,exceptions,7
kenmare_kf_130,hold_slack_ns,0.050639
kenmare_kf_130,max_delays_ns,7.692
kenmare_kf_130,period_ns,7.692
kenmare_kf_130,power_mw,34.6949
kenmare_kf_130,setup_slack_ns,0.200907
kenmare_kf_130,synth_cells,36582
kenmare_kf_130,timed_endpoints,35145
kenmare_kf_130,wire_length_um,4.06189e+06
