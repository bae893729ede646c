name,figure,value
hussar_feq,bench_cycles,15699
hussar_feq,bench_llr_latency_max,13
hussar_feq,bench_traffic_end_ns,156040
hussar_feq,bench_traffic_start_ns,74000
hussar_feq,bench_words_per_100_cycles,100
hussar_feq,cell_area_um2,770904
hussar_feq,core_area_um2,4.68989e+06
hussar_feq,die_area_um2,4.78699e+06
hussar_feq,excepted_endpoints,0
hussar_feq,exceptions,4
hussar_feq,hold_slack_ns,0.087031
hussar_feq,period_ns,10
hussar_feq,power_mw,89.1193
hussar_feq,setup_slack_ns,1.40966
hussar_feq,synth_cells,41874
hussar_feq,timed_endpoints,31126
hussar_feq,wire_length_um,2.64366e+06
hussar_feq_111,bench_cycles,15699
hussar_feq_111,bench_llr_latency_max,13
hussar_feq_111,bench_traffic_end_ns,156040
hussar_feq_111,bench_traffic_start_ns,74000
hussar_feq_111,bench_words_per_100_cycles,100
hussar_feq_111,cell_area_um2,770904
hussar_feq_111,core_area_um2,4.68989e+06
hussar_feq_111,die_area_um2,4.78699e+06
hussar_feq_111,excepted_endpoints,0
hussar_feq_111,exceptions,4
hussar_feq_111,hold_slack_ns,0.087031
hussar_feq_111,period_ns,9
hussar_feq_111,power_mw,99.0199
hussar_feq_111,setup_slack_ns,0.409658
hussar_feq_111,synth_cells,41874
hussar_feq_111,timed_endpoints,31126
hussar_feq_111,wire_length_um,2.64366e+06
hussar_feq_2k,bench_cycles,12523
hussar_feq_2k,bench_llr_latency_even_max,14
hussar_feq_2k,bench_llr_latency_max,14
hussar_feq_2k,bench_llr_latency_odd_max,13
hussar_feq_2k,bench_traffic_end_ns,124280
hussar_feq_2k,bench_traffic_start_ns,42240
hussar_feq_2k,bench_words_per_100_cycles,50
hussar_feq_2k,cell_area_um2,422523
hussar_feq_2k,core_area_um2,2.4525e+06
hussar_feq_2k,die_area_um2,2.52282e+06
hussar_feq_2k,excepted_endpoints,0
hussar_feq_2k,exceptions,4
hussar_feq_2k,hold_slack_ns,0.070677
hussar_feq_2k,period_ns,10
hussar_feq_2k,power_mw,45.4587
hussar_feq_2k,setup_slack_ns,1.26854
hussar_feq_2k,synth_cells,21835
hussar_feq_2k,timed_endpoints,18434
hussar_feq_2k,wire_length_um,1.27883e+06
hussar_feq_eco,bench_cycles,15699
hussar_feq_eco,bench_llr_latency_max,13
hussar_feq_eco,bench_traffic_end_ns,156040
hussar_feq_eco,bench_traffic_start_ns,74000
hussar_feq_eco,bench_words_per_100_cycles,100
hussar_feq_eco,cell_area_um2,705840
hussar_feq_eco,core_area_um2,4.68989e+06
hussar_feq_eco,die_area_um2,4.78699e+06
hussar_feq_eco,excepted_endpoints,0
hussar_feq_eco,exceptions,4
hussar_feq_eco,hold_slack_ns,0.068211
hussar_feq_eco,period_ns,10
hussar_feq_eco,power_mw,84.2827
hussar_feq_eco,setup_slack_ns,0.033753
hussar_feq_eco,synth_cells,40947
hussar_feq_eco,timed_endpoints,29878
hussar_feq_eco,wire_length_um,2.56567e+06
