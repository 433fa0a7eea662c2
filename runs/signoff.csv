name,figure,value
rugao_tpg,bench_cycles,5759
rugao_tpg,bench_hits_per_cycle,1
rugao_tpg,bench_latency_cycles,33
rugao_tpg,cell_area_um2,1015197
rugao_tpg,core_area_um2,8.75216e+06
rugao_tpg,die_area_um2,8.75216e+06
rugao_tpg,excepted_endpoints,9810
rugao_tpg,exceptions,15
rugao_tpg,hold_slack_ns,0.096144
rugao_tpg,max_delays_ns,48.316
rugao_tpg,period_ns,8.316
rugao_tpg,power_mw,139.804
rugao_tpg,setup_slack_ns,0.050156
rugao_tpg,synth_cells,43789
rugao_tpg,timed_endpoints,35111
rugao_tpg,wire_length_um,6.04288e+06
tpg_partition,bench_cycles,5759
tpg_partition,bench_hits_per_cycle,1
tpg_partition,bench_latency_cycles,33
tpg_partition,cell_area_um2,522542
tpg_partition,core_area_um2,1.50311e+06
tpg_partition,die_area_um2,1.50311e+06
tpg_partition,excepted_endpoints,1746
tpg_partition,exceptions,4
tpg_partition,hold_slack_ns,0.093158
tpg_partition,max_delays_ns,48.316
tpg_partition,period_ns,8.316
tpg_partition,power_mw,25.6428
tpg_partition,setup_slack_ns,0.79888
tpg_partition,synth_cells,27137
tpg_partition,timed_endpoints,18612
tpg_partition,wire_length_um,1.8657e+06
