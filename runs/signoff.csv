name,figure,value
ulrx,bench_iteration_cycles,32
ulrx,bench_lanes,2
ulrx,bench_solver_window_end_ns,33585
ulrx,bench_solver_window_start_ns,33329
ulrx,bench_tile_cycles,5496
ulrx,bench_tile_window_end_ns,65242
ulrx,bench_tile_window_start_ns,42519
ulrx,cell_area_um2,8357.85
ulrx,core_area_um2,585540
ulrx,die_area_um2,586782
ulrx,excepted_endpoints,1176
ulrx,exceptions,36
ulrx,hold_slack_ns,-0.000124
ulrx,max_delays_ns,13.5
ulrx,period_ns,1
ulrx,power_mw,626.464
ulrx,setup_slack_ns,0.010088
ulrx,synth_cells,48762
ulrx,timed_endpoints,44550
ulrx,wire_length_um,844796
ulrx_part,bench_iteration_cycles,32
ulrx_part,bench_lanes,2
ulrx_part,bench_solver_window_end_ns,33585
ulrx_part,bench_solver_window_start_ns,33329
ulrx_part,bench_tile_cycles,5496
ulrx_part,bench_tile_window_end_ns,65242
ulrx_part,bench_tile_window_start_ns,42519
ulrx_part,cell_area_um2,11024.1
ulrx_part,core_area_um2,38309.7
ulrx_part,die_area_um2,38578.7
ulrx_part,excepted_endpoints,0
ulrx_part,exceptions,8
ulrx_part,hold_slack_ns,0.002313
ulrx_part,lane_tile_cycles,10992
ulrx_part,period_ns,1
ulrx_part,power_mw,75.44
ulrx_part,setup_slack_ns,0.0095
ulrx_part,synth_cells,79668
ulrx_part,timed_endpoints,50347
ulrx_part,wire_length_um,547901
