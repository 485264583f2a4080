================================================================================
Partition with registered lane selects, whole sign-off signoff_part4
================================================================================

1. Cause and fix
================================================================================

Run ``signoff_part3`` missed setup by 67.4 ps from the equalizer's lane
timing registers through the lane compare and the operand select tree to
the multipliers' operand registers. The RTL of run ``part_lanes_1``
registers the compare flags and the selects. Its partition was taken
through the clock tree and global routing in an earlier build, where it
missed by 45.6 ps after global routing, on the multipliers' half-product
registers. Setup was not repaired at that stage.

The global routing stage now repairs setup on a tenth of the failing
endpoints with at most 600 moves (runs/top_grt_repair_1.rst). On the
partition it took the worst slack from -45.6 to -6.2 ps, mostly by Vt
swaps:

::

    [INFO RSZ-0094] Found 568 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 56 out of 568 (10.00%) violating endpoints...
    [INFO RSZ-0051] Resized 1050 instances: 40 up, 0 up match, 0 down, 1010 VT
    [INFO RSZ-0040] Inserted 27 buffers.
    worst slack max -6.2
    tns max -133.8
    worst slack min 10.0

The partition of commit c7b1f60 was built with ``make NUM_CORES=8
abstract-part``, ``make NUM_CORES=6`` through global routing, ``make
NUM_CORES=6 route-part final-part`` and ``make NUM_CORES=4 views-part``,
from the build of ``part_lanes_1`` copied at its placement. It was signed off
with ``signoff run signoff/ulrx_part.toml -j 4`` (run ``signoff_part4``),
beside parts of the top's sign-off.

2. Stages
================================================================================

The stages ran as follows. The clock tree, modes and global routing were
redone because the stage scripts had changed since the earlier build.

=================  ===========  =========================================
Stage              Time         Result
=================  ===========  =========================================
global route       527 s        -6.2 ps, TNS -133.8 ps, hold +10.0 ps,
                                no overflow
detailed route     4,319 s      0 markers after 5 iterations on six
                                threads, peak 28.0 GB
ECO                271 s        no setup or hold miss on its own
                                extraction, nothing changed
final              278 s
views              192 s        slow, fast and typical, one a session
=================  ===========  =========================================

The router's violations fell 15,624, 1,378, 611, 15 and 0.

3. Sign-off
================================================================================

The whole run ended in SIGNOFF FAIL with 25 checks passed, among them
slack in every mode at SS, TT and FF, routing, DRC, LVS, every gate-level
run (24 of 24), IR drop, power, mutants (29 of 30 and 20 of 20), coverage
(100 % of lines and branches), equivalence and the rtl check. The slack
check failed only on its pending row, which is removed.

::

    slack setup/func/SS pass 0.011759 ns, u_equalizer.tag_antenna[1][1]_reg/QN to
          u_equalizer.g_equalize_result[1].g_component[1].g_antenna[0].value_im[5]_reg/D
    slack hold/func/FF pass 0.003829 ns, tile_word_data[59]_reg/QN to
          u_tile_store.g_bank[0].g_macro[1].u_sram.u_macro/wd_in[59]
    FAIL  clocks       12 of 15 items passed, 2447 s
            fail slew/func/TT: 63.448 ps (at most 60), u_equalizer.g_lane[1].u_cmul.re_im_lo[11]_reg/CLK;
                 1 of 7828 pins over
    FAIL  electrical   10 of 19 items passed, 1369 s
            fail slew/func/SS: 10 pins over; worst
                 u_equalizer.g_equalize_result[1].g_component[1].u_combine_gate.u_cell/SE 0.3465 ns (at most 0.32)
    ir drop/VDD pass 0.52271 % (at most 0.7), 3.66 mV at clkbuf_5_25_0_clk_regs
    ir drop/VSS pass 0.66 % (at most 0.7), 4.62 mV at clkbuf_4_0_0_tile_port_clk
    SIGNOFF FAIL ulrx_part (not signed off): 25 passed; failed: slack, clocks, electrical;
                 open: record

The ten pins over the slew limit are on one net of the scan-enable tree,
66 loads driven by an RVT BUFx24 that repair at global routing had sized
with a margin of a tenth. Routed, its wire took the slew 8 % over the limit
in every mode. A Vt swap of the driver on the routed database was tried in
the ECO stage and left 13 pins over in the stage's own timing, so it was
withdrawn. The global routing stage now repairs slew with a margin of a
quarter. The clock pin over 60 ps at TT is a leaf of the register tree in
lane 1's multiplier. Neither fix has been built yet.

The following table compares the two whole runs.

=============================  ===================  ===================
Figure                         ``signoff_part3``    ``signoff_part4``
=============================  ===================  ===================
setup, func and mbist SS       -67.4 ps             +11.8 ps
hold, FF                       -6.3 ps              +3.8 ps
hold, shift                    -30.2 ps             +3.8 ps (FF)
clock slew, TT                 within 60 ps         63.4 ps, one pin
slew, SS                       within limits        346.5 ps, 10 pins
IR drop VDD and VSS            0.548 and 0.542 %    0.523 and 0.660 %
power (estimate)               76.6 mW              75.4 mW
synthesized cells              80,315               79,668
final cells (targets script)   94,190               89,350
utilization, final             56.6 %               55.6 %
SLVT share                     0.3 %                1.3 %
checks passed                  23                   25
=============================  ===================  ===================

The scan shift simulation on this final netlist passed through all eight
chains (978 and 979 flops, 7,828 scan flops, Verilator build 140 s), and
the targets script passed on this final database.

4. Not run or not met
================================================================================

The record check stays open: the tile and solver windows, cell area,
power and slack moved beyond the recorded figures, which are recorded
again only from a run that passes. The VSS drop of 0.660 % leaves 0.04
points of the partition's 0.7 % share. Hold at FF has 3.8 ps of margin,
inside the 4 to 6 ps by which flat timing can read a block's hold worse;
flat timing with this partition has not been run.
