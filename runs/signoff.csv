name,figure,value
ulrx_part,bench_iteration_cycles,32
ulrx_part,bench_lanes,2
ulrx_part,bench_solver_window_end_ns,32510
ulrx_part,bench_solver_window_start_ns,32254
ulrx_part,bench_tile_cycles,5496
ulrx_part,bench_tile_window_end_ns,64715
ulrx_part,bench_tile_window_start_ns,41999
ulrx_part,cell_area_um2,12108.2
ulrx_part,core_area_um2,37914.1
ulrx_part,die_area_um2,38181.7
ulrx_part,excepted_endpoints,0
ulrx_part,exceptions,8
ulrx_part,hold_slack_ns,-0.002375
ulrx_part,lane_tile_cycles,10992
ulrx_part,period_ns,1
ulrx_part,power_mw,78.1431
ulrx_part,setup_slack_ns,-0.097059
ulrx_part,synth_cells,79615
ulrx_part,timed_endpoints,46775
ulrx_part,wire_length_um,547762
