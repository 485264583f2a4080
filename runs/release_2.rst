================================================================================
Release build, second ECO round of the top and its sign-off
================================================================================

1. Cause and fix
================================================================================

Flat timing on the top of run ``release_1`` failed hold at FF in func and
mbist on three paths from ``u_part2/u_result.sym_data`` bits 62, 19 and 17
into ``u_spine/gen_result[2].u_result_stage/out_data``, the worst at
-1.47 ps. The ECO stage times the top against the partition's fast view,
and it repairs the registers behind partition outputs with 12 ps of hold
uncertainty above the SDC's 8 ps because the view reads those outputs later
than the netlist does. Flat timing showed that the difference on
``sym_data[62]`` is at least 13.5 ps, 1.5 ps more than the margin.

::

    Startpoint: u_part2/u_result.sym_data[62]_reg
    Endpoint: u_spine/gen_result[2].u_result_stage/out_data[62]_reg
       ...
                          564.5   data arrival time
                   553.8  553.8   clock network delay (propagated)
                     8.0  561.8   clock uncertainty
                     4.1  565.9   library hold time
                          -1.5   slack (VIOLATED)

The ECO stage now repairs these registers with 18 ps more hold uncertainty
(26 ps in all) and selects every register whose hold slack through a
partition output is under 26 ps (commit a828ab8). The margin covers the
13.5 ps seen here with 4.5 ps to spare. Sign-off keeps the SDC's 8 ps.

2. Rebuild
================================================================================

The release build folder of run ``release_1`` was brought to commit a828ab8
and ``make final-top`` was run in it, eight threads a stage. The change of
the ECO script reran the partition's eco, eco_swap, final and view stages.
Their final DEF and the three Liberty views came out byte for byte equal to
those of ``release_1``, so the top kept every stage before its ECO. The
top's eco took 1,483 s, eco_swap 100 s and final 1,213 s.

The ECO stage gave 124 registers the larger margin and added 214 cells
against 159 in ``release_1``. Its other figures are unchanged.

::

    [INFO FLW-0098] 124 registers behind partition outputs take 26 ps of hold uncertainty
    [INFO FLW-0090] ECO: 510 Vt swaps, 214 cells added, 0 removed, 1 resized, 0 moved; 318 nets changed, 104 of them lose their wires
    nets routed again 326 in 2 attempts, router markers 0
    [INFO FLW-0094] all 282 supply pin boxes lie on straps of their nets

The final stage reads setup +5.0 ps at SS and hold +0.2 ps at FF, as in
``release_1``. The top has 64,704 placed cells.

3. Own checks
================================================================================

Flat timing (``make flat-timing``, two jobs) now passes in every mode and
corner. The following table gives its worst slack in ps before and after
the round.

=======  =======  ==============  ==============  ==============  ==============
Mode     Corner   Setup before    Setup after     Hold before     Hold after
=======  =======  ==============  ==============  ==============  ==============
func     SS       +5.0            +5.0            +2.3            +2.9
shift    SS       +2,244.6        +2,245.0        +9.4            +9.7
mbist    SS       +5.0            +5.0            +2.3            +2.9
func     FF       +255.3          +255.3          -1.5            +0.2
shift    FF       +2,531.9        +2,531.9        +0.2            +0.2
mbist    FF       +255.3          +255.3          -1.5            +0.2
=======  =======  ==============  ==============  ==============  ==============

The worst hold path at FF in func and mbist is now the hub's
``u_hub/u_core_regs/response_data[20]_reg`` to ``header_errors[8]_reg`` at
+0.2 ps, which the final stage's report also gives.

Scan shift passes through the partition's 8 chains and the top's 73
(``make scan-shift``), the four-state reset simulation passes with 79,160
checks and no unknown control signal (``make reset-x``), and the targets
check passes (``make check-targets``): SLVT 1.8 % of 84,586 partition cells
and 5.3 % of 64,704 top cells, channels 9.72 um, 171 bumps.

4. Sign-off of the top
================================================================================

The top was signed off in the release build with ``signoff run
signoff/ulrx.toml --only project,function,logic,layout,timing --record -j
14`` (run ``so_A``, 9,700 s), which is every check but DRC and LVS. DRC
holds about 30 GB for more than two hours (run record top_signoff_2), and
did not fit beside this run. A decks run started beside it, with its OOM
score raised so that the kernel would take it first, was stopped by the
out-of-memory killer after 23 minutes.

::

    OPEN  size         1 of 2 items passed, 67 s
            fail cells: 45948 cells (at most 42000), buffers and ties aside; 28000 planned
    PASS  rtl          7 of 7 items passed, 263 s
    PASS  gatesim      24 of 24 items passed, 267 s
    PASS  grid         7 of 7 items passed, 2009 s
    PASS  crossings    9 of 9 items passed, 2828 s
    PASS  power        4 of 4 items passed, 3013 s
    PASS  electrical   19 of 19 items passed, 3828 s
    PASS  slack        45 of 45 items passed, 3829 s
    PASS  ir           2 of 2 items passed, 6601 s
    PASS  clocks       24 of 24 items passed, 7232 s
    PASS  routing      6 of 6 items passed, 9700 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ulrx_part: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ulrx:record: remove the row
            note: 20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ulrx (not signed off): 26 passed; failed: levels, record; open: size; not applicable: frozen, antenna, faults; not run: drc, lvs

Timing passes in every mode at SS, TT and FF. The following table gives the
worst slack of each mode and corner from the slack check.

=======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +5.0 ps     +15.5 ps    +171.3 ps   +12.9 ps    +249.6 ps   +0.2 ps
shift    +2,186 ps   +15.5 ps    +2,389 ps   +12.9 ps    +2,505 ps   +0.2 ps
mbist    +5.0 ps     +15.5 ps    +171.3 ps   +12.9 ps    +249.6 ps   +0.2 ps
=======  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path runs from ``u_hub/u_coef_gen/pick_square_reg`` to
``u_hub/u_solver/u_dot/saved_carry[0][16]_reg`` at SS, and the worst hold
path from ``u_hub/u_core_regs/response_data[20]_reg`` to
``header_errors[8]_reg`` at FF. Clock pin slew is 50.67 ps at TT against
60 ps, the port register skew of ``clk`` is 34.4 ps at SS against 50 ps,
and the worst pin slew is 75.6 ps at SS on ``u_part0/tile_data[118]``
against 80 ps.

The levels check failed because the partition's GDS had been written again
by the rebuild of section 2 with new dates (section 5). The same cause left
the partitions out of the top's power: the power check counted the top's
own cells alone (23.18 mW, every ``ulrx_part`` instance at 0 mW, against
603.7 mW for the eight partitions in run record top_signoff_2). The IR
check passed at 1.130 % on VDD and 1.418 % on VSS, both at the hub's clock
root ``clkbuf_0_clk_regs``, but without the partitions' current. These IR
figures are not the top's figures at peak power, and the per-instance IR
script, which read them, gave a top share of 0.001 to 0.018 % at the
partition pins. Neither result is used.

5. GDS dates and the partition's sign-off again
================================================================================

The rebuild of section 2 wrote the partition's final database and DEF with
the same content as before, but ``make`` wrote its GDS again, since the
database was newer. The stream writer stamps the library and every
structure with the time of writing (``BGNLIB`` and ``BGNSTR``), so the
new GDS differed from the one that the partition's sign-off had judged
(SHA-256 ``1dbbfe24...`` against ``18f85b5a...``), and the top's levels
check no longer found a partition run on this GDS. Sign-off then took no
power for the partition instances.

The GDS is now written again by ``flow/scripts/gds_dates.py`` with
KLayout's ``gds2_write_timestamps`` option off (commit 457f7cb). Two
rewrites of the partition's GDS, one of them from a copy an hour older,
gave the same file (``f36d99ac...``), and KLayout's layout comparison found
it equal to the dated one. The script fails on a missing file. Both GDS
files of the release build were written again by ``make final-top`` (107 s),
and no stage before the GDS ran.

The partition was then signed off again on its new GDS with ``signoff run
signoff/ulrx_part.toml --record -j 14`` (1,859 s, 13.5 GB at most). The
figures that it recorded equal those of ``release_1``.

::

    PASS  slack        54 of 54 items passed, 497 s
    PASS  gatesim      24 of 24 items passed, 924 s
    PASS  drc          3 of 3 items passed, 952 s
    PASS  routing      6 of 6 items passed, 1272 s
    PASS  power        3 of 3 items passed, 1676 s
    PASS  ir           2 of 2 items passed, 1847 s
    SIGNOFF PASS ulrx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

6. Power, IR and levels of the top again
================================================================================

With the partition's run on the new GDS, ``signoff run signoff/ulrx.toml
--only power,ir,levels --record -j 8`` (run ``so_B``) counted each
partition instance at its own run's power and passed the levels check.

::

    PASS  power        4 of 4 items passed, 577 s
            note: each ulrx_part counts with the 75.41 mW of its own run
    PASS  ir           2 of 2 items passed, 2876 s
    PASS  levels       1 of 1 items passed, 0 s

The following table compares the two runs of the top.

=================================  ================  ================
Figure                             so_A              so_B
=================================  ================  ================
power at TT (estimate)             23.18 mW          626.46 mW
of which the eight partitions      0 mW              603.28 mW
static IR, VDD                     1.130 %           1.193 %
static IR, VSS                     1.418 %           1.524 %
levels                             fail              pass
=================================  ================  ================

Both worst points lie at the hub's clock root ``clkbuf_0_clk_regs``
(398.79, 327.51 um), next to the inner corner, which is fed from one side
only. The power figure rests on the fakeram macros' full-access estimates
and is an estimate. The IR maps (runs/ulrx_ir_VDD.png and
runs/ulrx_ir_VSS.png) were drawn from this run.

The per-instance IR script (``scripts/instance_ir.py``) on this run and the
partition's 0.660 % passes on all sixteen instance and net pairs.

::

    instance  net     top %   own %   sum %  x1.25 %  verdict
    u_part0   VDD     0.546   0.660   1.206    1.507  PASS
    u_part2   VSS     1.007   0.660   1.668    2.085  PASS
    u_part3   VSS     1.104   0.660   1.765    2.206  PASS
    u_part4   VDD     0.991   0.660   1.651    2.064  PASS
    u_part4   VSS     1.146   0.660   1.807    2.258  PASS
    u_part6   VDD     0.537   0.660   1.198    1.497  PASS
    limit 2.4 % at peak power, 3.0 % at 1.25 times
    instance IR check passed

runs/signoff.csv now holds the top's figures, those of ``so_A`` with the
power of ``so_B``, each written by ``--record``. The two runs together are
not a whole run, so the record check has compared no figure of the top
yet.

7. DRC and LVS of the top
================================================================================

The decks were then run alone on the top's GDS without dates, with
``signoff run signoff/ulrx.toml --only decks --record -j 15`` (run
``so_D``). LVS passes.

::

    PASS  lvs          7 of 7 items passed, 1674 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: ulrx_part

DRC finds no marker beyond the rule classes that stock blocks break too
(4,898 s, 34.9 GB at most). The 68 M9.L.1 markers of run ``top_eco_1`` are
gone, and the pending row ``ulrx:drc`` was removed, as the check asked.

::

    FAIL  drc          3 of 4 items passed, 4898 s
            fail pending/*: nothing fails under the pending row ulrx:drc: remove the row
            note: the deck ran on 1193 of the die's 5963 windows; --seed draws others
            note: 2764052 markers lie in 16 rules that stock blocks break too, and are not judged

The record check of this run gave an error, since decks give no figure to
record. The deck ran on the 1,193 windows that sign-off drew, and the
other 4,770 were not run.

8. Not run
================================================================================

No whole sign-off run of the top has been made. The top's sign-off is the
sum of the runs ``so_A``, ``so_B`` and ``so_D`` on the same database, so
no run has compared the top's figures with runs/signoff.csv.
