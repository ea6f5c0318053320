name,figure,value
tcm_sova,bench_cycles,9785
tcm_sova,bench_latency_cycles,962
tcm_sova,bench_throughput_mbps,200
tcm_sova,cell_area_um2,812907
tcm_sova,core_area_um2,3.66987e+06
tcm_sova,die_area_um2,3.84301e+06
tcm_sova,excepted_endpoints,1216
tcm_sova,exceptions,10
tcm_sova,hold_slack_ns,0.006729
tcm_sova,max_delays_ns,8
tcm_sova,period_ns,10
tcm_sova,power_mw,66.4122
tcm_sova,setup_slack_ns,0.502479
tcm_sova,synth_cells,44117
tcm_sova,timed_endpoints,25137
tcm_sova,wire_length_um,3.37702e+06
