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

![Routed top of the release build (run release_2): eight partitions in blue, the hub's cells west of the notch and the spine between the rows](runs/ulrx_routed.png)

The design is **not signed off**. The RTL is frozen at commit `add8801`
(specification, section RTL freeze). Both levels were rebuilt to GDS from a
clean checkout by `make signoff` in the release build (run `release_1`),
and the top's ECO, Vt swap and final stages were run again in that build
after the ECO's hold margin behind partition outputs was raised (run
`release_2`, runs/release_2.rst). The partition of that build is signed
off: SIGNOFF PASS with 28 checks on its final GDS, among them slack in
every mode at SS, TT and FF (setup +12.4 ps, hold +6.0 ps), clock and pin
slew, routing, DRC, LVS, every gate-level run and static IR (0.523 % and
0.660 % of a 0.7 % share).

The top is not signed off. Its own logic is 45,948 cells against a ceiling
of 42,000, a miss that stands at freeze. Every check was run on the top of
run `release_2`, in three runs on one database (levels, power and IR a
second time after the partition's GDS was written without dates), and every
one of them passes but size: setup +5.0 ps at SS and hold +0.2 ps at FF in
every mode, clock pin slew 50.67 ps at TT, routing, DRC, LVS, grid,
crossings, every gate-level run, and static IR at 1.193 % and 1.524 % with
the partitions at their own run's power. Flat timing across both levels and
per-instance IR pass. The 68 DRC markers of the previous top (run
`top_eco_1`), where its pin stage had moved the supply pins a few nanometres
off the M9 straps (runs/top_pins_1.rst), are gone. A whole sign-off run of
the top, which would compare its figures with runs/signoff.csv, has not been
made, since the DRC deck needs about 30 GB for over an hour and does not fit
beside the other checks on this machine.

## Targets and results

The table gives each target with the latest measured figure and the run that
produced it. Figures on the fakeram macros rest on their typical-only view and
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile time x lanes (partition goal) | at most 12,000 | 5,496 x 2 = 10,992 | `release_1`, run `test=workload` |
| Solver iteration (top goal) | at most 32 cycles | 32 | same run |
| Bench runs, both levels | all pass | 15 of 15 items and 16 of 16 | `release_1`, runs/top_size_2.rst |
| Coverage, partition and top | 90 % of lines and branches | 100 % and 100 %; 98.5 % and 96.9 % | `release_1`, runs/top_size_2.rst |
| Mutants, partition and top | 26 of 30 and 14 of 20 | 30 and 20; 27 and 18 | `release_1`, runs/mutants_1.rst |
| Partition cells (planned 54,000) | at most 81,000 | 75,639 as sign-off counts them (79,668 synthesized); 84,586 placed | runs/release_1.rst |
| Top's own cells (planned 28,000) | at most 42,000 | 45,948 as sign-off counts them (48,491 synthesized); 64,704 cells placed and routed with buffers and hold cells in the release build | run `top_size_2`, runs/release_2.rst |
| Partition setup, routed, every mode | not negative | +12.4 ps at SS, the lowest of every mode and corner | runs/release_1.rst |
| Partition hold, routed, every mode | not negative | +6.0 ps at FF on an SRAM write data input | runs/release_1.rst |
| Partition slew and clock slew | Liberty's 320 ps; 60 ps at TT | 306.3 ps at FF, 292.4 ps at SS; 51.7 ps at TT | runs/release_1.rst |
| Partition routing, DRC and LVS | clean | 0 router markers, routing, DRC (82 of 406 windows) and LVS pass | runs/release_1.rst |
| Top setup, placed, SS | -50 ps or better | -1.0 ps, TNS -3.5 ps, on the frozen RTL with the denser grid (ideal clocks) | runs/top_route_7.rst |
| Top setup after the tree and after global routing, SS | not negative | +3.5 ps after the tree (hold +14.1 ps, 1,195 hold buffers); -6.7 ps on one endpoint after global routing and its repairs, hold +12.9 ps, no overflow | runs/release_1.rst |
| Top setup and hold, routed, every mode | not negative | +5.0 ps at SS and +0.2 ps at FF in every mode; electrical and clocks pass (clock pin slew 50.67 ps at TT) | runs/release_2.rst |
| Top routing, DRC and LVS | clean | 0 router markers; routing, LVS and DRC (1,193 of 5,963 windows) pass in sign-off on the release build | runs/release_2.rst |
| Partition outline at 54 % | top box 4:3 | 136.08 x 283.50 um, 52.9 % at the floorplan, 54.8 % final | doc/floorplan.rst, runs/release_1.rst |
| Top bounding box | 4:3, L-shaped | 884.52 x 663.39 um, L of 440,146 um2 | doc/floorplan.rst |
| Channels between partitions | at most 12 um | 9.72 um | `make check-targets` on release_2 |
| Bumps | 50 um pitch, none over the notch | 171, pads clear of the notch by 9.26 um | doc/bump_map.csv, `make check-targets` |
| Scan shift, partition final netlist | every chain | pass, 8 chains of 978 and 979 flops (7,828 flops) | runs/release_1.rst |
| Scan shift, top final netlist | every chain | pass, 73 chains with 69,169 flops | runs/release_2.rst |
| Four-state reset | no unknown control output | pass (79,160 checks) | `make reset-x` |
| SLVT share, final | at most 35 % | partition 1.8 %, top 5.3 % | `make check-targets` on release_2 |
| Partition static IR at peak power (75.4 mW, estimate) | 0.7 % a rail | VDD 0.523 %, VSS 0.660 % | runs/release_1.rst |
| Top static IR at peak power (estimate) | 1.7 % a rail | VDD 1.193 %, VSS 1.524 % (sign-off's IR check on the release build, partitions at 75.41 mW each, 626.5 mW in all); 4.58 % and 5.52 % on the old grid | runs/release_2.rst, runs/top_ir_1.rst |
| Per-instance IR, partition and top together | 2.4 % a rail | 1.20 to 1.81 % at peak, 2.26 % at 1.25 times, worst u_part4 on VSS; all sixteen pass (from the IR run of the row above) | runs/release_2.rst |
| Flat timing across both levels | not negative | pass: setup +5.0 ps at SS, hold +0.2 ps at FF in every mode | runs/release_2.rst |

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
