================================================================================
Top placement with placement blockages in place of the hub fence
================================================================================

Run ``top_place_2`` stopped in global placement with GPL-0305, because the
placer charged 139,921 um2 of fixed area, nearly all of the notch, to the
37,039 um2 hub fence. The fence is gone in this run. The stage
``flow/ulrx/macros.tcl`` now puts hard placement blockages over the north
and south margins and over every channel and edge margin of both rows, so
that the top's own cells can only go to the hub slot and the spine. With
no region the placer handles the notch once, at the top level, as in the
other stages.

::

    [INFO GPL-0015] Region area:                579199.831 um^2
    [INFO GPL-0017] Fixed instances area:       493178.094 um^2
    [INFO GPL-0019] Utilization:                    12.794 %
    [INFO GPL-1001] Global placement finished at iteration 381
    [INFO GPL-1003] Available Free Area         86021.7376

The free area of 86,022 um2 is the hub slot (38,182 um2) and the spine
(about 49,500 um2) less taps, so the blockages were honoured. Timing-driven
global placement ended at an overflow of 0.098 in 670 s on six threads.

Repair through ``make place-top`` then stopped at the row check after
legalization. The legalizer counts the sites under a hard blockage as
outside the rows, and the taps and endcaps that the tap stage had put in
the channels and margins sat there.

::

    [WARNING DPL-0004] Placed in rows check failed (22560).
    [ERROR DPL-0033] detailed placement checks failed.

The blockages are needed only by global placement. For this run a copy of
``repair.tcl`` that makes the blockages soft after loading
``8_scan_chains`` was run by hand with the environment of the Makefile's
stage macro (LEVEL=ulrx, BUILD_DIR=build/ulrx, six threads,
TIMING_DRIVEN=1). After the run the step was folded into
``flow/scripts/repair.tcl`` itself, where it changes nothing for the
partition, which has no blockages. ``make place-top`` with the folded
script was not run again.

The top was built again from the floorplan against the abstract of run
``part_place_3`` (135.324 x 282.15 um), which gives the outline of
879.606 x 659.88 um in ``doc/floorplan.rst``. Partition slots, 7,749 taps,
4,880 endcaps, the grid, 180 bumps, pins and nine chains (eight of 810 flops
on clk, one of 88 on hclk) were built by ``make place-top``.

Repair fixed 323 slew violations with 502 buffers. Setup repair started
from -1,361.7 ps with 1,564 failing endpoints, the worst in the solver's
CORDIC (``u_hub/u_solver/u_cordic/y_stage[105]_reg``), and ended at
-585.5 ps and -365,898 ps of TNS over 1,534 endpoints at SS in func with
ideal clocks. It resized 3,477 cells, 3,058 of them by a Vt swap, and added
162 buffers. The worst endpoint after repair is in the solver's multiplier
unit, ``u_hub/u_solver/u_dot/part_high[3][25]_reg``. In the netlist
without wires its worst path runs from the schedule counter
``u_hub/u_solver/phase[1]_reg`` through nine chained buffers of fanout ten
(about 470 ps) into an operand select and the partial product tree, so the
select of the multiplier's operands and the first multiplier stage share a
cycle. Among the failing endpoints during repair is also
``u_part4/scan_in[0]``, whose path runs from the scan ports on the west
edge to the easternmost partition after an input delay of 700 ps in func.

::

    final |  20 | 3477 | 162 | 0 | 228 | +0.0% | -585.468 | -365897.6 | -293882.1 | 1534 | u_hub/u_solver/u_dot/part_high[3][25]_reg/D

The top's synthesis was also tried with the partition's settings (flat
carry logic by Brent-Kung, -noabc, -booth) while the hierarchy was kept.
Without wires that netlist was worse than the current one, so
``flow/ulrx/config.mk`` keeps its settings and the top was placed from the
netlist of run ``top_place_2``.

=============================  ===================  ===================
Item                           ABC generic pass     -noabc, Brent-Kung
=============================  ===================  ===================
cells, buffers and ties aside  62,220               73,326
flops                          6,568                6,582
cell area                      7,835 um2            8,951 um2
WNS without wires, DFFHQN      -397.0 ps            -421.1 ps
TNS without wires              -52,622 ps           -62,174 ps
=============================  ===================  ===================

The following table compares this run with the previous top runs.

=============================  ===================  ===================
Item                           top_place_2          this run
=============================  ===================  ===================
partition abstract             133.056 x 278.37 um  135.324 x 282.15 um
top outline                    864.864 x 648.81 um  879.606 x 659.88 um
hub placement                  fence region         blockages
global placement               GPL-0305             overflow 0.098
cells to place at the top      10,222 um2           11,005 um2, 12,345 um2 after timing-driven buffering
WNS, setup, SS, func           not timed            -588.8 ps
TNS, setup                     not timed            -294,681 ps
worst hold, ideal clocks       not timed            -5.8 ps
hub slot, cells and taps       28 % (fence count)   3,494 um2, 9.2 %
=============================  ===================  ===================

After legalization the reports give the following figures, and
check_placement, the flow checks and check_power_grid on VDD and VSS
passed. The stage took 1,095 s.

::

    worst slack max -588.8
    tns max -294680.8
    worst slack min -5.8
    Design area 316179 um^2 55% utilization.

The twelve worst clk endpoints all lie in ``u_hub/u_solver/u_dot``
(``part_high`` and ``part_low``, -588.8 to -549.5 ps), started from the
solver's ``cycle`` and ``phase`` counters. The worst hold paths end in the
ingress skid buffer ``u_hub/u_ingress_stage/skid_data`` at -5.8 ps and were
not repaired. The design area of 316,179 um2 holds 111,531 instances, of
which 305,453 um2 are the eight partitions, 19,510 are repair buffers and
6,568 are scan flops. The top's own cells take 9.2 % of the hub slot, and
most of the hub is placed in the spine, as the following table from
``flow/scripts/top_occupancy.tcl`` shows.

=============  ==========  ==========  ===================  ===========
Area           Cells       Hub cells   Cells and taps       Share
=============  ==========  ==========  ===================  ===========
hub slot       30,423      29,767      3,494 of 38,182 um2  9.2 %
spine, west    44,685      39,896      5,665 of 33,014 um2  17.2 %
spine, east    6,928       5,243       908 of 16,505 um2    5.5 %
=============  ==========  ==========  ===================  ===========

Seven hub cells lie outside these areas, in the channels that the soft
blockages opened to the legalizer. The picture ``ulrx_placed.png`` shows
the partitions hatched and every standard cell in grey, taps in the
channels and margins included, so it does not separate the hub from them.

The stage times were 13 s floorplan, 15 s scan swap, 9 s macros, 11 s taps,
450 s power grid, 9 s pins, 670 s global placement, 12 s chains and 1,095 s
repair, with six threads from the floorplan on.

Not run or not fixed: the shared ``repair.tcl`` still fails on this
database, so ``make place-top`` stops at repair until either the blockages
are made soft in it or the channels lose their rows; hold repair; the
solver's setup, which needs its operand select registered ahead of
``u_dot`` in the RTL; the scan port budget to ``u_part4``; the size check
(62,220 cells against 42,000); clock tree, routing, the Vt check of the top
and any sign-off step.
