name,figure,value
kpalime_dm,bench_cycles,6115
kpalime_dm,bench_idle_end_ns,2297.1
kpalime_dm,bench_idle_start_ns,1870.3
kpalime_dm,bench_partial_end_ns,2674.3
kpalime_dm,bench_partial_start_ns,1965.3
kpalime_dm,bench_rx_amplitudes_per_cycle,127.87
kpalime_dm,bench_rx_latency_cycles,29
kpalime_dm,bench_tx_amplitudes_per_cycle,127.87
kpalime_dm,bench_tx_latency_cycles,87
kpalime_dm,bench_tx_partial_amplitudes_per_cycle,51.2
kpalime_dm,bench_workload_end_ns,3226.6
kpalime_dm,bench_workload_start_ns,1808.6
kpalime_dm,cell_area_um2,7998.72
kpalime_dm,core_area_um2,329193
kpalime_dm,die_area_um2,333530
kpalime_dm,excepted_endpoints,866
kpalime_dm,exceptions,12
kpalime_dm,hold_slack_ns,0.001348
kpalime_dm,max_delays_ns,0.709
kpalime_dm,period_ns,0.709
kpalime_dm,power_mw,613.292
kpalime_dm,setup_slack_ns,0.000147
kpalime_dm,synth_cells,17251
kpalime_dm,timed_endpoints,49156
kpalime_dm,wire_length_um,1.19112e+06
shaping_partition,bench_cycles,6115
shaping_partition,bench_idle_end_ns,2297.1
shaping_partition,bench_idle_start_ns,1870.3
shaping_partition,bench_partial_end_ns,2674.3
shaping_partition,bench_partial_start_ns,1965.3
shaping_partition,bench_rx_amplitudes_per_cycle,127.87
shaping_partition,bench_rx_latency_cycles,29
shaping_partition,bench_tx_amplitudes_per_cycle,127.87
shaping_partition,bench_tx_latency_cycles,87
shaping_partition,bench_tx_partial_amplitudes_per_cycle,51.2
shaping_partition,bench_workload_end_ns,3226.6
shaping_partition,bench_workload_start_ns,1808.6
shaping_partition,cell_area_um2,15798.5
shaping_partition,core_area_um2,30326.4
shaping_partition,die_area_um2,31100.9
shaping_partition,excepted_endpoints,0
shaping_partition,exceptions,4
shaping_partition,hold_slack_ns,0.009018
shaping_partition,period_ns,0.709
shaping_partition,power_mw,70.688
shaping_partition,setup_slack_ns,0.008331
shaping_partition,synth_cells,83713
shaping_partition,timed_endpoints,139998
shaping_partition,wire_length_um,731260
