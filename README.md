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

The design is **not signed off**. Both levels have been taken through
placement and repair with scan flops and stitched chains. The partition is
within the placement timing target; the top misses setup by 589 ps in the
solver's multiplier unit and is over its size ceiling. Clock trees, routing,
GDS and the full sign-off run are not done.

## Targets and results

The table gives each target with the latest measured figure and the run that
produced it. Figures on the fakeram macros rest on their typical-only view and
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile time x lanes (partition goal) | at most 12,000 | 5,496 x 2 = 10,992 | `signoff --only bench`, run `test=workload` |
| Solver iteration (top goal) | at most 32 cycles | 32 | same run, `SOLVE_CYCLES` register |
| Bench runs, both levels | all pass | 12 of 12 | `signoff --only lock,design,bench` |
| Mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | `signoff --only mutants` |
| Mutants, partition | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `signoff --only mutants` |
| Partition cells (synthesis, planned 54,000) | at most 81,000 | 75,626 | runs/part_synth_2.rst |
| Top's own cells (planned 28,000) | at most 42,000 | 62,220 (solver and coefficients 47,785) | runs/top_place_2.rst |
| Partition setup after placement and repair, SS, func, with scan | WNS no worse than -50 ps | -45.1 ps (ideal clocks) | runs/part_place_3.rst |
| Top setup after placement and repair, SS, func | WNS no worse than -50 ps | -588.8 ps (ideal clocks), worst in the solver | runs/top_place_3.rst |
| Partition outline at 54 % | top box 4:3 | 135.3 x 282.2 um, 52.9 % at the floorplan | doc/floorplan.rst |
| Top bounding box | 4:3, L-shaped | 879.6 x 659.9 um (1.333), L of 435,335 um2 | doc/floorplan.rst |
| Channels between partitions | at most 12 um | 9.67 um | doc/floorplan.rst |
| Scan chains, partition | at most 1,000 flops | 8 chains, longest 905 | `make check-floorplan` |
| SLVT share | at most 35 % | 5.6 % (partition) | runs/part_place_3.rst |
| Static IR drop, setup and hold in every mode, DRC, LVS | specification | not run | |

## Status

Open items are listed in `signoff/pending`, and the design review table
(doc/design_review.rst) lists the open faults DR31 to DR33:
leakage cancellation makes the EVM worse with two opposite offsets of equal
power, coinciding offsets do not reach the one-offset fallback, and both
levels are larger than planned.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff` on the function checks of both levels (lock, design, bench
and mutants), the partition flow through global placement and legalization
with its constraint and supply checks, the floorplan check, and `signoff
--early` on the placed partition and on the top's synthesized netlist. The
floorplan check and the Vt script were each seen to fail on faulty inputs
with `make check-floorplan-selftest`, which runs outside CI.
A clean run takes about 38 minutes (runs/ci_1.rst). Other targets are `make place-part`, `make place-top`, `make check-floorplan`
and `make vt-mix`. Outputs go to `build/`.

The project needs these tools installed: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, `PDK_ROOT`),
OpenROAD, Yosys with its built-in slang front end, Verilator 5, Icarus
Verilog, KLayout, and Python 3 with numpy (`requirements.txt`).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface datasheet, design review, unit notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model and the case generator |
| `tb/` | top-level testbench and the macro models |
| `tests/` | generated cases and unit benches |
| `flow/` | constraints by mode, synthesis settings and OpenROAD stages |
| `scripts/` | floorplan, Vt and CI scripts |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table, run records and layout pictures |
