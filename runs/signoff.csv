name,figure,value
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
