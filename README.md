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

![Placed partition](runs/ulrx_part_placed.png)

The design is **not signed off**. It has been taken through placement at the
partition level; clock trees, routing, GDS and the full sign-off run are not
done yet.

## Targets and results

The table gives each target with the latest measured figure and the run that
produced it. Figures on the fakeram macros rest on their typical-only view and
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile time x lanes (partition goal) | at most 12,000 | 5,496 x 2 = 10,992 | `signoff --only bench`, run `test=workload` |
| Solver iteration (top goal) | at most 32 cycles | 32 | same run, `SOLVE_CYCLES` register |
| Bench runs, both levels | all pass | 11 of 11 | `signoff --only lock,design,bench` |
| Mutants, top | 26 of 30, 14 of 20 | pass (7 survivors listed) | `signoff --only mutants` |
| Partition cells (synthesis, planned 54,000) | at most 81,000 | 54,708 mapped by Yosys and ABC; 116,271 from the flow's synthesis | unit notes *Partition datapath*; runs/part_place_1.rst |
| Top's own cells (planned 28,000) | at most 42,000 | about 42,400 mapped (hub 12,760, solver and coefficients 29,645) | unit notes of the hub and solver |
| Partition setup at placement, SS, func | WNS no worse than -50 ps | -1.5 ps (ideal clocks, no scan) | runs/part_place_1.rst |
| Top setup at placement | WNS no worse than -50 ps | not run | |
| SLVT share | at most 35 % | 0.1 % (partition) | runs/part_place_1.rst |
| Static IR drop, setup and hold in every mode, DRC, LVS | specification | not run | |

## Status

Open items are listed in `signoff/pending` and `tb/pending`, and the design
review table (doc/design_review.rst) lists the open faults DR31 to DR33:
leakage cancellation makes the EVM worse with two opposite offsets of equal
power, coinciding offsets do not reach the one-offset fallback, and both
levels are larger than planned.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff` on the function checks of both levels (lock, design, bench
and mutants), the partition flow through global placement with its constraint
and supply checks, `signoff --early` on both levels, and the floorplan check.
Other targets are `make place-part`, `make place-top`, `make check-floorplan`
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
