name,figure,value
rugao_tpg,bench_cycles,5714
rugao_tpg,bench_hits_per_cycle,1
rugao_tpg,bench_latency_cycles,34
rugao_tpg,cell_area_um2,754736
rugao_tpg,core_area_um2,8.75216e+06
rugao_tpg,die_area_um2,8.75216e+06
rugao_tpg,excepted_endpoints,9448
rugao_tpg,exceptions,15
rugao_tpg,hold_slack_ns,0.078536
rugao_tpg,max_delays_ns,48.316
rugao_tpg,period_ns,8.316
rugao_tpg,power_mw,117.837
rugao_tpg,setup_slack_ns,0.353815
rugao_tpg,synth_cells,37370
rugao_tpg,timed_endpoints,27801
rugao_tpg,wire_length_um,4.1469e+06
tpg_partition,bench_cycles,5714
tpg_partition,bench_hits_per_cycle,1
tpg_partition,bench_latency_cycles,34
tpg_partition,cell_area_um2,452098
tpg_partition,core_area_um2,1.50311e+06
tpg_partition,die_area_um2,1.50311e+06
tpg_partition,excepted_endpoints,1678
tpg_partition,exceptions,4
tpg_partition,hold_slack_ns,0.083276
tpg_partition,max_delays_ns,48.316
tpg_partition,period_ns,8.316
tpg_partition,power_mw,24.185
tpg_partition,setup_slack_ns,0.84955
tpg_partition,synth_cells,22546
tpg_partition,timed_endpoints,17556
tpg_partition,wire_length_um,1.62787e+06
