name,figure,value
bf_partition,bench_beam_cycles_per_sample,8
bf_partition,cell_area_um2,6509.4
bf_partition,core_area_um2,14328.1
bf_partition,die_area_um2,14892.6
bf_partition,excepted_endpoints,0
bf_partition,exceptions,4
bf_partition,hold_slack_ns,0.010046
bf_partition,period_ns,0.7407
bf_partition,power_mw,83.4793
bf_partition,setup_slack_ns,0.044045
bf_partition,synth_cells,37379
bf_partition,timed_endpoints,32128
bf_partition,wire_length_um,213030
bf_partition_grade,bench_beam_cycles_per_sample,8
bf_partition_grade,cell_area_um2,6509.4
bf_partition_grade,core_area_um2,14328.1
bf_partition_grade,die_area_um2,14892.6
bf_partition_grade,excepted_endpoints,0
bf_partition_grade,exceptions,4
bf_partition_grade,hold_slack_ns,0.010046
bf_partition_grade,period_ns,0.666667
bf_partition_grade,power_mw,90.4127
bf_partition_grade,setup_slack_ns,0.013636
bf_partition_grade,synth_cells,37379
bf_partition_grade,timed_endpoints,32128
bf_partition_grade,wire_length_um,213030
whitby_bf,bench_beam_cycles_per_sample,8
whitby_bf,cell_area_um2,2577.53
whitby_bf,core_area_um2,91537.2
whitby_bf,die_area_um2,92933.2
whitby_bf,excepted_endpoints,10
whitby_bf,exceptions,6
whitby_bf,hold_slack_ns,0.006813
whitby_bf,max_delays_ns,0.7407
whitby_bf,period_ns,0.7407
whitby_bf,power_mw,375.312
whitby_bf,setup_slack_ns,0.061542
whitby_bf,synth_cells,11022
whitby_bf,timed_endpoints,18517
whitby_bf,wire_length_um,195972
whitby_bf_grade,bench_beam_cycles_per_sample,8
whitby_bf_grade,cell_area_um2,2577.53
whitby_bf_grade,core_area_um2,91537.2
whitby_bf_grade,die_area_um2,92933.2
whitby_bf_grade,excepted_endpoints,10
whitby_bf_grade,exceptions,6
whitby_bf_grade,hold_slack_ns,0.006813
whitby_bf_grade,max_delays_ns,0.666667
whitby_bf_grade,period_ns,0.666667
whitby_bf_grade,power_mw,405.807
whitby_bf_grade,setup_slack_ns,0.017718
whitby_bf_grade,synth_cells,11022
whitby_bf_grade,timed_endpoints,18517
whitby_bf_grade,wire_length_um,195972
