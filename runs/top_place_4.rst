================================================================================
Top placement with the registered solver selects
================================================================================

The solver's schedule counter became a one-hot ring with every operand
select registered a cycle ahead, its multiplier unit Booth rows in
carry-save form, and the coefficient generator now borrows one product of
the solver's unit instead of keeping its own. The top was synthesized again
(``make synth-top``, four threads) and placed with ``make place-top`` stages
on seven threads, against the abstract of the placed partition.

The synthesized top has 52,843 cells, of which 5,284 are buffers and ties,
against 62,220 without buffers before. The solver and the coefficient
generator fell from 47,785 to 35,147 cells in the solver unit notes' count.
The top is still over its ceiling of 42,000 cells.

Repair after global placement ended with the worst endpoint on
``u_part4/scan_in[0]``. The top's func constraints gave the scan ports the
partition's 700 ps budget, and chain 72, which runs on ``hclk``, took its
delays from ``clk``. Scan data enters a flop only while ``scan_en`` is
high, which func and mbist hold low, so these modes now give the scan ports
a 100 ps budget, and chain 72 is constrained on ``hclk`` in every mode.

::

        final |      67 |    3661 |      286 |      1 |   358 |    +0.0% | -523.160 |  -101432.4 |  -121157.1 |    884 | u_part4/scan_in[0]
    Design area 314463 um^2 54% utilization.

Read again with the new constraints (estimated parasitics, SS, func), the
worst endpoints are all in the solver: the CORDIC's stage registers
(``u_cordic/y_stage[6][17]_reg``, -319.6 ps) and the lag sums
(``lag_sum[38]_reg``, -317.1 ps). The multiplier unit, which set the worst
path in run ``top_place_3``, no longer appears among them.

The following table compares the run with run ``top_place_3``.

=============================  ==================  ==================
Item                           top_place_3         top_place_4
=============================  ==================  ==================
synthesized cells              62,220 (no bufs)    52,843 (5,284 bufs)
worst setup, SS, func          -588.8 ps (u_dot)   -319.6 ps (CORDIC)
hold, SS                       -5.8 ps             -4.4 ps
=============================  ==================  ==================

The CORDIC keeps two micro-rotations a cycle, which the 32-cycle iteration
needs, and the lag sums are 48-bit additions in one cycle. Both are left
for the solver's rework after the review of its update rule (design review
DR34 to DR37), so this placement goes on to the clock tree and routing as
the first full pass. Not checked here: timing with the clock tree, hold at
FF, and the other modes.
