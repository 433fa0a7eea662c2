name,figure,value
tpg_partition,bench_cycles,5642
tpg_partition,bench_hits_per_cycle,1
tpg_partition,bench_latency_cycles,34
tpg_partition,cell_area_um2,452147
tpg_partition,core_area_um2,1.61428e+06
tpg_partition,die_area_um2,1.61428e+06
tpg_partition,excepted_endpoints,1678
tpg_partition,exceptions,4
tpg_partition,hold_slack_ns,0.06236
tpg_partition,max_delays_ns,48.316
tpg_partition,period_ns,8.316
tpg_partition,power_mw,24.35
tpg_partition,setup_slack_ns,0.826562
tpg_partition,synth_cells,22571
tpg_partition,timed_endpoints,17556
tpg_partition,wire_length_um,1.61878e+06
