name,figure,value
lmh-base,bench_cycles,22431
lmh-base,bench_throughput_pct,100
lmh-base,bench_workload_end_ns,140667
lmh-base,bench_workload_start_ns,30664.5
lmh-base,cell_area_um2,940122
lmh-base,core_area_um2,5.97905e+06
lmh-base,die_area_um2,6.08671e+06
lmh-base,excepted_endpoints,2472
lmh-base,exceptions,15
lmh-base,hold_slack_ns,0.08562
lmh-base,max_delays_ns,10
lmh-base,period_ns,10
lmh-base,power_mw,161.503
lmh-base,setup_slack_ns,0.638906
lmh-base,synth_cells,56669
lmh-base,timed_endpoints,23068
lmh-base,wire_length_um,3.39521e+06
lmh-compact,bench_cycles,22431
lmh-compact,bench_throughput_pct,100
lmh-compact,bench_workload_end_ns,140667
lmh-compact,bench_workload_start_ns,30664.5
lmh-compact,cell_area_um2,972734
lmh-compact,core_area_um2,4.25587e+06
lmh-compact,die_area_um2,4.34952e+06
lmh-compact,excepted_endpoints,2470
lmh-compact,exceptions,15
lmh-compact,hold_slack_ns,0.080967
lmh-compact,max_delays_ns,10
lmh-compact,period_ns,10
lmh-compact,power_mw,163.522
lmh-compact,setup_slack_ns,0.179941
lmh-compact,synth_cells,56718
lmh-compact,timed_endpoints,23299
lmh-compact,wire_length_um,3.49711e+06
lmh-compact-eco,bench_cycles,22431
lmh-compact-eco,bench_throughput_pct,100
lmh-compact-eco,bench_workload_end_ns,140667
lmh-compact-eco,bench_workload_start_ns,30664.5
lmh-compact-eco,cell_area_um2,972734
lmh-compact-eco,core_area_um2,4.25587e+06
lmh-compact-eco,die_area_um2,4.34952e+06
lmh-compact-eco,excepted_endpoints,2470
lmh-compact-eco,exceptions,15
lmh-compact-eco,hold_slack_ns,0.08292
lmh-compact-eco,max_delays_ns,10
lmh-compact-eco,period_ns,10
lmh-compact-eco,power_mw,163.539
lmh-compact-eco,setup_slack_ns,0.179956
lmh-compact-eco,synth_cells,57399
lmh-compact-eco,timed_endpoints,23317
lmh-compact-eco,wire_length_um,3.50706e+06
lmh-eco,bench_cycles,22431
lmh-eco,bench_throughput_pct,100
lmh-eco,bench_workload_end_ns,140667
lmh-eco,bench_workload_start_ns,30664.5
lmh-eco,cell_area_um2,941772
lmh-eco,core_area_um2,5.97905e+06
lmh-eco,die_area_um2,6.08671e+06
lmh-eco,eco_cells,199
lmh-eco,excepted_endpoints,2472
lmh-eco,exceptions,15
lmh-eco,hold_slack_ns,0.085632
lmh-eco,max_delays_ns,10
lmh-eco,period_ns,10
lmh-eco,power_mw,160.395
lmh-eco,setup_slack_ns,0.639593
lmh-eco,synth_cells,56718
lmh-eco,timed_endpoints,23072
lmh-eco,wire_length_um,3.42351e+06
lmh-fast,bench_cycles,22537
lmh-fast,bench_throughput_pct,100
lmh-fast,bench_workload_end_ns,127464
lmh-fast,bench_workload_start_ns,28462
lmh-fast,cell_area_um2,990387
lmh-fast,core_area_um2,5.97905e+06
lmh-fast,die_area_um2,6.08671e+06
lmh-fast,excepted_endpoints,2472
lmh-fast,exceptions,15
lmh-fast,hold_slack_ns,0.109609
lmh-fast,max_delays_ns,9
lmh-fast,period_ns,9
lmh-fast,power_mw,181.089
lmh-fast,setup_slack_ns,0.091698
lmh-fast,synth_cells,56973
lmh-fast,timed_endpoints,23700
lmh-fast,wire_length_um,3.50889e+06
