name,figure,value
mvbf_slice,bench_bound_cycles_per_pixel,39.998
mvbf_slice,bench_bound_tile_cycles,2112
mvbf_slice,bench_cycles,22859
mvbf_slice,bench_cycles_per_pixel,39.998
mvbf_slice,bench_subarray_length,4
mvbf_slice,bench_tile_cycles,2214.9
mvbf_slice,cell_area_um2,16943.4
mvbf_slice,core_area_um2,68550.6
mvbf_slice,cycles_per_pixel_per_element,9.9995
mvbf_slice,die_area_um2,69718.3
mvbf_slice,excepted_endpoints,1619
mvbf_slice,exceptions,13
mvbf_slice,hold_slack_ns,0.011613
mvbf_slice,max_delays_ns,1.14286
mvbf_slice,period_ns,1.14286
mvbf_slice,power_mw,82.7424
mvbf_slice,setup_slack_ns,0.024455
mvbf_slice,synth_cells,116833
mvbf_slice,timed_endpoints,57220
mvbf_slice,wire_length_um,770826
