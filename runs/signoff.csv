name,figure,value
mvbf_slice,bench_bound_cycles_per_pixel,39.998
mvbf_slice,bench_bound_tile_cycles,2112
mvbf_slice,bench_cycles,22851
mvbf_slice,bench_cycles_per_pixel,39.998
mvbf_slice,bench_subarray_length,4
mvbf_slice,bench_tile_cycles,2214.9
mvbf_slice,cell_area_um2,16938.3
mvbf_slice,core_area_um2,68550.6
mvbf_slice,cycles_per_pixel_per_element,9.9995
mvbf_slice,die_area_um2,69718.3
mvbf_slice,excepted_endpoints,1615
mvbf_slice,exceptions,13
mvbf_slice,hold_slack_ns,0.012191
mvbf_slice,max_delays_ns,1.14286
mvbf_slice,period_ns,1.14286
mvbf_slice,power_mw,83.0469
mvbf_slice,setup_slack_ns,0.02344
mvbf_slice,synth_cells,117077
mvbf_slice,timed_endpoints,57216
mvbf_slice,wire_length_um,769495
