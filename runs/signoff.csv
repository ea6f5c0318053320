name,figure,value
tcm_sova,bench_cycles,9503
tcm_sova,bench_latency_cycles,661
tcm_sova,bench_throughput_mbps,200
tcm_sova,cell_area_um2,817487
tcm_sova,core_area_um2,3.66987e+06
tcm_sova,die_area_um2,3.84301e+06
tcm_sova,excepted_endpoints,1120
tcm_sova,exceptions,10
tcm_sova,hold_slack_ns,0.081221
tcm_sova,max_delays_ns,8
tcm_sova,period_ns,10
tcm_sova,power_mw,64.3193
tcm_sova,setup_slack_ns,0.589746
tcm_sova,synth_cells,45435
tcm_sova,timed_endpoints,24183
tcm_sova,wire_length_um,3.72714e+06
tcm_sova_110,bench_cycles,9503
tcm_sova_110,bench_latency_cycles,662
tcm_sova_110,bench_throughput_mbps,220
tcm_sova_110,cell_area_um2,820040
tcm_sova_110,core_area_um2,3.66987e+06
tcm_sova_110,die_area_um2,3.84301e+06
tcm_sova_110,excepted_endpoints,1120
tcm_sova_110,exceptions,10
tcm_sova_110,hold_slack_ns,0.052298
tcm_sova_110,max_delays_ns,8
tcm_sova_110,period_ns,9.09
tcm_sova_110,power_mw,71.7298
tcm_sova_110,setup_slack_ns,0.176503
tcm_sova_110,synth_cells,44825
tcm_sova_110,timed_endpoints,24183
tcm_sova_110,wire_length_um,3.7332e+06
tcm_sova_a1,bench_cycles,9503
tcm_sova_a1,bench_latency_cycles,661
tcm_sova_a1,bench_throughput_mbps,200
tcm_sova_a1,cell_area_um2,817487
tcm_sova_a1,core_area_um2,3.66987e+06
tcm_sova_a1,die_area_um2,3.84301e+06
tcm_sova_a1,excepted_endpoints,1120
tcm_sova_a1,exceptions,10
tcm_sova_a1,hold_slack_ns,0.081262
tcm_sova_a1,max_delays_ns,8
tcm_sova_a1,period_ns,10
tcm_sova_a1,power_mw,64.3202
tcm_sova_a1,setup_slack_ns,0.589746
tcm_sova_a1,synth_cells,45537
tcm_sova_a1,timed_endpoints,24195
tcm_sova_a1,wire_length_um,3.73584e+06
tcm_sova_b,bench_cycles,9511
tcm_sova_b,bench_latency_cycles,669
tcm_sova_b,bench_throughput_mbps,200
tcm_sova_b,cell_area_um2,842977
tcm_sova_b,core_area_um2,3.98776e+06
tcm_sova_b,die_area_um2,4.16815e+06
tcm_sova_b,excepted_endpoints,1112
tcm_sova_b,exceptions,10
tcm_sova_b,hold_slack_ns,0.076071
tcm_sova_b,max_delays_ns,8
tcm_sova_b,period_ns,10
tcm_sova_b,power_mw,55.9605
tcm_sova_b,setup_slack_ns,0.133839
tcm_sova_b,synth_cells,45586
tcm_sova_b,timed_endpoints,24775
tcm_sova_b,wire_length_um,3.96005e+06
tcm_sova_c,bench_cycles,9503
tcm_sova_c,bench_latency_cycles,661
tcm_sova_c,bench_throughput_mbps,200
tcm_sova_c,cell_area_um2,823304
tcm_sova_c,core_area_um2,3.67485e+06
tcm_sova_c,die_area_um2,3.84331e+06
tcm_sova_c,excepted_endpoints,1120
tcm_sova_c,exceptions,10
tcm_sova_c,hold_slack_ns,0.035979
tcm_sova_c,max_delays_ns,8
tcm_sova_c,period_ns,10
tcm_sova_c,power_mw,64.7478
tcm_sova_c,setup_slack_ns,0.543137
tcm_sova_c,synth_cells,45435
tcm_sova_c,timed_endpoints,24183
tcm_sova_c,wire_length_um,3.78627e+06
tcm_sova_d,bench_cycles,9503
tcm_sova_d,bench_latency_cycles,661
tcm_sova_d,bench_throughput_mbps,200
tcm_sova_d,cell_area_um2,812623
tcm_sova_d,core_area_um2,3.27804e+06
tcm_sova_d,die_area_um2,3.44179e+06
tcm_sova_d,excepted_endpoints,1120
tcm_sova_d,exceptions,10
tcm_sova_d,hold_slack_ns,0.042596
tcm_sova_d,max_delays_ns,8
tcm_sova_d,period_ns,10
tcm_sova_d,power_mw,63.7026
tcm_sova_d,setup_slack_ns,0.67239
tcm_sova_d,synth_cells,45435
tcm_sova_d,timed_endpoints,24183
tcm_sova_d,wire_length_um,3.44091e+06
