name,figure,value
cll_carrier,bench_loop_latency_cycles,33
cll_carrier,bench_loop_latency_cycles_half0,33
cll_carrier,bench_loop_latency_cycles_half1,33
cll_carrier,bench_modem_words_per_second_carrier0,2.70029e+06
cll_carrier,bench_modem_words_per_second_carrier1,2.70001e+06
cll_carrier,bench_modem_words_per_second_carrier2,2.70025e+06
cll_carrier,bench_modem_words_per_second_carrier3,2.70049e+06
cll_carrier,bench_retrain_cycles,32705
cll_carrier,bench_retrain_cycles_port_bound,32750
cll_carrier,bench_search_lags,1
cll_carrier,cell_area_um2,633195
cll_carrier,core_area_um2,1.32444e+06
cll_carrier,die_area_um2,1.35232e+06
cll_carrier,excepted_endpoints,7476
cll_carrier,exceptions,9
cll_carrier,hold_slack_ns,0.04833
cll_carrier,max_delays_ns,23.148
cll_carrier,multicycles,3
cll_carrier,period_ns,5.787
cll_carrier,power_mw,45.6104
cll_carrier,setup_slack_ns,0.03483
cll_carrier,synth_cells,40998
cll_carrier,timed_endpoints,19045
cll_carrier,wire_length_um,1.95817e+06
cll_top,bench_loop_latency_cycles,33
cll_top,bench_loop_latency_cycles_half0,33
cll_top,bench_loop_latency_cycles_half1,33
cll_top,bench_modem_words_per_second_carrier0,2.70035e+06
cll_top,bench_modem_words_per_second_carrier1,2.70007e+06
cll_top,bench_modem_words_per_second_carrier2,2.70034e+06
cll_top,bench_modem_words_per_second_carrier3,2.69996e+06
cll_top,bench_retrain_cycles,32873
cll_top,bench_retrain_cycles_port_bound,32922
cll_top,bench_search_lags,1
cll_top,cell_area_um2,799680
cll_top,core_area_um2,6.80218e+06
cll_top,die_area_um2,6.87626e+06
cll_top,excepted_endpoints,11924
cll_top,exceptions,44
cll_top,hold_slack_ns,0.05089
cll_top,max_delays_ns,58.935
cll_top,period_ns,5.787
cll_top,power_mw,229.25
cll_top,search_cycles_per_lag,511.641
cll_top,setup_slack_ns,0.07954
cll_top,synth_cells,44004
cll_top,timed_endpoints,23427
cll_top,wire_length_um,3.6593e+06
