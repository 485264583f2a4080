================================================================================
Partition placement with a register for each multiplier product
================================================================================

``make place-part`` on the RTL of the solver rework ended at -65.6 ps at SS
in ``func``, and its 20 worst endpoints were all half-product registers of
the complex multiplier lanes (``re_lo``, ``im_lo``, ``re_hi`` and ``im_hi``
in ``u_equalizer.g_lane[*].u_cmul`` and ``u_correlator.u_cmul``). Each of
those registers took two products of a with one half of b and their sum in
one cycle.

::

    Startpoint: u_equalizer.g_lane[1].u_cmul.b_re_q[1]_reg
    Endpoint: u_equalizer.g_lane[1].u_cmul.im_lo[28]_reg
                                1007.7   data arrival time
                                 -65.6   slack (VIOLATED)

The note in the partition's synthesis settings held that Yosys's ``booth``
pass mapped none of these multipliers. It does map them. The lane
synthesized alone through ORFS with the partition's settings is 15,126
cells with ``-booth`` and 19,611 without it, and the pass, run by itself on
the lane, reports eight Booth multipliers. Each Booth tree ends in its own
carry-propagate adder, and the sum adds a second one in series, so the
stage held two carry chains.

Cause and fix
================================================================================

Every one of the eight products now has its own register, and the sum stage
adds four products for each result part, with those of the high halves
shifted left. The lane keeps its ports and its latency of three cycles, so
no user of ``ulrx_part_cmul`` changed. The flow note in
``flow/ulrx_part/config.mk`` was corrected.

Six structures of the lane were synthesized alone (ORFS, flat, ``-noabc``, Brent-Kung
carries, LVT) and timed with OpenSTA at SS, with an ideal clock and no
wires. ABC's mapping moves such figures by about 30 ps from one netlist to
the next. The results are listed below.

=================================  =======  =====  =============  ==========
Structure of the lane (w = 24)     Cells    Flops  Product stage  Sum stage
=================================  =======  =====  =============  ==========
two products and sum per half      15,126   283    960.1 ps       661.5 ps
the same without ``-booth``        19,611   283    826.7 ps       562.1 ps
four full 16 x 24 products         15,091   325    844.2 ps       588.0 ps
eight products (this run)          13,982   395    755.3 ps       568.1 ps
eight products, conjugate in sum   14,418   392    724.5 ps       685.6 ps
eight products, inverted for conj  15,113   392    745.1 ps       605.3 ps
=================================  =======  =====  =============  ==========

With conj(a) taken as a negation of a's imaginary part, that operand has
17 bits, and its four Booth trees get five compressor levels against four.
The last two structures keep it at 16 bits. One applies the conjugate as a
sign in the sum stage, and the whole partition then came to 82,744
synthesized cells, above the ceiling of 81,000. The other inverts the
affected products before their registers and adds the ones in the sum
stage, and it gained nothing beyond the mapping's spread for 1,100 more
cells a lane. Neither was taken.

Results
================================================================================

The partition was taken through ``make NUM_CORES=4 place-part`` with the
same floorplan, scan swap, macro columns, grid, pins, timing-driven global
placement, eight chains, repair and legalization as run ``part_place_3``.
Clocks are ideal and the fakeram macros are timed by their typical view
with a 10 % derate.

::

    [INFO FLW-0010] cells 10329.2 um2, macros 9831.4 um2, strap pitch 9.720 um, outline 136.080 x 284.04 um
    [INFO FLW-0032] 7810 flops swapped to SDFH
    [INFO RSZ-0094] Found 146 endpoints with setup violations.
    [INFO RSZ-0051] Resized 35 instances: 2 up, 0 up match, 0 down, 33 VT
    worst slack max -4.5
    tns max -64.1
    worst slack min -6.2

Repair started from -26.9 ps on 146 endpoints and reached +0.2 ps, and
legalization left -4.5 ps. The worst path now runs from
``u_equalizer.g_lane[0].u_cmul.a_im_q[16]_reg`` to ``im_re_hi[27]_reg``
through about 30 cells. The sign bit of the 17-bit operand selects the top
Booth row of four multipliers, and its buffers and inverter take 175 ps. Of
the 20 worst endpoints, nine are the lanes' product registers (-4.5 to
-1.2 ps), two are operand registers fed by the equalizer's lane select, one
is a tile-store macro address, and eight are result registers of the
equalizer.

The following table compares the partition before and after the change.
The synthesis figures come from ``build/ulrx_part/synth_stat.txt``, and
those before the change from the same synthesis of the previous RTL.

=================================  ==================  ==================
Item                               before              this run
=================================  ==================  ==================
synthesized cells                  81,031              80,244
flops                              7,490               7,810
synthesized area                   19,370.0 um2        19,391.4 um2
WNS, setup, SS, func               -65.6 ps            -4.5 ps
TNS, setup                         not read            -64.1 ps
worst hold, ideal clocks           not read            -6.2 ps
design area after repair           not read            20,730 um2
repair buffers                     not read            7,595
SLVT share                         not read            0.0 %
=================================  ==================  ==================

The stage times were 75 s for synthesis, 66 s power grid, 458 s global
placement and 123 s repair, with four threads. A second run from the
committed RTL, whose comments differ, gave the same figures.

``make check-floorplan`` passed (52.9 % utilization at the floorplan,
keep-outs, 275 ports on the north edge, macro orientation, layers, and
eight chains holding all 7,810 scan flops, the longest 977). ``make
vt-mix`` gave 0.0 % SLVT.

The top's bench (``signoff run signoff/ulrx.toml --only
lock,design,bench,mutants``) passed its twelve runs with no mismatch, and
the workload run printed ``FIGURE tile_cycles 5496`` and ``FIGURE lanes 2``,
within the 6,000-cycle limit. Its mutants caught 26 of 30 and 18 of 20,
with one more proved equivalent. The partition's configuration (``--only
lock,design,bench,mutants,coverage``) passed, with mutants at 27 of 30 and
19 of 20. One mutant in each run changed the lanes' product inputs and was
caught, and no survivor lies in ``ulrx_part_cmul``.

Not met and not run
================================================================================

The lanes still miss by 4.5 ps after legalization, so the target of zero
slack in the multiplier is not met. Not run: clock tree, routing, hold
repair, the FF corner, the ``shift`` and ``mbist`` modes, a scan shift
simulation through the chains, the sign-off early check and the size check
of sign-off itself (the counts above are those of the synthesis report).
The mutant survivors outside the lanes were not looked into.
