name,figure,value
tcm_sova,bench_cycles,9503
tcm_sova,bench_latency_cycles,661
tcm_sova,bench_throughput_mbps,200
tcm_sova,cell_area_um2,809620
tcm_sova,core_area_um2,3.66987e+06
tcm_sova,die_area_um2,3.84301e+06
tcm_sova,excepted_endpoints,1094
tcm_sova,exceptions,10
tcm_sova,hold_slack_ns,0.065116
tcm_sova,max_delays_ns,8
tcm_sova,period_ns,10
tcm_sova,power_mw,64.5791
tcm_sova,setup_slack_ns,0.536488
tcm_sova,synth_cells,45283
tcm_sova,timed_endpoints,24107
tcm_sova,wire_length_um,3.70379e+06
tcm_sova_b,bench_cycles,9511
tcm_sova_b,bench_latency_cycles,669
tcm_sova_b,bench_throughput_mbps,200
tcm_sova_b,cell_area_um2,828725
tcm_sova_b,core_area_um2,3.98776e+06
tcm_sova_b,die_area_um2,4.16815e+06
tcm_sova_b,excepted_endpoints,1086
tcm_sova_b,exceptions,10
tcm_sova_b,hold_slack_ns,0.037882
tcm_sova_b,max_delays_ns,8
tcm_sova_b,period_ns,10
tcm_sova_b,power_mw,54.4795
tcm_sova_b,setup_slack_ns,0.649963
tcm_sova_b,synth_cells,45891
tcm_sova_b,timed_endpoints,24699
tcm_sova_b,wire_length_um,3.96481e+06
