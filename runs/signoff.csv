name,figure,value
rugao_tpg,bench_cycles,5714
rugao_tpg,bench_hits_per_cycle,1
rugao_tpg,bench_latency_cycles,34
rugao_tpg,cell_area_um2,778222
rugao_tpg,core_area_um2,8.75216e+06
rugao_tpg,die_area_um2,8.75216e+06
rugao_tpg,excepted_endpoints,9572
rugao_tpg,exceptions,15
rugao_tpg,hold_slack_ns,0.093342
rugao_tpg,max_delays_ns,48.316
rugao_tpg,period_ns,8.316
rugao_tpg,power_mw,120.869
rugao_tpg,setup_slack_ns,0.102314
rugao_tpg,synth_cells,37449
rugao_tpg,timed_endpoints,28057
rugao_tpg,wire_length_um,4.69222e+06
tpg_partition,bench_cycles,5714
tpg_partition,bench_hits_per_cycle,1
tpg_partition,bench_latency_cycles,34
tpg_partition,cell_area_um2,455075
tpg_partition,core_area_um2,1.50311e+06
tpg_partition,die_area_um2,1.50311e+06
tpg_partition,excepted_endpoints,1734
tpg_partition,exceptions,4
tpg_partition,hold_slack_ns,0.071252
tpg_partition,max_delays_ns,48.316
tpg_partition,period_ns,8.316
tpg_partition,power_mw,24.3713
tpg_partition,setup_slack_ns,0.846972
tpg_partition,synth_cells,22439
tpg_partition,timed_endpoints,17596
tpg_partition,wire_length_um,1.6194e+06
