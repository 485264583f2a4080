================================================================================
First static IR of the top, with the partitions' power
================================================================================

1. Run
================================================================================

The top had no IR figure: run ``top_signoff_1`` was stopped after its VDD
solve. Sign-off's IR check was therefore run alone on the routed top of run
``top_route_5`` (RTL of commit a35db6c, final stage run by hand), with the
partition of ``part_route_5``, from a scratch project root at commit
10d505e:

::

    signoff run signoff/ulrx.toml --only ir --out so2 -j 2

The power is that of the solver window of the workload for the top's own
cells and, for each partition instance, the 75.46 mW of the partition's own
sign-off run (``signoff_part5``), which the check takes when it finds that
run's report in ``build/signoff/ulrx_part``. A first run without that
report gave each partition 0 W and judged the top's own 22.9 mW alone. The
supply enters at the 258 VDD and 255 VSS points of
``signoff/ulrx.sources.toml``, three on the M9 strap under each bump. The
grid is that of the present flow. These figures rest on the partition's
power with the fakeram macros at their stated full-access power, so they
are estimates.

2. Results
================================================================================

The following table gives both runs.

===========================  ==============  ================  ================
Run                          Power           VDD drop          VSS drop
===========================  ==============  ================  ================
top cells alone              22.9 mW         20.8 mV, 2.97 %   22.1 mV, 3.16 %
with the partitions          626.7 mW        32.1 mV, 4.58 %   38.6 mV, 5.52 %
===========================  ==============  ================  ================

::

    OPEN  ir           0 of 2 items passed, 2924 s
            fail drop/VDD: 4.5827 % (at most 1.7), 32.1 mV at place22697 (505.872, 300.51)
            fail drop/VSS: 5.5161 % (at most 1.7), 38.6 mV at place22697 (505.872, 300.78)

The per-instance script (``scripts/instance_ir.py``) on the second run adds
the top's drop at each instance to the partition's own 0.648 % and fails
on all eight instances. The top's part is 2.89 to 4.16 % on VDD and 4.01
to 4.86 % on VSS, and the sums are 3.54 to 5.50 % against 2.4 %.

::

    u_part4   VDD     4.162   0.648   4.810    6.013  FAIL (limits 2.4 and 3.0 %)
    u_part4   VSS     4.855   0.648   5.503    6.879  FAIL (limits 2.4 and 3.0 %)
    instance IR check FAILED

The maps ``runs/ulrx_ir_VDD.png`` and ``runs/ulrx_ir_VSS.png`` are drawn
from the second run.

3. Cause
================================================================================

Two faults add up. The first is local. The worst point lies in a bank of
about 60 bus repeaters in the spine east of the corner (x = 500 to 510 um,
y = 300.5 um), which draw 552 uW within 12 um of one pair of rows. Their
M1 and M2 rails reach the M5 straps only every 10.8 um, through stacked
vias of 46 ohms. Along that row the supply fell from 695 to 679 mV, while
the rows beside it stayed at 696 mV.

The second is the mesh from the bumps to the partitions. In ASAP7, M8 and
M9 have 0.401 ohm a square, as M7 does, and may be at most 2 um wide. One
pair of 1.6 um straps every 25 um gives each net about 6.3 ohm a square on
each layer, and each VDD bump feeds about 14 mA of partition current. This
spreading drop alone is of the order of the 29 to 34 mV measured.

4. Fix and check
================================================================================

The top's grid was changed on four layers (commit 6882bce). The M5 straps
are twice as dense, every 5.4 um, against the repeater banks. M7 carries a
VDD and VSS pair every 2.43 um, a quarter of the strap pitch, so that every
partition still sees the same straps. M8 and M9 carry a pair of 2 um straps
every 6.25 um, the widest the kit allows, instead of a pair of 1.6 um
straps every 25 um. A pair still lies under each row and column of bumps,
so each bump keeps one landing strap of its own net, now within 2.5 um of
the pad's centre, and the bump map and landing points were written again.

A new grid cannot be judged by sign-off before the top is routed again,
so the grids were compared with OpenROAD's own solver on the database
after the grid stage, with each partition drawing 75.46 mW, the layers'
resistances of sign-off's run and the supply at the landing points of
each grid's bump map. That model gave 29.5 mV on VDD for the old grid,
close to sign-off's 32.1 mV with the top's own cells. The table below
gives the worst drop at a partition.

==========================================================  ========  ========
Grid                                                        VDD       VSS
==========================================================  ========  ========
old: one pair of 1.6 um M8 and M9 straps a pitch            29.5 mV   not run
four sets of 1.6 um pairs, separate stripe commands         16.9 mV   not run
four sets of 2 um pairs, with four sets of M7 pairs         9.3 mV    24.6 mV
new: one command a layer, M7, M8 and M9 as above            7.0 mV    8.2 mV
==========================================================  ========  ========

The trials with separate stripe commands for the sets of one layer lost
straps: the grid tool kept only some of the overlapping sets' VSS straps,
which left VSS at 24.6 mV. The new grid states one stripe command for each
layer. Its worst drops, 0.99 % on VDD and 1.17 % on VSS at ``u_part4``,
leave 0.5 points of the top's 1.7 % for its own cells, and with the
partition's 0.648 % the sum at the worst instance would be about 1.8 %.

5. Not checked
================================================================================

The top's own cells were left out of the comparison, so the repeater bank
with the denser M5 straps was not measured. The new grid has been placed
once (run ``top_place_7``: setup -0.4 ps and hold +29.3 ps with ideal
clocks, against -1.6 ps on the old grid) but not routed or signed off. Its
M7 pairs take two thirds of M7, whose routing cost has not been measured.
Global routing of run ``top_route_6`` used 0.03 % of M7. The drop of the
partition's own grid (0.648 %) was not run again.
