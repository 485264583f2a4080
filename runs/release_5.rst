================================================================================
Release build release_5 from a clean clone
================================================================================

1. Cause
================================================================================

The machine that held the build folder of ``release_4`` was replaced before
the top's DRC had ended, and no database of that build remained (run record
release_4, section 6). Both levels were therefore built again from a clean
clone of commit 76c69ed, whose flow inputs are those of commit 72b8521, in
the build folder of run ``release_5``.

``make abstract-part`` ran first and ``make synth-top`` after it. Then
``make -j2 final-top final-part views-part`` built both levels, eight
threads a stage and twelve for the top's detailed routing and the ECO's
routing. The partition's sign-off ran beside the top's global and detailed
routing.

2. Partition
================================================================================

Every figure of the partition's stages equals that of ``release_4``. The
stage times are longer, since the top's placement and clock tree ran beside
the partition's routing on the same fifteen cores.

=================================  ====================================
Stage                              Result
=================================  ====================================
synthesis (141 s)                  79,668 cells and 8 macros
clock tree (501 s)                 1,031 hold buffers
global routing (1,048 s)           no overflow
detailed routing (5,905 s)         0 markers
ECO (296 s)                        1 Vt swap, no net changed
Vt swap (104 s)                    0 swaps for hold (8.8 ps at FF),
                                   314 for setup (-176.4 to +9.5 ps)
final (323 s)                      setup +9.5 ps at SS, hold +2.3 ps
                                   at FF
=================================  ====================================

``signoff run signoff/ulrx_part.toml --record -j 3`` took 6,523 s and
passed. It wrote its 20 figures to ``runs/signoff.csv`` again, and the file
came out unchanged.

::

    PASS  slack        54 of 54 items passed, 2762 s
    PASS  ir           2 of 2 items passed, 4665 s
    PASS  clocks       15 of 15 items passed, 5645 s
    PASS  gatesim      24 of 24 items passed, 5959 s
    PASS  drc          3 of 3 items passed, 6377 s
            note: the deck ran on 82 of the die's 406 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 6523 s
    figures: ... synth_cells=79668 ... power_mw=75.44 period_ns=1 setup_slack_ns=0.0095 hold_slack_ns=0.002313 timed_endpoints=50347 ...
    SIGNOFF PASS ulrx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Scan shift through the partition's 8 chains on its final netlist passes,
each chain returning its pattern after 978 or 979 flops
(``scripts/scan_shift.py --part``, 247 s, 1.9 GB). The electrical and
clock checks give the slew figures of ``release_4``.

::

    electrical  slew/func/FF  0 pins over; worst u_equalizer...value_re[13]_reg/SE 0.275 ns (at most 0.32)
    electrical  slew/func/SS  0 pins over; worst _130617_/B 0.263 ns (at most 0.32)
    clocks      slew/func/TT  44.716 ps (at most 60), u_equalizer.g_lane[0].u_cmul.p_im[28]_reg/CLK; 0 of 7828 pins over

::

    ulrx_part  scan_out[ 7]  979 flops, inverting      returned after 979, inverted PASS
    SCAN SHIFT PASS

3. Top
================================================================================

The top was synthesized to 48,762 cells and the 8 partition instances, as
in ``release_4``. Its placement repair, clock tree, global and detailed
routing gave the figures of ``release_4`` again, in longer times.

=================================  ====================================
Stage                              Result
=================================  ====================================
placement repair (1,371 s)         -2.1 ps at SS, ideal clocks
clock tree (2,399 s)               2,441 hold buffers
global routing (1,339 s)           setup +1.7 ps, hold +12.1 ps,
                                   no overflow
detailed routing (8,823 s)         0 markers
=================================  ====================================

The function checks of the top's sign-off ran in the clone of this build,
beside its detailed routing (``signoff run signoff/ulrx.toml --only
lock,design,bench,mutants,coverage --record -j 4``, 1,011 s). They pass.
The mutant survivors are the four of the testbench datasheet, and the
figures written to ``runs/signoff.csv`` left it unchanged.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  bench        16 of 16 items passed, 279 s
    PASS  coverage     5 of 5 items passed, 296 s
    PASS  mutants      2 of 2 items passed, 1008 s
            note: survivor 15 (all): rtl/ulrx_parser.sv:226: '!orphan' stuck at 1, in the logic of u_hub.u_parser.gold_advance
            note: survivor 27 (all): rtl/ulrx_part_coef_bank.sv:74: u_part7.u_coef_bank.g_macro[0].coef_hit stuck at 1 ...
            note: survivor 29 (all): rtl/ulrx_record_fifo.sv:47: u_hub.u_merger.gen_record[5].u_record.count[0] inverted ...
            note: survivor 91 (control): rtl/ulrx_part_equalizer.sv:104: 'cycle == 5'd6' inverted ...
    SIGNOFF PARTIAL ulrx (not signed off): 5 passed; not applicable: record; not run: gatesim, size, ...

4. Own checks
================================================================================

The four-state reset simulation passes with 79,160 checks and no unknown
control output (``make reset-x``, 29 s). The BIST select window check passes
with 1,408 select changes in the eight partitions, 680 of them left out at a
core reset (``make select-check``, 124 s). Both ran in the clone of this
build, on the RTL of commit 7ef3d53 and the bench of commit dc6d0af.

::

    reset_x_tb: 79160 checks, 0 unknown
    RESET X PASS
    select_check: 3 runs, 3 passed, 1408 select changes in 8 partitions, 680 left out at a core reset
    SELECT CHECK PASS

5. Not run or unchecked
================================================================================

The top's build was stopped in its ECO stage, three hours after its
detailed routing had begun, when the runs ended. Its final database, GDS
and netlist were never written, so no layout group of the top's sign-off
(slack, electrical, clocks, corners, parasitics, sdc, constrained,
exceptions, gatesim, equiv, rtl, structure, crossings, placement, levels,
routing, grid, macros, power, ir, drc, lvs, size and record) was run on
this build, nor flat timing, per-instance IR, the targets check or scan
shift through the top's chains.

Each stage ran 1.4 to 2.2 times longer than in ``release_4``. The
partition's detailed routing took 5,905 s against 3,249 s with the top's
placement and clock tree beside it, and the top's took 8,823 s against
3,940 s. With the top's ECO and final stages (about 75 minutes in
``release_4``) and its layout checks (about 3.5 hours, DRC alone 80 minutes
with 35 GB), a clean build and the top's sign-off take longer than the
machine's runs lasted.

The build folder of this run is not kept, so the figures above were copied
from its logs and reports while it stood.
