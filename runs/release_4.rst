================================================================================
Release build release_4 from a clean clone
================================================================================

1. Cause
================================================================================

The build folder of ``release_3`` and its ECO round ``eco_3`` were lost
with the machine that held them, before the top's DRC, LVS and scan shift
had ended (run record eco_3, section 6). Both levels were therefore built
again from a clean clone, in the build folder of run ``release_4``. The
flow's inputs are those of commit 72b8521, the last flow change. The clone
was taken at commit a2ea241 and brought to commit 385cf47 before the
sign-off runs, which changes only the bench, documents and records.

``make abstract-part`` ran first, and ``make synth-top`` beside it. Then
``make -j2 final-top final-part views-part`` built both levels, eight
threads a stage and twelve for the top's detailed routing and the ECO's
routing, as in ``release_3``.

2. Partition
================================================================================

Every figure of the partition's stages equals that of ``release_3``. The
stage times are listed below with the figures that they gave.

=================================  ====================================
Stage                              Result
=================================  ====================================
synthesis (93 s)                   79,668 cells and 8 macros
clock tree (316 s)                 1,031 hold buffers
detailed routing (3,249 s)         0 markers
ECO (196 s)                        1 Vt swap, no net changed
Vt swap (87 s)                     0 swaps for hold (8.8 ps at FF),
                                   314 for setup (-176.4 to +9.5 ps)
final (216 s)                      setup +9.5 ps at SS, hold +2.3 ps
                                   at FF
=================================  ====================================

``signoff run signoff/ulrx_part.toml --record -j 3`` ran beside the top's
global and detailed routing and took 4,142 s. Its figures equal those in
``runs/signoff.csv``, which it wrote again unchanged.

::

    PASS  slack        54 of 54 items passed, 1886 s
    PASS  ir           2 of 2 items passed, 2723 s
    PASS  clocks       15 of 15 items passed, 2964 s
    PASS  routing      6 of 6 items passed, 3326 s
    PASS  gatesim      24 of 24 items passed, 3665 s
    PASS  drc          3 of 3 items passed, 4097 s
    PASS  mutants      2 of 2 items passed, 4142 s
    SIGNOFF PASS ulrx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +9.5 ps at SS and hold +2.3 ps at FF. Static IR is 0.519 % on
VDD and 0.502 % on VSS against 0.7 %, at 75.44 mW (an estimate on the
fakeram models). Clock pin slew is 44.7 ps at TT, and the mutants are 30 of
30 and 20 of 20. DRC ran on 82 of the 406 windows. Scan shift passes
through the partition's 8 chains of 978 and 979 flops on its final netlist
(``scripts/scan_shift.py --part``, 101 s).

3. Top
================================================================================

The top was synthesized to 48,762 cells and the 8 partition instances, as in
``release_3``. Its stage figures are listed below against those of ``release_3`` and its ECO round
``eco_3``.

=================================  ==============================  ==============================
Figure                             ``release_3`` and ``eco_3``     ``release_4``
=================================  ==============================  ==============================
placement repair, setup at SS      -2.1 ps                         -2.1 ps
clock tree                         -20.7 ps, 2,441 hold buffers    -20.7 ps, 2,441 hold buffers
global routing                     +1.7 ps, hold +12.1 ps          +1.7 ps, hold +12.1 ps
detailed routing                   4,712 s, 0 markers              3,940 s, 0 markers
ECO                                3,590 s, 0 markers              3,113 s, 0 markers
ECO cells                          273 Vt swaps, 533 cells         273 Vt swaps, 533 cells
ECO, nets routed again             1,052                           1,052
ECO, extracted                     setup +2.0 ps, hold -3.1 ps     setup +2.0 ps, hold -3.1 ps
Vt swap                            4 for hold, 1 for setup         4 for hold, 1 for setup
final, extracted                   setup +5.1 ps, hold +2.3 ps     setup +5.1 ps, hold +2.3 ps
SLVT, final                        4.1 % of 65,842 cells           4.1 % of 65,842 cells
=================================  ==============================  ==============================

The ECO's whole-die route passed from 3,020 markers after its first pass
to 712, 664, 43, 2, 2 and 0, the same sequence as in ``eco_3``. The Vt swap
stage reported the same changes.

::

    [INFO FLW-0090] ECO: 273 Vt swaps, 533 cells added, 0 removed, 1 resized, 0 moved; 1052 nets changed, 519 of them lose their wires
    [INFO FLW-0104] 4 Vt swaps for hold; hold FF -3.1 to 2.3 ps
    [INFO FLW-0103] 5 Vt swaps; setup SS 2.0 to 5.1 ps

The whole build took 4.3 hours of wall time, from 00:56 to the top's GDS.
No database file of ``release_3`` or ``eco_3`` remained to compare byte for
byte, so the equality rests on the figures above.

4. Sign-off of the top
================================================================================

``signoff run signoff/ulrx.toml --only drc,lvs --record -j 2`` (run
``so_D``) was started on the top's final GDS once the build had ended. Its
LVS ended after 1,951 s with seven of its eight items passed. The eighth
item failed only because the pending row ``ulrx:lvs`` still stood, and the
check asks that a row be removed once nothing fails under it. The report's
own lines were not copied before the machine was lost, so the figures
here are those read from the run's log while it stood.

DRC had not ended when the runs were stopped, about an hour
after its start, and neither a result nor a marker count exists. No other
group of the top's sign-off was run on this build.

5. Own checks
================================================================================

Scan shift passes on the final netlists through the partition's 8 chains
and the top's 73 chains, with 69,169 scan flops on the top's chains and
none left out (``make scan-shift``, 16 minutes and 13.1 GB). The targets
check passes: utilization 52.9 % at the partition's floorplan, channels of
9.72 um, SLVT 2.2 % of 84,826 partition cells and 4.1 % of 65,842 top
cells, 171 bumps. The four-state reset simulation passes with 79,160
checks and no unknown control signal, and the BIST select window check
passes with 1,408 select changes in the eight partitions, 680 of them left
out at a core reset. Both read the RTL of commit 385cf47, whose bench now
holds the response sweep with ``hresetn``, so the select changes are more
than the 1,008 of commit 25bfab9.

Flat timing across both levels (``scripts/flat_timing.py --jobs 1``) ended
four of its six mode and corner runs before the runs were stopped, and each
of the four passed. The following table gives their worst slack.

=======  ===========  ===========  ===========  ===========
Mode     Setup SS     Hold SS      Setup FF     Hold FF
=======  ===========  ===========  ===========  ===========
func     +9.5 ps      +14.7 ps     +200.0 ps    +2.3 ps
shift    +2,273.2 ps  +32.6 ps     not ended    not ended
mbist    +9.5 ps      +14.7 ps     not ended    not ended
=======  ===========  ===========  ===========  ===========

On the BIST select from ``u_spine/part_bist_sel_reg`` into each
partition's ``bist_sel_q_reg``, the func runs give setup +42.1 ps at SS
(into ``u_part4``) and hold +83.5 ps at FF (into ``u_part6``). The select's figures of the mbist run at SS were
not read.

6. Not run or unchecked
================================================================================

DRC of the top did not end, and no other group of the top's sign-off
(slack, electrical, clocks, corners, parasitics, sdc, constrained,
exceptions, gatesim, equiv, rtl, structure, crossings, placement, levels,
routing, grid, macros, power, ir, size and record) was run on this build.
Per-instance IR was not run, since it reads the top's IR run. Flat timing
did not end its shift and mbist runs at FF.

The machine that held the build folder was then replaced, and no database,
GDS, log or report of ``release_4`` remains. The figures of this record
were copied from the logs while the build folder stood. The routed
pictures of both levels in ``runs/`` (commit 76c69ed) were drawn from this
build.
