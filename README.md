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

![Routed top of release build release_4: eight partitions in blue, the hub's cells west of the notch and the spine between the rows](runs/ulrx_routed.png)

The design is **not signed off**. The RTL was frozen at commit `add8801`
(specification, section RTL freeze) and changed once after freeze, at
commit `7ef3d53`, for three failing cases: a register read met by a core
reset, a pass-two cut at a PRB boundary and a pass-one cut after some
shares had ended. The same commit times the BIST select from the spine into
the partitions at speed in the func and mbist modes. Both levels were built
on that RTL from a clean clone in release build `release_4`
(runs/release_4.rst) and again in `release_5` (runs/release_5.rst), on the
flow of commit `72b8521`. Every stage figure of both builds, as far as each
ran, equals that of the earlier build `release_3` with its ECO round `eco_3`.

The partition of `release_5` is signed off: SIGNOFF PASS with 28 checks on
its final GDS, among them slack in every mode at SS, TT and FF (setup
+9.5 ps, hold +2.3 ps), clock and pin slew, routing, DRC, LVS, every
gate-level run, mutants and static IR (0.519 % and 0.502 % of a 0.7 %
share). Scan shift through its 8 chains passes on its final netlist.

The top is not signed off. Its own logic is 46,260 cells against a ceiling
of 42,000, a miss that stands at freeze. The last top routed on the mended
RTL to GDS is that of `release_4`, with 0 router markers and a final report
of setup +5.1 ps at SS and hold +2.3 ps at FF. Its LVS passed and scan shift
through its 73 chains passed. Its DRC had not ended when the machine that
held the build was replaced, and the other groups of its sign-off were not
run. The top of `release_5` passed the function checks of its sign-off
(lock, design, bench, coverage and mutants). Its build was routed with 0
markers and stopped in the ECO stage, so no layout check of it exists. A
clean build of both levels took 4.3 hours in `release_4` and longer in
`release_5`, and the top's layout checks take about 3.5 hours more, DRC
alone 80 minutes with 35 GB. The last layout whose sign-off ended at both
levels is release build `release_2` at commit `457f7cb`, on the RTL before
commit `7ef3d53` (runs/release_2.rst).

Every ECO of the project is a stage of the flow (eco and eco_swap on the
routed database), run again in each build. No ECO script or metal patch
stands outside the flow. The ECO stage's earlier routing of the changed
nets alone, with the unchanged wires as obstructions, is that of commit
`0c3daae`.

## Targets and results

The table gives each target with the latest measured figure and the run that
produced it. Figures on the fakeram macros rest on their typical-only view and
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile time x lanes (partition goal) | at most 12,000 | 5,496 x 2 = 10,992 | partition sign-off of `release_5`, run `test=workload` |
| Solver iteration (top goal) | at most 32 cycles | 32 | same run |
| Bench runs, both levels | all pass | 15 of 15 items (partition) and 16 of 16 (top), both in `release_5` | doc/units/testbench.rst, runs/release_5.rst |
| Coverage, partition and top | 90 % of lines and branches | 100 % and 99.7 %; 98.5 % and 96.9 % | doc/units/testbench.rst |
| Mutants, partition and top | 26 of 30 and 14 of 20 | 30 and 20; 27 and 19 | runs/release_5.rst |
| Partition cells (planned 54,000) | at most 81,000 | 75,639 as sign-off counts them (79,668 synthesized) | runs/release_5.rst |
| Top's own cells (planned 28,000) | at most 42,000 | **miss**: 46,260 as sign-off counts them on `release_3`, whose synthesis `release_4` repeats (48,762 cells and 8 partitions) | runs/release_3.rst |
| Partition setup, routed, every mode | not negative | +9.5 ps at SS, the lowest of every mode and corner | runs/release_5.rst |
| Partition hold, routed, every mode | not negative | +2.3 ps at FF on an SRAM write data input | runs/release_5.rst |
| Partition slew and clock slew | Liberty's 320 ps; 60 ps at TT | 275.0 ps at FF, 263.0 ps at SS; 44.7 ps at TT | runs/release_5.rst |
| Partition routing, DRC and LVS | clean | 0 router markers, routing, DRC (82 of 406 windows) and LVS pass | runs/release_5.rst |
| Top setup, placed, SS | -50 ps or better | -2.1 ps after placement repair (ideal clocks) | runs/release_4.rst |
| Top setup after the tree and after global routing, SS | not negative | -20.7 ps after the tree (hold +12.9 ps, 2,441 hold buffers); +1.7 ps after global routing and its repairs, hold +12.1 ps, no overflow | runs/release_4.rst |
| Top setup and hold, routed, every mode | not negative | **not run** on `release_4`, whose final report reads setup +5.1 ps at SS and hold +2.3 ps at FF; sign-off on `eco_3` passed with setup +9.7 ps at SS, hold +2.3 ps at FF, no slew miss and clock pin slew 58.4 ps at TT | runs/release_4.rst, runs/eco_3.rst |
| Top routing, DRC and LVS | clean | **not finished**: 0 router markers after the ECO stage and LVS passes; DRC did not end; the routing check was not run (it passed on `eco_3`, no open and no short) | runs/release_4.rst |
| Partition outline at 54 % | top box 4:3 | 136.08 x 283.50 um, 52.9 % at the floorplan, 54.8 % final | doc/floorplan.rst, `make check-targets` on release_4 |
| Top bounding box | 4:3, L-shaped | 884.52 x 663.39 um, L of 440,146 um2 | doc/floorplan.rst |
| Channels between partitions | at most 12 um | 9.72 um | `make check-targets` on release_4 |
| Bumps | 50 um pitch, none over the notch | 171, pads clear of the notch by 9.26 um | doc/bump_map.csv, `make check-targets` |
| Scan shift, partition final netlist | every chain | pass, 8 chains of 978 and 979 flops (7,828 flops) | runs/release_5.rst |
| Scan shift, top final netlist | every chain | pass, 73 chains with 69,169 flops, none left out | `make scan-shift` on release_4 |
| Four-state reset | no unknown control output | pass (79,160 checks) | runs/release_5.rst |
| SLVT share, final | at most 35 % | partition 2.2 % of 84,826 cells, top 4.1 % of 65,842 | `make check-targets` on release_4 |
| Partition static IR at peak power (75.44 mW, estimate) | 0.7 % a rail | VDD 0.519 %, VSS 0.502 % | runs/release_5.rst |
| Top static IR at peak power (626.3 mW, estimate) | 1.7 % a rail | **not run** on `release_4`; VDD 1.316 %, VSS 1.316 % on `eco_3` | runs/eco_3.rst |
| Per-instance IR, partition and top together | 2.4 % a rail | **not run** on `release_4`; 1.06 to 1.67 % (u_part4, VSS) on `eco_3` | runs/eco_3.rst |
| Flat timing across both levels | not negative | **not finished**: setup +9.5 ps at SS and hold +2.3 ps at FF in func; shift and mbist at SS pass; shift and mbist at FF did not end | runs/release_4.rst |
| BIST select, spine to partitions, func and mbist | one cycle | setup +42.1 ps at SS, hold +83.5 ps at FF in func (flat timing); not read in mbist | runs/release_4.rst |
| BIST select window at the macros | March enable after the select | pass, 1,408 select changes in 8 partitions | runs/release_5.rst |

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
ECO on the routed database, a last Vt swap on its extraction, fill,
extraction, GDS and the partition's views), runs `signoff --record` on the
partition beside the top's build and then on the top, and runs the project's own checks (`make own-checks`): the scan
shift simulation through every chain, the four-state reset simulation, flat
timing across both levels, per-instance IR, and the utilization, channel,
Vt, clock-slew and bump targets. The top is placed and clocked against the
partition's abstract while the partition is routed, and reads the routed
views from global routing on. Each own check has a `-selftest` target that feeds it faulty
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
