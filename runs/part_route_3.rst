================================================================================
Partition routed with the input hold budget, whole sign-off signoff_part3
================================================================================

1. Cause and fix
================================================================================

After the clock tree of run ``place_7`` the partition missed setup by
34.4 ps on its ``tile_data`` port registers. The input constraints timed
hold from the mean clock arrival itself (``-min 0``), and the register tree
behind the tile port's clock gate came 38 ps after the mean at FF and 7 ps
before it at SS. Hold repair therefore put four buffers and the port buffer
on each ``tile_data`` input, 94 ps at FF and 228 ps at SS, so that the 300 ps
setup budget inside the partition was spent.

A spine register launches each functional input of the partition across
the spine. At FF its clock-to-output and wire took 331 ps to
``u_part0/tile_data[5]`` in the database of run ``top_cts_4``, where the top
read 232.8 ps of hold slack at that pin. The functional inputs (reset, tile,
coefficient, ``sym_ready`` and ``bist_start``) are now timed for hold from
100 ps after the mean arrival in func and mbist, and the scan inputs keep
0 ps. The sign-off configuration states the same budget.

The partition of commit 1de410a was built with ``make NUM_CORES=8
abstract-part`` and ``make NUM_CORES=8 final-part`` from the synthesis of
run ``place_7``, whose RTL is the same, then ``make NUM_CORES=4
views-part`` and ``signoff run signoff/ulrx_part.toml -j 3 --out
build/signoff_part3``.

2. Stages
================================================================================

The stages ran as follows (wall time on eight threads).

=================  ===========  =========================================
Stage              Time         Result
=================  ===========  =========================================
global place       527 s
repair             143 s        -4.9 ps, hold +25.6 ps (ideal clocks)
clock tree         475 s        +4.8 ps, TNS 0, hold +14.9 ps,
                                7,169 hold buffers
global route       278 s        -72.1 ps, TNS -10.0 ns, hold +10.3 ps,
                                no overflow
detailed route     3,058 s      0 markers after 6 iterations,
                                peak 29.5 GB
final              205 s        flow's own estimate +54.6 ps, hold -42.7 ps
=================  ===========  =========================================

The router's violations fell 15,275, 1,439, 667, 4, 1, 1 and 0. The global
route's worst path runs from ``u_equalizer.lane_re[1][5]`` through the
lane compare and a four-level buffer tree (78, 22, 58 and 29 loads, 350 ps)
to the operand registers of lane 1's multiplier.

3. Sign-off
================================================================================

The whole run ended in SIGNOFF FAIL with 23 checks passed. Routing, DRC,
LVS, every gate-level run (24 of 24), IR drop, power, mutants (29 of 30 and
20 of 20), coverage (100 % of lines and branches), equivalence, the rtl
check and the clock checks pass.

::

    FAIL  rtl          7 of 8 items passed, 2577 s
            fail pending/*: nothing fails under the pending row ulrx_part:rtl: remove the row
    FAIL  sdc          27 of 29 items passed, 3695 s
            fail input_delay/func: bist_start, coef_addr[0], coef_addr[1] and 174 more: [0.1, 0.7] ns
                 against the mean clock arrival at SS (min at most 0, max at least 0.7)
    OPEN  slack        47 of 54 items passed, 2946 s
            fail setup/func/SS: -0.067381 ns (at least 0), u_equalizer.lane_re[1][7]_reg/QN to
                 u_equalizer.g_lane[1].u_cmul.b_im_q[6]_reg/D; 100 of 16658 endpoints miss, by 1.289 ns in all
            fail hold/func/FF: -0.006333 ns (at least 0), tile_word_data[117]_reg/QN to
                 u_tile_store.g_bank[0].g_macro[1].u_sram.u_macro/wd_in[117]; 1 of 16658 endpoints miss
            fail hold/shift/SS: -0.030201 ns (at least 0), tile_data[89] to tile_word_data[89]_reg/D;
                 132 of 16659 endpoints miss, by 2.439 ns in all
    PASS  ir           2 of 2 items passed, 3228 s
    SIGNOFF FAIL ulrx_part (not signed off): 23 passed; failed: rtl, structure, electrical, sdc;
                 open: slack, record

The rtl, structure and electrical checks failed only on their pending rows,
under which nothing fails now, and the rows were removed. The sdc check
failed the new hold budget against the configuration's old one. With the
budget of section 1 in the configuration, ``signoff run
signoff/ulrx_part.toml --only sdc`` on the same database passes (29 of 29).
The shift-mode hold misses are the same inputs, which the shift constraints
still timed from the mean. They now use the 100 ps as well, which takes
effect at the next build.

The following table compares this run with run ``signoff_2``.

==============================  ===============  ================
Item                            signoff_2        signoff_part3
==============================  ===============  ================
setup, func, SS                 -95.9 ps         -67.4 ps
failing setup endpoints         494              100
hold, func, FF                  +9.4 ps          -6.3 ps
hold, shift, SS                 passed           -30.2 ps
power (tile window)             78.1 mW          76.6 mW
IR drop, VDD and VSS            0.600, 0.590 %   0.55, 0.54 %
clock skew                      74.7 ps          82.5 ps
port skew                       17.7 ps          21.3 ps
placed cells                    not read         94,190
utilization                     not read         56.6 %
router markers                  0                0
checks passed                   22               23
==============================  ===============  ================

4. Open
================================================================================

- Setup at SS: the lane compare and the operand select decode sit between
  the lane timing registers and the operand multiplexers. The fix is in the
  RTL (registered compares and selects).
- Hold at FF on one SRAM write-data input by 6.3 ps. The ECO stage repairs
  it by a buffer, which needs a detailed route of the changed nets; that
  stage was not run on this database.
- The recorded figures are renewed from a whole run that passes.
- Flat timing across both levels was not run, since the top has no final
  netlist.

The scan shift simulation (``scripts/scan_shift.py --part`` on this run's
``final.v``) passes through all eight chains:

::

    ulrx_part: 8 chains, 7809 scan flops, 7809 on chains, 0 left out, 0 on two chains, 0 flops without scan
    ulrx_part: shifted 2082 cycles at 10 ns, Verilator build 110 s, run 0.3 s
    ulrx_part  scan_out[ 7]  977 flops, inverting      returned after 977, inverted PASS
    SCAN SHIFT PASS
