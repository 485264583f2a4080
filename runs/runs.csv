run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
part_place_1,ulrx_part,repair after global placement,-1.5,-3.3,-14.1,not routed,not routed,24456,ideal clocks; no scan; RTL of the first full synthesis
top_floorplan_1,ulrx,pins,not timed,not timed,not timed,not routed,not routed,not placed,outline derived again from the partition abstract; placement not run
part_synth_2,ulrx_part,synthesis,-52.2,-2330.9,not timed,not routed,not routed,19195,seven synthesis settings compared; netlist slack without wires; flat -noabc with Brent-Kung chosen at 75626 cells
part_place_2,ulrx_part,repair after global placement,-73.3,-30022.1,-7.6,not routed,not routed,20378,flat synthesis with ABC's generic pass and Kogge-Stone; scan flops and 8 stitched chains; ideal clocks
top_place_2,ulrx,global placement,not timed,not timed,not timed,not routed,not routed,not placed,62220 cells against a ceiling of 42000; netlist worst -418.4 ps in the solver; GPL-0305 in the hub fence; against the partition of part_place_2
ci_flow_1,ulrx_part,global placement,not timed,not timed,not timed,not routed,not routed,not placed,make ci-flow passed in 329 s on 3 threads; placement not timing-driven
part_place_3,ulrx_part,repair after global placement,-45.1,-8404.4,-0.7,not routed,not routed,21188,flat -noabc synthesis with Brent-Kung carries (75626 cells); scan flops and 8 stitched chains; ideal clocks
top_place_3,ulrx,repair after global placement,-588.8,-294680.8,-5.8,not routed,not routed,316179,placement blockages instead of the hub fence; repair with the blockages made soft; 62220 cells; worst in the solver u_dot; hub slot 9.2 %
