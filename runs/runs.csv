run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
part_place_1,ulrx_part,repair after global placement,-1.5,-3.3,-14.1,not routed,not routed,24456,ideal clocks; no scan; RTL of the first full synthesis
top_floorplan_1,ulrx,pins,not timed,not timed,not timed,not routed,not routed,not placed,outline derived again from the partition abstract; placement not run
part_synth_2,ulrx_part,synthesis,-52.2,-2330.9,not timed,not routed,not routed,19195,seven synthesis settings compared; netlist slack without wires; flat -noabc with Brent-Kung chosen at 75626 cells
part_place_2,ulrx_part,repair after global placement,-73.3,-30022.1,-7.6,not routed,not routed,20378,flat synthesis with ABC's generic pass and Kogge-Stone; scan flops and 8 stitched chains; ideal clocks
top_place_2,ulrx,global placement,not timed,not timed,not timed,not routed,not routed,not placed,62220 cells against a ceiling of 42000; netlist worst -418.4 ps in the solver; GPL-0305 in the hub fence; against the partition of part_place_2
ci_flow_1,ulrx_part,global placement,not timed,not timed,not timed,not routed,not routed,not placed,make ci-flow passed in 329 s on 3 threads; placement not timing-driven
part_place_3,ulrx_part,repair after global placement,-45.1,-8404.4,-0.7,not routed,not routed,21188,flat -noabc synthesis with Brent-Kung carries (75626 cells); scan flops and 8 stitched chains; ideal clocks
top_place_3,ulrx,repair after global placement,-588.8,-294680.8,-5.8,not routed,not routed,316179,placement blockages instead of the hub fence; repair with the blockages made soft; 62220 cells; worst in the solver u_dot; hub slot 9.2 %
part_cts_1,ulrx_part,clock tree and repair at SS and FF,-99.5,-8024.3,-12.8,not routed,not routed,22057,SRAM clocks on ungated leaves; setup repair with both corners 65 min; shift and mbist hold repaired
top_place_4,ulrx,repair after global placement,-319.6,not read,-4.4,not routed,not routed,314463,registered solver selects and shared multiplier (52843 cells with 5284 buffers); worst in the CORDIC and lag sums; slack read again with scan budgets of 100 ps
top_cts_1,ulrx,clock tree and repair at SS and FF,-263.4,-129874.5,14.7,not routed,not routed,315349,tree balanced to the partition abstract's insertion delay; 8048 hold buffers; setup repair limited to the worst paths
part_grt_1,ulrx_part,global route and repair,-119.2,-17984.8,10.0,0,not routed,22102,no overflow; setup repair on a fifth of the endpoints for 80 min moved WNS by 0.6 ps; stage stopped at its reports by an edit of the running script
part_grt_2,ulrx_part,global route and hold repair,-119.8,-28115.9,10.0,0,not routed,22074,no overflow (24 % of resources); 692911 um of wire; hold repair only
top_grt_1,ulrx,global route,-316.5,-184763.4,10.1,0,not routed,315393,no overflow (8.4 % of resources); hold repair only
part_route_1,ulrx_part,detailed route and final,-97.1,not read,-2.4,0,4,22074,64 iterations in 8591 s; 4 M4 markers at stacked SRAM pins; slack from signoff_1
top_route_1,ulrx,detailed route,not timed,not timed,not timed,0,20137,not routed,stopped in the second iteration for lack of memory while the partition routed
signoff_1,ulrx_part,whole sign-off,-97.1,-10420,-2.4,0,0,22074,"first whole run; fails slack, electrical (scan_en unbuffered), structure (test_mode) and gatesim (stuck-bit run)"
ci_2,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,7 passed 0 failed in 864 s on 12 threads; coverage on at both levels
top_route_2,ulrx,detailed route (stopped),-679.7,not read,10.0,0,29635,314490,old solver against the routed partition of route_1; clock arrival 346 to 758 ps; first DRT iteration 60 min on 12 threads at 18.8 GB; stopped in the second
part_proof_1,ulrx_part,synthesis and RTL proof,not timed,not timed,not timed,not routed,not routed,19273,rtl check passes on the synthesized netlist (7085 of 7486 registers proved; 401 on random runs); arrays mapped word by word; duplicate equalizer registers removed; -nofsm dropped; 75975 logic cells
part_place_4,ulrx_part,repair after global placement,-4.5,-64.1,-6.2,not routed,not routed,20730,a register for each of the eight products in every multiplier lane; 80244 synthesized cells with 7810 flops (was 81031 and 7490 at -65.6 ps); ideal clocks; worst in lane 0 from a_im_q to im_re_hi
solver_area_1,ulrx,synthesis,not timed,not timed,not timed,not routed,not routed,6401,clock gates on 2339 flops of the solver and the coefficient generator and the generator on the solver's phasor unit; 52241 own cells (was 58265); worst standalone arrival 651 ps (solver) and 679 ps (generator)
part_place_5,ulrx_part,repair after global placement,-65.6,-11091.9,-7.6,not routed,not routed,21385,commit 96c3c25 (before the registered products); 81031 cells; outline 135.324 x 284.85 um with the stacked-macro gap
part_cts_2,ulrx_part,clock tree and repair at SS and FF,-76.7,-6863.7,-21.5,not routed,not routed,22179,SRAM clock pins on leaves 4.0 to 29.8 um away; no SRAM moved to an earlier tap; 1429 hold buffers
part_grt_3,ulrx_part,global route and hold repair,-118.6,-31063.9,8.5,0,not routed,not read,no overflow (23.8 % of resources); worst paths in the multiplier lanes
part_route_2,ulrx_part,detailed route and final,-95.9,-13070,9.4,0,0,22228,converged to 0 markers in 3223 s on 8 threads (27.8 GB); slack from signoff_2
signoff_2,ulrx_part,whole sign-off,-95.9,-13070,9.4,0,0,22228,22 passed; fails structure (port buffer short) and record; open slack (multiplier lanes) and electrical (3 SE pins over 320 ps and tile_pass); routing and IR (0.600 %) pass
ci_3,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,7 passed 0 failed in 922 s on a loaded machine; coverage and mutants pass at both levels
top_place_5,ulrx,repair after global placement,-5.7,-16.1,-5.8,not routed,not routed,317580,commit 388b55e with the reworked solver against the partition of part_route_2; no solver path fails
top_cts_2,ulrx,clock tree and repair at SS and FF,-200.5,-7789.7,14.8,not routed,not routed,not read,register clock arrival 364 to 845 ps; 9674 hold buffers; failures at the partition boundary and in hub stage registers
top_grt_2,ulrx,global route and hold repair,-160.5,-23157.3,9.7,0,not routed,not read,no overflow (9.6 % of resources); 1195464 um of wire
part_place_6,ulrx_part,repair after global placement,-4.9,-20.3,-7.6,not routed,not routed,20867,commit 08d4b1d with registered products and proof fixes; 80323 cells; outline 136.080 x 284.04 um
top_place_6,ulrx,repair after global placement,-274.4,-431.2,-5.6,not routed,not routed,318637,commit 08d4b1d against part_place_6; worst at u_part4 scan_in from the west edge; solver -1.6 ps
part_place_7,ulrx_part,repair after global placement,-4.9,-20.6,20.4,not routed,not routed,not read,commit 2a3c02d; 185 input and 86 output port buffers; repaired from the synthesis and placement of part_place_6
part_cts_3,ulrx_part,clock tree and repair at SS and FF,-34.4,-126.4,14.9,not routed,not routed,not read,hold passes with the port buffers; tile_data port registers clocked 56 ps ahead of the mean at SS
top_place_7,ulrx,repair after global placement,-8.7,-21.9,21.1,not routed,not routed,317957,commit 2a3c02d with the solver's clock gates and shared phasor (52241 cells); worst at two west-edge scan outputs; solver -1.5 ps
ci_4,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,commit e31656d with the solver clock gates; 7 passed 0 failed in 1140 s beside a detailed route and two placements; coverage 98.3 and 96.6 % at the top
top_cts_3,ulrx,clock tree and repair,-48.8,-15775.3,-43.9,not routed,not routed,319903,partition pins driven in the spine and delayed to the flops' mean less the insertion midpoint (538 to 554 ps against flops at 790 to 920 ps); slice registers on flop enables; east scan ports for u_part2 to u_part4; hold at FF left at the scan inputs of u_part4 (121 hold buffers); slice and reset RTL not merged (mutant draw 25 of 30)
top_route_3,ulrx,detailed route (stopped),-160.5,-23157.3,9.7,0,1414,not read,markers 23920 to 1414 in 12 iterations and flat from the fourth; stopped; the first attempt was killed for lack of memory
solver_noise_1,ulrx,RTL unit bench and sign-off function checks,not timed,not timed,not timed,not routed,not routed,not placed,noise fallback of DR48 (T at or below 2.52); 820-cycle solve kept; both levels pass lock design bench coverage mutants (top 27 of 30 and 18 of 20; partition 29 of 30 and 20 of 20); 53632 synthesized top cells; standalone solver mapping 678 ps worst
ci_5,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,commit 827a2c2 with the noise fallback; 7 passed 0 failed in 961 s beside a detailed route and a clock tree run
top_place_8,ulrx,repair after global placement,-1.3,-3.0,22.4,not routed,not routed,not read,commit ab3148e with east-edge scan ports for u_part2 to u_part4
top_cts_4,ulrx,clock tree and repair at SS and FF,-171.3,-56889.3,14.3,not routed,not routed,not read,tree corrections without the slice RTL; worst at the tile slice's clock gate enable; 8211 hold buffers
top_slices_1,ulrx,synthesis,not timed,not timed,not timed,not routed,not routed,6732,result and egress slices back on clock gates (10 gates); 55291 cells against 58342 with flop enables in every slice; area of the top's own cells without the partitions; record FIFO survivor shown to be invisible at the ports
top_slices_2,ulrx,synthesis,not timed,not timed,not timed,not routed,not routed,6889,slice and reset RTL of top_cts_3 merged with the noise fallback; 56721 cells; mutants 27 of 30 and 18 of 20 with the noise-limit slots of test=solver (26 of 30 before); partition 29 of 30 and 20 of 20; coverage 98.4 and 96.9 %
eco_1,ulrx_part,ECO on the routed database,-87.6,-6068.1,9.4,0,0,22228,"part_route_2 database; 955 Vt swaps and no rerouted net; from -95.9 and -13695.3 ps; 264 s on 4 threads (4.0 GB); a run with sizing stopped in detailed route at 29.7 GB"
part_route_3,ulrx_part,sign-off of the final database,-67.4,-1289.0,-30.2,0,0,11767,"signoff_part3: 23 checks pass; hold budget of 100 ps on functional inputs; setup miss in the lane compare and operand select; hold -6.3 ps at FF on one SRAM input and -30.2 ps in shift (constraints since moved); 0 router markers, IR 0.55 and 0.54 % at 76.6 mW"
ci_6,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,commit 1fb0450 with the slice RTL and the partition port budgets; 7 passed 0 failed in 926 s beside a top detailed route and a top clock tree run
part_lanes_1,ulrx_part,synthesis,118.9,0.0,not timed,not routed,not routed,19354,"registered RE flags and operand selects in the equalizer; netlist slack without wires, operand registers 346.1 ps against 153.0; 79676 cells against 80323; tile_cycles 5496 unchanged; mutants 29 of 30 and 20 of 20, top 27 of 30 and 18 of 20; coverage 100.0 and 100.0 %; not placed or routed"
ci_7,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,commit 2570f0b with the registered lane selects; 7 passed 0 failed in 834 s beside a top detailed route and a top clock tree run
top_place_5,ulrx,repair after global placement,-4.8,-69.6,34.1,not routed,not routed,not read,"target density 0.8 against 0.6 (-164.8 ps, TNS -126255.2 ps, 2975 failing endpoints before repair); stage scripts run by hand in a scratch folder"
top_cts_5,ulrx,clock tree and repair at SS and FF,-4.3,-13.0,14.5,0,not routed,319983,"density 0.8; 6616 hold buffers; -177.3 ps after global routing (TNS -27789.0 ps, hold +4.6 ps, no overflow), where setup is not repaired"
top_route_4,ulrx,detailed route and final,-301.6,-358429.8,-1.1,0,0,not read,"density 0.6; pins at the wire width; 0 markers after 20 iterations (41447 at the first) in 9714 s; WNS, TNS and hold from global routing; GDS written; flat timing -401.2 ps setup and -18.6 ps hold"
top_grt_repair_1,ulrx,global route and repair,-109.0,-4458.2,8.8,0,not routed,not read,"trial on the tree database of top_cts_5 in a scratch session; setup repair took -102.5 to -29.1 ps (TNS -268.9 ps) in 823 s, then two hold buffers on in_valid made -109.0 ps; not saved"
top_rtl_check_1,ulrx,synthesis and RTL proof,not timed,not timed,not timed,not routed,not routed,6860,"rtl check passes on a fresh top synthesis (7387 of 7404 registers proved, 17 on random runs) with arrays mapped to flops first and three constant RTL bits dropped; the routed top of top_route_4 fails 362 of 7400; 56427 synthesized cells"
part_route_4,ulrx_part,sign-off of the final database,11.8,0.0,3.8,0,0,11349,"signoff_part4 on commit c7b1f60: 25 checks pass incl. slack in every mode; setup repair at global routing (-45.6 to -6.2 ps); 0 router markers after 5 iterations in 4319 s on six threads; misses: slew on one scan-enable net (346.5 ps against 320, 10 pins) and one clock pin at TT (63.4 ps against 60); IR 0.523 and 0.660 %; 75.4 mW"
top_signoff_1,ulrx,sign-off checks in groups on the routed top,-401.2,-571200.0,-10.2,0,not judged,not read,"top_route_4 database (density 0.6) with 44 clock-gate delay nets and buffers renamed; function, equiv, structure, crossings (5 entries), placement, grid, macros, power, parasitics, corners pass; slack fails (3461 endpoints at SS; hold -10.2 ps FF, -64.9 ps shift); 241 pins over the slew limit; rtl fails on synthesis naming (fixed since); DRC, LVS and the routing check not run (memory)"
ci_8,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,commit c7b1f60 with setup repair at global routing; 7 passed 0 failed in 860 s beside a partition detailed route
ci_9,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit fe6afcc with the top synthesis mapping register arrays first and the gold and parser RTL change; 7 passed 0 failed in 943 s beside the top sign-off timing run"
top_tree_skew_1,ulrx,clock tree and repair at SS and FF,-38.2,-645.6,13.2,not read,not routed,319408,"register groups at the spine's ends and clock gates on the register tree's trunk; hub skew 48.8 ps at SS and 33.0 ps at FF after the stage (85.0 and 57.0 in top_cts_5) and 53.3 and 39.0 ps after a scratch global route (150.3 and 108.7); 6461 hold buffers (13821 in the database of top_cts_5); that route without repair at -93.2 ps setup and -6.1 ps hold on 9 endpoints; partition stage unchanged"
top_size_1,ulrx,synthesis,not timed,not timed,not timed,not routed,not routed,6281,"two shared shifters in the solver, seven folded correlation sums read through the summer's own selects, the generator on both products of a lane, the ratio test on the multiplier; 48581 cells as sign-off counts them (53412 on a fresh synthesis before); bench 16 of 16, mutants 27 of 30 and 17 of 20, coverage 98.45 and 96.92 %; worst standalone arrival 660 ps (solver), 511 ps (generator); results, solve time and model unchanged"
top_size_2,ulrx,synthesis,not timed,not timed,not timed,not routed,not routed,5966,"solver multiplier unit of three products under a new iteration schedule (architecture change), grid frame reslotted, grid's partial sums in the iteration's accumulator, generator DMRS angles from the weight's number, one adder for 3 theta_i; 45948 cells as sign-off counts them (48581 before); bench 16 of 16, mutants 27 of 30 and 18 of 20, coverage 98.46 and 96.92 %; worst standalone arrival 661.3 ps (solver), 539.3 ps (generator), hub 747.2 ps; results, solve time, iteration length and model unchanged; spine slice clock gates evaluated and not taken"
part_route_5,ulrx_part,sign-off of the final database,20.6,0.0,5.7,0,0,11393,"signoff_part5 on commit a35db6c: SIGNOFF PASS, 28 checks; clock buffers over 65 ps at SS sized up at the tree (3), slew repair margin 25 % and hold margin 16 ps at global routing (-4.1 ps, hold +12.9 ps there); 0 router markers after 5 iterations in 3587 s on six threads; clock pin slew 50.4 ps at TT; IR 0.521 and 0.648 %; 75.5 mW"
top_place_6,ulrx,repair after global placement,-1.6,-6.4,30.2,not routed,not routed,316905,"RTL of the size changes (commit dae5118) placed at density 0.8 against the views of part_route_5; worst in the multiplier's second stage (saved_sum), the hub path of DR53 not among the worst; ideal clocks"
ci_10,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit d739b97 with the size changes of top_size_1 and top_size_2 and the clock slew, case analysis and buffer removal changes of the flow; 7 passed 0 failed in 926 s beside a top detailed route on eight threads"
top_route_5,ulrx,detailed route (ECO failed),-51.6,-2535.3,-10.9,0,0,not read,"RTL of commit a35db6c with the flow of f7c4303 (clock pin slew pass, all case analysis lifted for repair, buffers without loads removed); global route -10.3 ps, TNS -28.6 ps, hold +11.6 ps, no overflow; 0 router markers after 6 iterations in 6324 s on eight threads (16.7 GB); ECO on its own extraction -51.6 to -23.8 ps by 811 Vt swaps and 23 hold buffers, then its reroute stopped on DRT-1231 (u_hub/u_bank_manager/solver_start_reg/SI) after 59 minutes; no ECO database"
ci_11,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit b0d7dbb, the session's landing candidate; 7 passed 0 failed in 871 s beside the top's ECO reroute on eight threads"
eco_2,ulrx,ECO on the routed top of top_route_5,-32.6,-53.8,0.0,0,0,not read,"ECO stage alone on the routed database of top_route_5 (RTL of commit a35db6c) with the views of part_route_5, on four threads in 1243 s and 14.6 GB; 811 Vt swaps and 23 hold buffers as before, 46 changed nets routed with all other nets deleted and their wires within 5 um as obstructions, 3 markers left, then 49 nets routed to 0 markers; the other 76548 nets keep their wires and guides; setup -51.6 to -32.6 ps at SS, hold -10.9 to 0.0 ps at FF, from the stage's own extraction"
top_ir_1,ulrx,IR check of the routed top of top_route_5,not timed,not timed,not timed,0,not read,not read,"sign-off's ir check alone with each partition at its own run's 75.46 mW (626.7 mW, estimate): VDD 4.58 %, VSS 5.52 % against 1.7 %; per-instance sums 3.54 to 5.50 % against 2.4 %; top cells alone 2.97 and 3.16 % at a spine repeater bank; new grid (M5 5.4 um, M7 pairs 2.43 um, M8 and M9 2 um pairs 6.25 um) 7.0 and 8.2 mV at the partitions in OpenROAD's solver after the grid stage"
top_route_6,ulrx,final after the ECO stage,7.9,0.0,-1.8,0,0,318076,"frozen RTL (add8801), views with derated input checks and an 80 ps input slew limit from global routing on, old grid; tree -20.6 ps and 5361 hold buffers; global route -0.4 ps, TNS -0.4 ps, hold +11.8 ps, 2550 slew buffers at the partition pins, no overflow; detailed route 6510 s on eight threads (18.5 GB) with one marker left at the notch; ECO of commit 4aaae05: 231 Vt swaps, 17 hold buffers, 34 nets routed to 0 markers in 614 s; figures of the final stage's own extraction"
top_place_7,ulrx,repair after global placement,-0.4,-0.4,29.3,not routed,not routed,317172,"frozen RTL with the denser top grid of commit 6882bce (M5 5.4 um, M7 pairs 2.43 um, M8 and M9 2 um pairs 6.25 um) and the corrected partition views from the start; 788 slew misses mended with 1232 buffers at placement (271 nets on the old views); grid stage 928 s; ideal clocks; tree stage still running at the end of the session"
ci_12,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit 74e3a72 with the corrected partition views, the ECO stage that routes only its changes, the denser top grid and the RTL freeze; 7 passed 0 failed in 956 s beside the top's sign-off and flat timing"
ci_13,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit 947596b, the session's landing candidate; 7 passed 0 failed in 943 s beside the top's sign-off and a top placement"
part_route_6,ulrx_part,sign-off of the final database,21.6,0.0,6.1,0,0,11393,"signoff_part6: the partition rebuilt from a clean checkout of commit d4a62f5 in an empty build folder, SIGNOFF PASS with 29 checks in 49 minutes; figures through global routing equal part_route_5; detailed route 0 markers after 5 iterations on seven threads in 4158 s (29.0 GB); ECO nothing to repair; IR 0.523 and 0.648 %"
scan_order_1,ulrx_part,clock tree,10.2,0.0,15.0,not routed,not routed,not read,"trial: chains ordered by clock net, from the global placement of part_route_6 on two threads; 1432 hold buffers at the tree against 6661, links across clock nets 4181 to 200, chain length 21673 to 32720 um; not in the flow"
ci_14,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit bb7bb75 (abstract with the views' input corrections, partition views chosen by stage, make signoff with the partition's sign-off beside the top's build); 7 passed 0 failed in 1003 s beside the top's detailed route"
scan_order_1,ulrx,clock tree,-23.4,-125.5,13.2,not routed,not routed,not read,"trial: chains ordered by clock net, from the global placement of top_route_7 on six threads against the abstract; 2252 hold buffers at the tree against 5959, hold +13.2 ps against -8.3 ps, links across clock nets 2841 to 160, chain length 50014 to 42117 um; tree stage 2231 s; not in the flow"
top_route_7,ulrx,final after the ECO stage,3.1,0.0,0.1,0,0,318010,"frozen RTL with the denser grid rebuilt from a clean checkout of commit d4a62f5 (abstract with the views' corrections through the test-mode stages, routed views from global routing on); placed -1.0 ps; tree -18.3 ps and 5959 hold buffers; global route +0.7 ps, TNS 0, hold +12.6 ps, 453 slew buffers, no overflow, 1425 s; detailed route 8715 s on eight threads (23.4 GB), 0 markers after 7 passes; ECO 237 Vt swaps, 2 cells, 4 nets, 0 markers; figures of the final stage's own extraction; 68461 cells"
top_route_7,ulrx,sign-off IR alone on the routed top,not timed,not timed,not timed,0,not run,not read,"signoff --only ir on 12_route.odb with the partition report of signoff_part6 (626 mW, estimate): VDD 1.203 %, VSS 1.421 % against 1.7 %, worst at the register tree's root buffer; per-instance sums 1.18 to 1.79 % against 2.4 %"
ci_15,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit 7957bab, the landing candidate (code as bb7bb75, records, README, grid plan and pending rows after it); 7 passed 0 failed in 944 s"
so_top8,ulrx,sign-off groups on the routed top,3.1,0.0,0.1,0,not run,318010,"signoff --only on top_route_7 before its ECO round, commit d25697a: function, logic, placement, macros, grid and routing pass (rtl 21452 points, 15 on random cycles), size open at 45948 cells; slack passes in every mode at SS TT FF (setup +3.1 ps SS, hold +0.1 ps FF), clocks pass (clock pin slew 55.1 ps at TT), IR 1.177 and 1.423 %, power 626.2 mW (estimate); electrical fails on u_part0/coef_data[9] at 86.1 ps against 80 ps; DRC and LVS not run"
top_eco_1,ulrx,final after a second ECO round,3.5,0.0,0.1,0,0,318012,"the ECO stage of commit d07a729 on the routed database of top_route_7: 59 registers behind partition outputs repaired with 20 ps of hold uncertainty, 11 hold buffers, 5 slew buffers on 6 nets, 237 Vt swaps, 32 nets routed again in one attempt, 0 markers; ECO 1216 s and final 2225 s on six threads; figures of the final stage's own extraction"
mutants_1,both,function checks,not timed,not timed,not timed,not routed,not routed,not placed,"bench check that a solve waits for the tiles open at the end of its pass one (commit 510dcd9): partition mutants 30 of 30 and 20 of 20 (29 before), top 27 of 30 and 18 of 20 unchanged, coverage unchanged; five top survivors read as not visible at the ports"
ci_16,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit d07a729 (layout pictures from OpenROAD's outlines, bench check of solves between tiles, ECO stage with hold margin behind partition outputs and slew repair); 7 passed 0 failed in 1620 s beside the top's DRC on ten threads and sign-off timing on four"
top_signoff_2,ulrx,sign-off groups after the ECO round,3.5,0.0,0.1,0,68,318012,"on top_eco_1 from commit d07a729: timing group passes in every mode at SS TT FF (setup +3.5 ps SS, hold +0.1 ps FF), electrical and clocks pass; LVS and levels pass; DRC 68 M9.L.1 markers at the north ends of the east arm's M9 straps (supply pin shapes 1 to 22 nm off their straps in the written DEF) in 1193 of 5963 windows, 8193 s; flat timing passes in every mode and corner (hold +0.1 ps FF func, +6.0 ps FF shift)"
signoff_part7,ulrx_part,whole sign-off with the present bench,21.6,0.0,6.1,0,0,38579,"signoff run signoff/ulrx_part.toml on the build of part_route_6 from commit 24812a5 (bench check of solves between tiles): SIGNOFF PASS with 29 checks in 48.5 minutes on six cores; mutants 30 of 30 and 20 of 20, gatesim 24 of 24, IR 0.523 and 0.648 %"
ci_17,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit 6500048, the landing candidate (code as d07a729, records, README and pending rows after it); 7 passed 0 failed in 921 s"
ci_18,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit cf83c40 (top supply pins kept on their straps and checked, chains ordered by clock net, top routing on 12 threads); 7 passed 0 failed in 953 s beside the partition build of the release run on eight threads"
release_1,ulrx_part,whole sign-off of the release build,12.4,0.0,6.0,0,0,38579,"make signoff from a clean clone of commit cf83c40, then 7399a4a with the same final DEF and views; SIGNOFF PASS with 27 checks (lock N/A, clone without the lock folder beside it) and again with 28 (lock passes); 1432 hold buffers at the tree, 84586 placed cells, IR 0.523 and 0.660 %, scan shift passes 8 chains"
release_1,ulrx,final stage of the release build,5.0,0.0,0.2,0,not run,317740,"make signoff from commit cf83c40 and, after eco_swap, 7399a4a: 1195 hold buffers at the tree (5959 before), 0 router markers, ECO -1.3 ps SS on one endpoint, eco_swap one Vt swap to +5.0 ps; flow figures after extraction; 282 supply pin boxes on straps; sign-off not run on the top"
ci_19,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit 7399a4a (stage eco_swap); 7 passed 0 failed in 726 s beside the release build"
ci_20,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit 4460fd6, the landing candidate (flow as 7399a4a; records, README and pending rows after it); 7 passed 0 failed in 709 s"
ci_21,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit a828ab8 (ECO hold margin behind partition outputs raised to 18 ps); 7 passed 0 failed in 684 s beside the top's ECO stage"
release_2,ulrx_part,whole sign-off again on the GDS without dates,12.4,0.0,6.0,0,0,38579,"release build at commit 457f7cb; eco to views rerun by the ECO script change with the same final DEF and views; GDS written again without dates; SIGNOFF PASS with 28 checks, recorded figures equal to release_1"
release_2,ulrx,sign-off of the top after the second ECO round,5.0,0.0,0.2,0,0,317744,"release build at commit a828ab8: ECO with 26 ps hold uncertainty on 124 registers behind partition outputs, 214 cells added (159 before); flat timing passes (hold -1.5 ps before); sign-off in three runs: every check passes but size (levels, power and IR again after the GDS without dates; DRC 0 markers beyond stock classes in 1193 of 5963 windows, LVS passes)"
ci_22,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit 457f7cb (GDS written again without dates); 7 passed 0 failed in 769 s beside the top's power and IR sign-off"
ci_23,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit 9eaa791, the landing candidate (flow as 457f7cb; records, README and pending rows after it); 7 passed 0 failed in 782 s"
ci_24,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit 6f112ed (bench cases for the register response across a core reset and the pass cuts, own check of the BIST select window); 8 passed 0 failed in 835 s"
release_3,ulrx_part,sign-off before the swap stage's change,-6.8,-9.1,8.8,0,0,38579,"release build of the mended RTL from a clean clone of commit 7ef3d53: 79668 synthesized cells, 1031 hold buffers at the tree, detailed route 3911 s with 0 markers; every check passes but slack, setup -6.8 ps at SS in mbist on 2 of 16696 endpoints (u_mbist.element[0]_reg to tile store wd_in[126]), which the swap stage did not time"
release_3,ulrx_part,whole sign-off after the swap stage's change,9.5,0.0,2.3,0,0,38579,"eco_swap of commit 2615d82 times the BIST paths to the SRAMs: 314 Vt swaps, -176.4 to +9.5 ps on the union of func and mbist; LEF equal, Liberty views changed; SIGNOFF PASS with 28 checks in 4985 s at -j 3; hold +2.3 ps at FF on tile_word_data[118] to a tile store macro (+8.8 ps before); IR 0.519 and 0.502 %; power 75.44 mW (estimate); mutants 30 of 30 and 20 of 20"
ci_25,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit 25bfab9 (flat timing logs the BIST select paths, testbench notes, ECO routing after six passes); 8 passed 0 failed in 714 s"
release_3,ulrx,final and sign-off of the top,10.1,0.0,-0.1,0,51,317221,"top of the mended RTL: 48770 synthesized cells; placement repair -2.1 ps; tree -20.7 ps with 2441 hold buffers; global route +1.7 ps, hold +12.1 ps, no overflow, 1043 s; detailed route 4712 s, 0 markers; ECO 273 Vt swaps and 369 cells, its pass 6 killed three times for memory, 51 router markers after four attempts with a limit of five passes; eco_swap 10 swaps; sign-off of logic, function and timing: hold -0.124 ps at FF on one scan link, slew 327.6 ps at FF on 12 scan enable pins, the rest passes; routing, power, IR, DRC and LVS not run; flat timing hold -0.1 ps at FF; BIST select +42.4 ps setup and +82.2 ps hold"
ci_26,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit e2d2a53 (ECO router pass limit of five, records of release_3); 8 passed 0 failed in 703 s beside the top's sign-off"
ci_27,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit b2ebdb4 (ECO routing of the whole die, hold margin 2 ps, top slew margin a quarter); 8 passed 0 failed in 726 s"
eco_3,ulrx,ECO on the routed top of release_3,2.0,0.0,-3.1,0,0,317875,"commit b2ebdb4 on release_3's 12_route.odb: 273 Vt swaps, 439 hold buffers, 94 slew buffers in 93 nets; 1052 nets routed again with every other net live in one attempt, 50 min, 3020 to 0 markers, 22.1 GB at most on 12 threads; stage 3590 s; no slew over the limit; extracted hold -3.1 ps at FF on the scan link from u_spine/bist_fail[4]_reg"
eco_3,ulrx,Vt swap and final,5.1,0.0,2.3,0,0,317875,"commit 72b8521: 4 Vt swaps for hold on extracted parasitics (hold FF -3.1 to +2.3 ps), 1 for setup (SS +2.0 to +5.1 ps); final 1620 s; partition final DEF, netlist, GDS and views byte-identical to release_3"
eco_3,ulrx,sign-off of the top by groups,9.7,0.0,2.3,0,not run,317875,"signoff --only by groups on the top of eco_3: slack, electrical, clocks, sdc, constrained, exceptions, gatesim 24 of 24, equiv, rtl, structure, crossings, placement, levels, routing (0 opens of 66793 nets, 0 shorts), grid, macros, power 626.3 mW (estimate), IR 1.316 and 1.316 % pass; size open; DRC and LVS started and lost with the build folder; flat timing +9.5 / +2.3 ps, instance IR 1.666 %, targets pass; top scan shift not run"
ci_28,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit 23543d5 (code of 72b8521, Vt swap stage's hold step); 8 passed 0 failed in 762 s"
ci_29,both,CI from a clean clone,not timed,not timed,not timed,not routed,not routed,not placed,"commit 5eea532 (response sweep with hresetn alone and both resets); 8 passed 0 failed in 800 s; top mutant survivors 15, 27, 29 and 91 as before"
release_4,ulrx_part,whole sign-off of a clean build,9.5,0.0,2.3,0,0,38579,"release build from a clean clone on the flow of commit 72b8521: every stage figure equals release_3 (79668 cells, 1031 hold buffers, detailed route 3249 s with 0 markers, 314 setup swaps); SIGNOFF PASS with 28 checks in 4142 s at -j 3, figures equal to runs/signoff.csv; scan shift through 8 chains passes"
release_4,ulrx,final of a clean build and its decks,5.1,0.0,2.3,0,0,317875,"every stage figure equals release_3 with eco_3: detailed route 3940 s with 0 markers, ECO 3113 s with 273 swaps and 533 cells, 3020 to 0 markers; final +5.1 ps at SS and +2.3 ps at FF; LVS passes (7 of 8 items, the eighth the stale pending row); DRC did not end; other sign-off groups not run; flat timing 4 of 6 runs ended and passed, BIST select +42.1 ps setup and +83.5 ps hold in func; scan shift 73 chains passes; targets, reset-x and select-check pass; build folder lost with the machine"
release_5,ulrx_part,whole sign-off of a clean build,9.5,0.0,2.3,0,0,38579,"release build from a clean clone of commit 76c69ed (flow of 72b8521): every stage figure equals release_4; detailed route 5905 s beside the top's placement and tree; SIGNOFF PASS with 28 checks in 6523 s at -j 3, runs/signoff.csv written again unchanged; scan shift through 8 chains passes"
release_5,ulrx,function checks and build to detailed routing,1.7,0.0,12.1,0,0,not placed,"clean build of commit 76c69ed: 48762 synthesized cells; placement repair -2.1 ps; tree 2441 hold buffers; global route +1.7 ps, hold +12.1 ps, no overflow; detailed route 8823 s with 0 markers (3940 s in release_4); stopped in the ECO stage, no final database; sign-off function checks lock, design, bench 16 of 16, coverage and mutants (survivors 15, 27, 29, 91) pass in 1011 s; no layout check run"
