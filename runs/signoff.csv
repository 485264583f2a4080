name,figure,value
ulrx_part,bench_iteration_cycles,32
ulrx_part,bench_lanes,2
ulrx_part,bench_solver_window_end_ns,33585
ulrx_part,bench_solver_window_start_ns,33329
ulrx_part,bench_tile_cycles,5496
ulrx_part,bench_tile_window_end_ns,65242
ulrx_part,bench_tile_window_start_ns,42519
ulrx_part,cell_area_um2,11011.3
ulrx_part,core_area_um2,38309.7
ulrx_part,die_area_um2,38578.7
ulrx_part,excepted_endpoints,0
ulrx_part,exceptions,8
ulrx_part,hold_slack_ns,0.005968
ulrx_part,lane_tile_cycles,10992
ulrx_part,period_ns,1
ulrx_part,power_mw,75.4099
ulrx_part,setup_slack_ns,0.012416
ulrx_part,synth_cells,79668
ulrx_part,timed_endpoints,50348
ulrx_part,wire_length_um,546652
