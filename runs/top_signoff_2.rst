================================================================================
Sign-off of the rebuilt top and its ECO round
================================================================================

1. Database and runs
================================================================================

The routed top of run ``top_route_7`` (frozen RTL, denser grid, rebuilt from
a clean checkout, partition of ``part_route_6``) was signed off in groups
with ``signoff run signoff/ulrx.toml --only ...`` from commit d25697a. Two
runs went side by side, one on eight cores and one on six. Their folders
are named ``so_top8`` below. DRC and LVS were left out of them, since the
deck holds about 30 GB for more than two hours (section 5). The largest
process of the logic run held 26.8 GB and that of the timing run 14.6 GB.

=================  ========================================  ==========  =====================
Run                Checks                                    Time        Outcome
=================  ========================================  ==========  =====================
``so_top8`` logic  lock to crossings, placement, macros,     6,486 s     all pass but size,
                   grid, routing, antenna, rebuilt, goals                and the stale rows
``so_top8``        timing group, power, IR                   9,625 s     all pass but one pin
timing                                                                   of slew, and the
                                                                         stale rows
=================  ========================================  ==========  =====================

Sign-off asked for the pending rows ``ulrx:rtl``, ``ulrx:slack``,
``ulrx:routing`` and ``ulrx:clocks`` to be removed, since nothing failed
under them. They were removed.

2. Results before the ECO round
================================================================================

The function and logic checks pass on the routed top. The rtl check, which
had failed on 362 registers of run ``top_route_4``, now passes with 21,452
compare points, of which 15 in the phasor unit rest on 20,000 random cycles.
Routing passes with the LEF's rules. Size stays open at 45,948 cells against
42,000.

::

    PASS  gatesim      24 of 24 items passed, 614 s
    FAIL  rtl          7 of 8 items passed, 806 s
            fail pending/*: nothing fails under the pending row ulrx:rtl: remove the row
    PASS  crossings    9 of 9 items passed, 1274 s
    PASS  mutants      2 of 2 items passed, 1292 s
    FAIL  routing      6 of 7 items passed, 6486 s
            fail pending/*: nothing fails under the pending row ulrx:routing: remove the row

Timing passes in every mode at SS, TT and FF. The following table gives the
worst slack of the ``clk`` group from the reports of the timing run.

=======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +3.1 ps     +4.2 ps     +181.4 ps   +6.0 ps     +246.8 ps   +0.1 ps
shift    +2,196 ps   +4.2 ps     +2,383 ps   +6.0 ps     +2,488 ps   +0.1 ps
mbist    +3.1 ps     +4.2 ps     +181.4 ps   +6.0 ps     +246.8 ps   +0.1 ps
=======  ==========  ==========  ==========  ==========  ==========  ==========

The worst hold path in every mode at FF runs from the spine's result slice
``u_spine/gen_result[2].u_result_stage/out_data[14]_reg`` to the reset
slice's ``part_rst_n_reg``. Clock pin slew is 55.1 ps at TT against 60 ps,
and the clock port skews pass. IR passes at 1.177 % on VDD and 1.423 % on
VSS against 1.7 %, with 626.2 mW in all (the partitions at 75.46 mW each,
an estimate on the fakeram models).

The electrical check failed on one pin in every mode at SS and TT. It is a
partition input behind a long M3 wire:

::

    OPEN  electrical   13 of 19 items passed, 3930 s
            fail slew/func/SS: 1 pins over; worst u_part0/coef_data[9] 0.08615 ns (at most 0.08)
            fail slew/func/TT: 1 pins over; worst u_part0/coef_data[9] 0.08031 ns (at most 0.08)

Its driver, the repeater ``wire29200`` (BUFx12f), sits 66 um north of the
pin, and the route runs that length on M3. The limit is the view's 80 ps
input limit. The ECO stage repaired only setup and hold, so no stage after
global routing looked at slew on the routed wires.

3. Flat timing against the views
================================================================================

Flat timing of ``top_route_7`` had read hold of -3.3 ps at FF from
``u_part3/u_result.sym_data[32]_reg`` into the spine's result slice, where
the top reads +6.7 ps through the view (12_route.odb, FF). The partition's
fast view gives ``sym_data[32]`` a clock-to-output of 265.1 ps at its
smallest load, and a session on the partition's final database gives that
output 239.7 ps of early-derated arrival, 252.3 ps without the derate.
``write_timing_model`` took no notice of the derates (a model written with
them at 1.0 equalled the one written with them on) and gives each output
the delay of its slowest path, which the top's early derate then scales.
The view is thus about 10 ps late for hold at FF on every partition output.

The zero clock reconvergence credit that flat timing reports on these paths
is right. The top's clock port drives separate delay chains to the
partitions' clock pins and to the register tree's root, so the launch and
capture paths share no pin but the port.

4. ECO round (run top_eco_1)
================================================================================

The ECO stage got two additions (commit d07a729). The registers that
partition outputs reach with less than 20 ps of hold slack take 20 ps of
hold uncertainty in the ECO session instead of 8, which covers the view's
10 ps. The SDC that sign-off reads is unchanged. After hold repair, slew
and capacitance are repaired with a tenth of margin and the case analysis
lifted, as in the stage after global routing. The stage ran on the routed
database of ``top_route_7`` in a copy of its build folder
(``/var/cache/ulrx_build15``), followed by the final stage and the GDS.

=============================  ==============  ==============
Figure                         top_route_7     top_eco_1
=============================  ==============  ==============
Registers with more margin     none            59
Cells added in the ECO         2               16
of which slew buffers          none            5, on 6 nets
Vt swaps in the ECO            237             237
Nets routed again              4               32
Router markers                 0               0
ECO stage                      569 s           1,216 s
Final stage                    2,044 s         2,225 s
Setup SS, final stage          +3.1 ps         +3.5 ps
Hold FF, final stage           +0.1 ps         +0.1 ps
=============================  ==============  ==============

``u_part0/coef_data[9]`` is now driven by a new repeater beside the pin.
The ECO stage's report after the round was taken with the 20 ps still set,
so it read -0.1 ps of hold where the final stage's fresh session reads
+0.1 ps. The stage now removes the extra uncertainty after hold repair,
which changes only its reports.

5. Sign-off after the ECO round
================================================================================

The timing group, and DRC, LVS and the levels check, were run on the
database and GDS of ``top_eco_1`` from commit d07a729, each with its own
``--out`` (``timing15`` on four cores, ``decks15`` on ten).

::

    FAIL  electrical   19 of 20 items passed, 3671 s
            fail pending/*: nothing fails under the pending row ulrx:electrical: remove the row
    PASS  slack        45 of 45 items passed, 3674 s
    PASS  clocks       24 of 24 items passed, 5818 s
    FAIL  lvs          7 of 8 items passed, 2333 s
            fail pending/*: nothing fails under the pending row ulrx:lvs: remove the row
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    OPEN  drc          3 of 4 items passed, 8193 s
            fail rule/M9.L.1: 68 of 'Minimum feature length of M9 : 40nm' at (440.24, 330.83) in ulrx,
                 (440.25, 330.83) in ulrx, (445.25, 330.83) in ulrx and 65 more; stock blocks have none
            note: the deck ran on 1193 of the die's 5963 windows; --seed draws others
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row ulrx:levels: remove the row

The slack table of section 2 holds after the round, with setup +3.5 ps at
SS in func and mbist and the same hold figures. Sign-off's electrical check
now passes in every mode, and its rows for electrical, LVS and levels were
removed.

All 68 DRC markers lie at y = 330.83 um, at the north ends of the M9 straps
of the east arm and under the notch, between x = 440.2 and 864.0 um. The
GDS holds each such strap on M9 drawing (90/0) and the supply pin on the
strap on M9 pin (90/251). The pin shapes stand 1 to 22 nm off their straps,
for example VSS at 440.228 to 442.228 um and up to 330.829 um on a strap
at 440.25 to 442.25 um and up to 330.83 um. The DEF that the final stage
writes, from which the GDS is streamed, already has the offsets (the first
VSS strap at 2.756 to 4.756 um, its wire at 2.750 to 4.750 um). At a strap
end the pin shape leaves edges of 1 to 22 nm, which M9.L.1 flags. The pins
are those that ``define_pdn_grid -pins M9`` makes on every M9 strap of the
top. The windows that the deck did not draw hold more strap ends, and were
not run. The cause lies in the pin stage, not in the DEF writer, and is
given in run record top_pins_1.

6. Own checks on the ECO round
================================================================================

Flat timing (``scripts/flat_timing.py`` on one job, the partition of
``part_route_6``) passes in every mode and corner. The worst hold at FF is
the spine path of section 2, and the partition output paths into the spine
no longer fail.

=======  ==========  ==========  ==========  ==========
Mode     Setup SS    Hold SS     Setup FF    Hold FF
=======  ==========  ==========  ==========  ==========
func     +3.5 ps     +4.2 ps     +253.9 ps   +0.1 ps
shift    +2,227 ps   +31.1 ps    +2,508 ps   +6.0 ps
mbist    +3.5 ps     +4.2 ps     +253.9 ps   +0.1 ps
=======  ==========  ==========  ==========  ==========

Before the round, hold at FF was -3.3 ps in func and mbist and -1.0 ps in
shift. Scan shift (``scripts/scan_shift.py``) passes through all 73 chains
of the new final netlist (69,169 flops) and the partition's 8. The targets
check passes on the new database (SLVT 4.2 % of 68,475
cells, channels 9.72 um, 171 bumps). Per-instance IR, from the IR run of
section 2 on the database before the round, passes at 1.18 to 1.79 %
(2.24 % at 1.25 times).

7. Not run
================================================================================

No whole run of the top was made, so its verdict stands on these groups,
and the record check has no figures to compare. Sign-off's function, logic,
routing, power and IR checks were not run again on ``top_eco_1``, whose
round added 16 cells and routed 32 nets again. DRC ran on the windows that
sign-off drew, a fifth of the die.
