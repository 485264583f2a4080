================================================================================
Top on the denser grid, rebuilt from a clean checkout
================================================================================

1. Purpose and set-up
================================================================================

The top's sign-off IR of run ``top_ir_1`` read 4.58 % on VDD and 5.52 % on
VSS against 1.7 % on the old grid, and the grid was made denser on M5, M7,
M8 and M9 (commit 6882bce). The placement of that grid in run
``top_place_7`` was lost with the machine before its tree stage ended. This
run builds the frozen RTL with the new grid from a clean checkout of commit
d4a62f5 in an empty build folder (``/var/cache/ulrx_build14``), beside the
partition of run ``part_route_6``.

Two changes went into it. The partition's abstract now takes the same two
corrections as the routed views (derated input checks and the 80 ps input
slew limit, ``flow/scripts/view_checks.tcl``), so the top's placement and
tree see the checks that the views will give. The top reads the abstract's
models through its test-mode stages and the routed views from global
routing on. The run was sequenced by hand to that rule, which the flow of
commit eabf46e then fixed by stage (``PARTITION_VIEWS``): the top's stages
to ``10_modes.odb`` ran beside the partition's route, and the partition's
views were written only after them.

2. Stages
================================================================================

The stages ran on eight threads (``make NUM_CORES=8``) as follows.

=================  ===========  ==============================================
Stage              Time         Result
=================  ===========  ==============================================
synthesis          93 s         48,499 cells
grid               891 s
global place       553 s
repair             1,181 s      200 input and 193 output buffers, 1,254
                                slew buffers on 820 nets, setup -1.0 ps, TNS
                                -3.5 ps, hold +27.3 ps (ideal clocks)
clock tree         3,888 s      79 of 81 clock gates on the register tree,
                                partition clock pins 531.4 to 554.1 ps
                                against 538.1 ps, 3,401 hold endpoints and
                                5,959 hold buffers, setup -18.3 ps, TNS
                                -442.8 ps, hold -8.3 ps
modes              192 s        6 hold buffers in shift, 71 in mbist, hold
                                +15.0 ps, mbist setup -24.4 ps
global route       1,425 s      -87.9 ps and TNS -5,327 ps on the routes,
                                453 slew buffers on 390 nets, 1,043 Vt swaps
                                and sizings, 595 hold buffers, 251 buffers
                                without loads removed; setup +0.7 ps, TNS 0,
                                hold +12.6 ps, no overflow
=================  ===========  ==============================================

Global routing took half the time of ``top_route_6`` (2,962 s) and
inserted 453 slew buffers where that run inserted 2,550, since the
abstract's input slew limit was met at placement already. The following
table compares the two.

=========================  ==============  ==============
Figure                     top_route_6     top_route_7
=========================  ==============  ==============
setup after the tree       -20.6 ps        -18.3 ps
hold buffers at the tree   5,361           5,959
setup before GRT repair    -47.5 ps        -87.9 ps
setup after GRT repair     -0.4 ps         +0.7 ps
TNS after GRT repair       -0.4 ps         0.0 ps
hold after GRT repair      +11.8 ps        +12.6 ps
slew buffers at GRT        2,550           453
overflow                   0               0
=========================  ==============  ==============

The grid's cost in routing is small. The congestion report of global
routing gives M7 1,316,158 tracks of resource and 145 of demand, since the
top routes its signals on M2 to M6 (M2 15.4 %, M3 8.6 %, M4 8.4 %, M5
1.3 %, M6 5.0 % used).

The tree stage's hold buffers lie mostly on scan links between flops
behind different clock gates (run record ``scan_order_1``).
