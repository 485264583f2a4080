run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
part_place_1,ulrx_part,repair after global placement,-1.5,-3.3,-14.1,not routed,not routed,24456,ideal clocks; no scan; RTL of the first full synthesis
top_floorplan_1,ulrx,pins,not timed,not timed,not timed,not routed,not routed,not placed,outline derived again from the partition abstract; placement not run
