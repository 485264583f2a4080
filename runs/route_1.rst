================================================================================
First routing of both levels
================================================================================

Both levels were taken from their clock-tree databases through global
routing, and detailed routing was started on both at the same time: the
partition on eight threads and the top on six.

Global routing left no overflow at either level. The partition used 24 %
of its routing resources and 692,911 um of wire; the top used 8.4 %. The
estimated worst setup slack was -119.8 ps in the partition and -316.5 ps at
the top, and hold was +10.0 and +10.1 ps after hold repair.

::

    Total          3973255        955004           24.04%             0 /  0 /  0
    worst slack max -119.8
    worst slack min 10.0

The partition's first global-route stage also repaired setup on a fifth of
the failing endpoints with both corners loaded. It ran for 80 minutes and
moved the worst slack from -119.8 to -119.2 ps, and the stage then stopped
at its reports, because the stage script had been edited while it ran and
OpenROAD reads a script as it goes. The stage now repairs hold alone, and
scripts are no longer edited while a stage that reads them runs.

The top's first detailed-routing attempt stopped at once on a pin without
access:

::

    [ERROR DRT-0255] Maze Route cannot find path of net ahb_haddr[5] in worker of routeBox ( 0 295260 ) ( 3990 299250 ).

place_pin had centred every top pin on the die's edge, half outside the
die, and the groups' pitch did not start on a track. The pin stage now moves
each top pin onto the nearest M4 or M5 track and wholly inside the L, and
the routing stage does the same to a database placed before that change
(526 pins moved in this run).

The two detailed routers then used 32 GB (partition) and 16 GB (top) of
the machine's 47 GB. With 1 GB left, the top's router was stopped during
its second iteration so that the partition could finish. The figures of
each router's iterations are given in the following table.

=========  ====================  =====================
Iteration  partition             top
=========  ====================  =====================
0          16,020 (32 min)       20,137 (about 50 min)
1          1,696 (47 min)        stopped
2          874 at 90 % (17 min)  not run
=========  ====================  =====================

The partition's router ended after 64 iterations with four markers, all
M4 spacing between the rdata[0] pin of a stacked SRAM and the obstruction of
the macro below it, which abuts it without a gap. The macro stage needs a
vertical halo between stacked macros. The run took 8,591 s on eight threads
and peaked at 32 GB.

::

    violation type: Metal Spacing
        srcs: inst:u_tile_store.g_bank\[0\].g_macro\[0\].u_sram.u_macro net:u_tile_store.g_bank\[0\].g_macro\[1\].u_sram.rdata\[0\]
        bbox = (16.9120, 84.5760) - (16.9360, 84.6240) on Layer M4

The final stage filled the rows (515,083 fillers of the three Vts, after
DPL-0050 stopped a first attempt with RVT fillers alone), extracted the
parasitics and wrote the GDS. Its own timing read +29.6 ps of setup and
-53.1 ps of hold over both corners, but the fast corner lacked the fakeram
view there; sign-off's figures are in run ``signoff_1``. The view stage
first refused the routed LEF, whose bloated obstructions reached closer to
the south edge than the abstract's because of the fill, so both LEFs now
carry one die-sized obstruction a layer, and the three corners' views were
written. The scan shift simulation passed on the final netlist (8 chains of
904 and 905 flops, two inverting).

Not done in this run: detailed routing of the top, and an ECO round on
either routed database.
