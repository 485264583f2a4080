# Drywall-ULRX

Drywall-ULRX is the Doppler-split uplink receiver of a high-speed-rail NR
baseband SoC, in ASAP7 at 1.0 GHz. It takes 30 kHz-SCS slots of up to six
100 MHz, four-antenna carriers, solves once per slot and carrier for the two
opposite Doppler offsets that a train's relay shows to the forward and rear
sites, and returns a soft symbol and gain for every data resource element.
The top `ulrx` holds the hub (ingress parser and de-spreader, tile dealer,
joint offset solver, coefficient banks, egress merger, memory BIST and the
AHB-Lite registers) and eight instances of the hardened partition
`ulrx_part`, each with a double-buffered tile store, channel estimation,
leakage cancellation and a four-antenna combiner on two complex-multiplier
lanes. The design has 64 SRAM macros.

![Placed top: eight partitions, the hub slot west of the notch and the spine](runs/ulrx_placed.png)

The design is **not signed off**, and RTL freeze has not been declared. The
partition has been routed to GDS and signed off whole (run `signoff_part3`):
routing, DRC, LVS, every gate-level run, static IR and 23 checks in all pass,
and scan shift passes through all eight chains of its final netlist. It
misses setup by 67.4 ps in the lane compare ahead of the multipliers'
operand selects, which the RTL now registers (not yet routed), and hold by
6.3 ps on one SRAM input. The top has been routed for the first time with 0
markers and written to GDS (run `top_route_4`), from a placement whose
timing the denser placement of the flow replaces: placed at a target
density of 0.8 the top is within 5 ps after its clock tree (run
`top_cts_5`) and 177 ps short after global routing, where setup is not yet
repaired. The top has no sign-off run, and its own logic is over its cell
ceiling.

## Targets and results

The table gives each target with the latest measured figure and the run that
produced it. Figures on the fakeram macros rest on their typical-only view and
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile time x lanes (partition goal) | at most 12,000 | 5,496 x 2 = 10,992 | `signoff_part3`, run `test=workload` |
| Solver iteration (top goal) | at most 32 cycles | 32 | same run |
| Bench runs, both levels | all pass | 15 of 15 items and 16 of 16 | `signoff_part3`, runs/top_slices_2.rst |
| Coverage, partition and top | 90 % of lines and branches | 100 % and 100 %; 98.4 % and 96.9 % | runs/top_slices_2.rst |
| Mutants, partition and top | 26 of 30 and 14 of 20 | 29 and 20; 27 and 18 | runs/top_slices_2.rst |
| Partition cells (synthesis, planned 54,000) | at most 81,000 | 79,676 | runs/part_lanes_1.rst |
| Top's own cells (planned 28,000) | at most 42,000 | 56,721 | runs/top_slices_2.rst |
| Partition setup, placed, SS | -50 ps or better | -4.9 ps | runs/place_7.rst |
| Partition setup, routed, SS | not negative | -67.4 ps in the lane compare and operand selects (100 endpoints) | runs/part_route_3.rst |
| Partition hold, routed, FF and shift | not negative | -6.3 ps at FF on one SRAM input; -30.2 ps in shift on tile_data inputs (constraints since moved) | runs/part_route_3.rst |
| Partition routing, DRC and LVS | clean | 0 router markers, DRC and LVS pass | runs/part_route_3.rst |
| Top setup, placed, SS | -50 ps or better | -4.8 ps (density 0.8) | runs/top_place_5.rst |
| Top setup after the tree and after global routing, SS | not negative | -4.3 ps (hold +14.5 ps) and -177.3 ps at in_valid and u_part4's pins | runs/top_cts_5.rst |
| Top routing | clean | 0 router markers (density 0.6 placement), GDS written | runs/top_route_4.rst |
| Partition outline at 54 % | top box 4:3 | 136.08 x 284.04 um, 54 % at placement | doc/floorplan.rst |
| Top bounding box | 4:3, L-shaped | 884.52 x 663.39 um, L of 440,146 um2 | doc/floorplan.rst |
| Channels between partitions | at most 12 um | 9.72 um | doc/floorplan.rst |
| Bumps | 50 um pitch, none over the notch | 171, pads clear of the notch | doc/bump_map.csv |
| Scan shift, partition final netlist | every chain | pass, 8 chains of 976 and 977 flops (7,809 flops) | runs/part_route_3.rst |
| Four-state reset | no unknown control output | pass (79,160 checks) | `make reset-x` |
| SLVT share | at most 35 % | partition 0.0 %, top 4.0 % (placed) | `scripts/vt_mix.py` on runs/place_6.rst |
| Partition static IR at peak power (76.6 mW, estimate) | 0.7 % a rail | VDD 0.548 %, VSS 0.542 % | runs/part_route_3.rst |
| Flat timing across both levels | not negative | setup -401.2 ps (hub, density 0.6 top), hold -18.6 ps at the partitions' result outputs | runs/top_route_4.rst |
| Top IR, per-instance IR | specification | not run (no top sign-off run) | signoff/pending |

## Status

Open items are listed in `signoff/pending`, and the design review table
(doc/design_review.rst) lists the open faults, among them DR33 (size).

## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff` on the function checks of both levels (lock, design, bench,
mutants and coverage), the partition flow through global placement and
legalization with its constraint and supply checks, the floorplan check, and
`signoff --early` on the placed partition and on the top's synthesized
netlist, with the independent steps in four concurrent chains on 12 threads.
A clean run took 14.5 minutes (runs/ci_2.rst).

`make signoff` rebuilds both levels from their sources to GDS (synthesis,
floorplan, scan, macros, taps, grid, pins, placement, scan chains, repair,
clock tree, test-mode hold repair, global and detailed routing, the timing
ECO on the routed database, fill, extraction, GDS and the partition's
views), runs `signoff` on the partition and then on the top, and runs the
project's own checks (`make own-checks`): the scan shift simulation through
every chain, the four-state reset simulation, flat timing across both
levels, per-instance IR, and the utilization, channel, Vt, clock-slew and
bump targets. Each own check has a `-selftest` target that feeds it faulty
inputs (`make own-checks-selftest`). Other targets are `make place-part`,
`make place-top`, `make route-part`, `make final-part`, `make views-part`,
`make final-top`, `make bump-map` and `make check-floorplan`. Every stage is
redone when the content of its inputs changes. Outputs go to `build/`.

The project needs these tools installed: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, `PDK_ROOT`),
OpenROAD and OpenSTA, Yosys with its built-in slang front end, Verilator 5,
Icarus Verilog, KLayout, and Python 3 with numpy (`requirements.txt`).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface datasheet, design review, floorplan, sign-off scripts, unit notes, bump map |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model and the case generator |
| `tb/` | top-level testbench and the macro models |
| `tests/` | generated cases, unit benches, scan and reset benches, faulty inputs for the own checks |
| `flow/` | constraints by mode, synthesis settings and OpenROAD stages |
| `scripts/` | own checks, CI and generators |
| `signoff/` | sign-off configuration, locked limits, supply sources and pending items |
| `runs/` | run table, run records and layout pictures |
