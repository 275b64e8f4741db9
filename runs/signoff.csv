name,figure,value
smp_slice,bench_backlog_latency_cycles,68
smp_slice,bench_build_absorb_cycles,75
smp_slice,bench_build_steal_cycles,55
smp_slice,bench_full_load_from_ns,3499
smp_slice,bench_full_load_to_ns,13514
smp_slice,bench_max_latency_cycles,14
smp_slice,bench_refill_rate_milli,920
smp_slice,bench_steady_rate_milli,1000
smp_slice,cell_area_um2,9756.91
smp_slice,core_area_um2,22225.6
smp_slice,die_area_um2,31244.5
smp_slice,excepted_endpoints,1686
smp_slice,exceptions,30
smp_slice,hold_slack_ns,0.013896
smp_slice,max_delays_ns,6.5
smp_slice,period_ns,1
smp_slice,power_mw,66.2645
smp_slice,setup_slack_ns,0.030961
smp_slice,synth_cells,44716
smp_slice,timed_endpoints,84905
smp_slice,wire_length_um,516721
smp_top,bench_bus_latency_cycles,10
smp_top,bench_busy_from_ns,1059
smp_top,bench_busy_to_ns,4059
smp_top,bench_full_load_from_ns,3538
smp_top,bench_full_load_to_ns,6876
smp_top,bench_idle_from_ns,2402
smp_top,bench_idle_to_ns,4402
smp_top,bench_refill_rate_milli,920
smp_top,bench_steady_rate_milli,1000
smp_top,cell_area_um2,4149.45
smp_top,core_area_um2,312680
smp_top,die_area_um2,318553
smp_top,excepted_endpoints,3070
smp_top,exceptions,53
smp_top,hold_slack_ns,0.007571
smp_top,max_delays_ns,11
smp_top,own_power_mw,7.98921
smp_top,period_ns,1
smp_top,power_mw,538.105
smp_top,setup_slack_ns,0.040049
smp_top,synth_cells,12144
smp_top,timed_endpoints,58541
smp_top,wire_length_um,687188
smp_top_eco,bench_bus_latency_cycles,10
smp_top_eco,bench_busy_from_ns,1059
smp_top_eco,bench_busy_to_ns,4059
smp_top_eco,bench_full_load_from_ns,3538
smp_top_eco,bench_full_load_to_ns,6876
smp_top_eco,bench_idle_from_ns,2402
smp_top_eco,bench_idle_to_ns,4402
smp_top_eco,bench_refill_rate_milli,920
smp_top_eco,bench_steady_rate_milli,1000
smp_top_eco,cell_area_um2,4662.92
smp_top_eco,core_area_um2,312680
smp_top_eco,die_area_um2,318553
smp_top_eco,excepted_endpoints,3070
smp_top_eco,exceptions,53
smp_top_eco,hold_slack_ns,0.010289
smp_top_eco,max_delays_ns,11
smp_top_eco,period_ns,1
smp_top_eco,power_mw,539.225
smp_top_eco,setup_slack_ns,0.029106
smp_top_eco,synth_cells,12144
smp_top_eco,timed_endpoints,58541
smp_top_eco,wire_length_um,710774
