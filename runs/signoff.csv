name,figure,value
bf_partition,bench_beam_cycles_per_sample,8
bf_partition,cell_area_um2,6670.07
bf_partition,core_area_um2,14328.1
bf_partition,die_area_um2,14892.6
bf_partition,excepted_endpoints,0
bf_partition,exceptions,4
bf_partition,hold_slack_ns,0.010143
bf_partition,period_ns,0.7407
bf_partition,power_mw,83.4892
bf_partition,setup_slack_ns,0.011899
bf_partition,synth_cells,35911
bf_partition,timed_endpoints,32128
bf_partition,wire_length_um,211592
whitby_bf,bench_beam_cycles_per_sample,8
whitby_bf,cell_area_um2,2948.69
whitby_bf,core_area_um2,91537.2
whitby_bf,die_area_um2,92933.2
whitby_bf,excepted_endpoints,8
whitby_bf,exceptions,6
whitby_bf,hold_slack_ns,0.007877
whitby_bf,max_delays_ns,0.7407
whitby_bf,period_ns,0.7407
whitby_bf,power_mw,376.256
whitby_bf,setup_slack_ns,0.029797
whitby_bf,synth_cells,10963
whitby_bf,timed_endpoints,18514
whitby_bf,wire_length_um,207087
